module axi_regs #(
  parameter logic [4:0] KP_SHIFT_RESET = 5'd2,
  parameter logic [4:0] KI_SHIFT_RESET = 5'd6
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  input  logic [11:0] axi_awaddr,
  output logic        axi_awready,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_wready,
  output logic        axi_bvalid,
  output logic [1:0]  axi_bresp,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [11:0] axi_araddr,
  output logic        axi_arready,
  output logic        axi_rvalid,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        axi_rready,

  output logic        track_enable,
  output logic        search_start,
  output logic        soft_rst_core,
  output logic        soft_rst_bb,
  output logic        soft_rst_out,
  output logic        lane0_enable,
  output logic        lane1_enable,
  output logic [23:0] if_word,
  output logic [31:0] search_threshold,
  output logic [4:0]  loop_window,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [31:0] loss_threshold,
  output logic [7:0]  loss_count,
  output logic [23:0] pilot_word,
  output logic [23:0] carrier0_word,
  output logic [23:0] carrier1_word,
  output logic [1:0]  coef_set0,
  output logic [1:0]  coef_set1,
  output logic        coef_load,

  input  logic        tracking,
  input  logic        searching,
  input  logic        twiddle_ready,
  input  logic        coef_loading0,
  input  logic        coef_loading1,
  input  logic        start_ignored_set,
  input  logic        loss_event_set,
  input  logic        search_miss,
  input  logic        saturation0,
  input  logic        saturation1,
  output logic        saturation0_clear,
  output logic        saturation1_clear,
  input  logic [23:0] if_word_in_use,
  input  logic [9:0]  search_bin,
  input  logic [31:0] peak_power,
  input  logic [31:0] pilot_power,

  output logic        coef0_request,
  output logic        coef0_write,
  output logic [4:0]  coef0_address,
  output logic [45:0] coef0_write_data,
  input  logic [45:0] coef0_read_data,
  output logic        coef1_request,
  output logic        coef1_write,
  output logic [4:0]  coef1_address,
  output logic [45:0] coef1_write_data,
  input  logic [45:0] coef1_read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IF_WORD = 10'h003;
  localparam logic [9:0] ADDR_IF_WORD_IN_USE = 10'h004;
  localparam logic [9:0] ADDR_SEARCH_THRESHOLD = 10'h005;
  localparam logic [9:0] ADDR_SEARCH_RESULT = 10'h006;
  localparam logic [9:0] ADDR_PEAK_POWER = 10'h007;
  localparam logic [9:0] ADDR_LOOP_CONFIG = 10'h008;
  localparam logic [9:0] ADDR_LOSS_THRESHOLD = 10'h009;
  localparam logic [9:0] ADDR_LOSS_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_PILOT_WORD = 10'h00B;
  localparam logic [9:0] ADDR_CARRIER0_WORD = 10'h00C;
  localparam logic [9:0] ADDR_CARRIER1_WORD = 10'h00D;
  localparam logic [9:0] ADDR_COEF_SEL = 10'h00E;
  localparam logic [9:0] ADDR_PILOT_POWER = 10'h00F;

  localparam logic [31:0] ID_VALUE = 32'hC0DFE001;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ACCESS,
    READ_FIRST,
    READ_HELD
  } read_state_t;

  // write channel state
  logic        aw_held;
  logic [11:0] aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  // read channel state
  logic        ar_held;
  logic [11:0] ar_address;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  read_state_t read_state;
  logic        read_carrier;
  logic        read_high;

  // coefficient ports
  logic [31:0] staging0_low;
  logic [13:0] staging0_high;
  logic [31:0] staging1_low;
  logic [13:0] staging1_high;
  logic        load_activity;
  logic [1:0]  carrier_free;
  logic [1:0]  write_go;
  logic [1:0]  read_go;
  logic        read_go_carrier;
  logic [4:0]  read_go_address;
  logic [45:0] read_word;
  logic [31:0] read_word_half;

  // registers
  logic [4:0]  loop_window_q;
  logic [7:0]  loss_count_q;
  logic [1:0]  coef_set0_q;
  logic [1:0]  coef_set1_q;
  logic        start_ignored;
  logic        loss_event;
  logic [15:0] search_misses;

  // decode
  logic        write_ready;
  logic        write_aligned;
  logic        write_coef_window;
  logic        write_coef_access;
  logic        write_coef_go;
  logic        write_register;
  logic        write_enable;
  logic        write_mapped;
  logic        read_aligned;
  logic        read_coef_window;
  logic        read_mapped;
  logic        read_now;
  logic        request_coef_window;
  logic        read_fast;
  logic        read_held_go;
  logic [31:0] write_merged;
  logic [31:0] old_value;
  logic [31:0] read_value;
  logic [3:0]  status_clear;

  // handshakes gated by the asynchronously asserted reset
  assign load_activity = coef_load | coef_loading0 | coef_loading1;
  assign axi_awready = ~reset & ~aw_held & ~bvalid_q;
  assign axi_wready = ~reset & ~w_held & ~bvalid_q;
  assign axi_bvalid = ~reset & bvalid_q;
  assign axi_bresp = bresp_q;
  assign axi_arready = ~reset & ~ar_held & ~rvalid_q & (read_state == READ_IDLE);
  assign axi_rvalid = ~reset & rvalid_q;
  assign axi_rdata = (read_state == READ_FIRST) ? read_word_half : rdata_q;
  assign axi_rresp = rresp_q;

  // write decode
  assign write_ready = aw_held & w_held;
  assign write_aligned = aw_address[1:0] == 2'd0;
  assign write_coef_window = write_aligned & (aw_address[11:9] == 3'b010);
  assign write_coef_access = write_ready & write_coef_window;
  assign write_coef_go = write_coef_access & (aw_address[2] ? carrier_free[aw_address[8]] : ~load_activity);
  assign write_register = write_ready & ~write_coef_access;
  assign write_enable = write_register & write_aligned;
  assign write_mapped = write_coef_window | (write_aligned & (aw_address[11:6] == 6'd0));

  // read decode
  assign read_aligned = ar_address[1:0] == 2'd0;
  assign read_coef_window = read_aligned & (ar_address[11:9] == 3'b010);
  assign read_mapped = read_coef_window | (read_aligned & (ar_address[11:6] == 6'd0));
  assign read_now = ar_held & ~read_coef_window;

  // a coefficient read whose carrier is free goes to the memory in its own handshake cycle, so
  // the word is in the carrier's read register at the next edge. Otherwise it is held until free.
  assign request_coef_window = (axi_araddr[1:0] == 2'd0) & (axi_araddr[11:9] == 3'b010);
  assign read_fast = axi_arvalid & axi_arready & request_coef_window & carrier_free[axi_araddr[8]]
                     & ~(write_coef_go & aw_address[2] & (aw_address[8] == axi_araddr[8]));
  assign read_held_go = ar_held & read_coef_window & (read_state == READ_IDLE) & carrier_free[ar_address[8]]
                        & ~(write_coef_go & aw_address[2] & (aw_address[8] == ar_address[8]));

  // byte lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_merged[8 * lane +: 8] = w_strb[lane] ? w_data[8 * lane +: 8] : old_value[8 * lane +: 8];
    end
  end

  always_comb begin
    case (aw_address[11:2])
      ADDR_CTRL: old_value = {22'd0, lane1_enable, lane0_enable, 1'b0, soft_rst_out, soft_rst_bb, soft_rst_core, 3'd0, track_enable};
      ADDR_IF_WORD: old_value = {8'd0, if_word};
      ADDR_SEARCH_THRESHOLD: old_value = search_threshold;
      ADDR_LOOP_CONFIG: old_value = {11'd0, ki_shift, 3'd0, kp_shift, 3'd0, loop_window_q};
      ADDR_LOSS_THRESHOLD: old_value = loss_threshold;
      ADDR_LOSS_COUNT: old_value = {24'd0, loss_count_q};
      ADDR_PILOT_WORD: old_value = {8'd0, pilot_word};
      ADDR_CARRIER0_WORD: old_value = {8'd0, carrier0_word};
      ADDR_CARRIER1_WORD: old_value = {8'd0, carrier1_word};
      ADDR_COEF_SEL: old_value = {26'd0, coef_set1_q, 2'd0, coef_set0_q};
      default: begin
        case ({aw_address[8], aw_address[2]})
          2'b00: old_value = staging0_low;
          2'b01: old_value = {18'd0, staging0_high};
          2'b10: old_value = staging1_low;
          default: old_value = {18'd0, staging1_high};
        endcase
      end
    endcase
  end

  // read data
  always_comb begin
    case (ar_address[11:2])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {22'd0, lane1_enable, lane0_enable, 1'b0, soft_rst_out, soft_rst_bb, soft_rst_core, 3'd0, track_enable};
      ADDR_STATUS: read_value = {20'd0, saturation1, saturation0, loss_event, start_ignored, 4'd0, load_activity, twiddle_ready, searching, tracking};
      ADDR_IF_WORD: read_value = {8'd0, if_word};
      ADDR_IF_WORD_IN_USE: read_value = {8'd0, if_word_in_use};
      ADDR_SEARCH_THRESHOLD: read_value = search_threshold;
      ADDR_SEARCH_RESULT: read_value = {search_misses, 6'd0, search_bin};
      ADDR_PEAK_POWER: read_value = peak_power;
      ADDR_LOOP_CONFIG: read_value = {11'd0, ki_shift, 3'd0, kp_shift, 3'd0, loop_window_q};
      ADDR_LOSS_THRESHOLD: read_value = loss_threshold;
      ADDR_LOSS_COUNT: read_value = {24'd0, loss_count_q};
      ADDR_PILOT_WORD: read_value = {8'd0, pilot_word};
      ADDR_CARRIER0_WORD: read_value = {8'd0, carrier0_word};
      ADDR_CARRIER1_WORD: read_value = {8'd0, carrier1_word};
      ADDR_COEF_SEL: read_value = {26'd0, coef_set1_q, 2'd0, coef_set0_q};
      ADDR_PILOT_POWER: read_value = pilot_power;
      default: read_value = 32'd0;
    endcase
  end

  // write channel
  always_ff @(posedge clock) begin
    if (reset) begin
      aw_held <= 1'b0;
      aw_address <= '0;
      w_held <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      if (axi_awvalid & axi_awready) begin
        aw_held <= 1'b1;
        aw_address <= axi_awaddr;
      end else if (write_register | write_coef_go) begin
        aw_held <= 1'b0;
      end

      if (axi_wvalid & axi_wready) begin
        w_held <= 1'b1;
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
      end else if (write_register | write_coef_go) begin
        w_held <= 1'b0;
      end

      if (write_register | write_coef_go) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // read channel
  always_ff @(posedge clock) begin
    if (reset) begin
      ar_held <= 1'b0;
      ar_address <= '0;
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
      read_state <= READ_IDLE;
      read_carrier <= 1'b0;
      read_high <= 1'b0;
    end else begin
      if (axi_arvalid & axi_arready) begin
        ar_held <= ~read_fast;
        ar_address <= axi_araddr;
      end else if (read_now | read_held_go) begin
        ar_held <= 1'b0;
      end

      if (read_fast) begin
        read_carrier <= axi_araddr[8];
        read_high <= axi_araddr[2];
      end else if (read_held_go) begin
        read_carrier <= ar_address[8];
        read_high <= ar_address[2];
      end

      case (read_state)
        READ_IDLE: begin
          if (read_fast | read_held_go) begin
            read_state <= READ_ACCESS;
          end
        end
        READ_ACCESS: begin
          read_state <= READ_FIRST;
        end
        READ_FIRST: begin
          read_state <= axi_rready ? READ_IDLE : READ_HELD;
        end
        default: begin
          if (axi_rready) begin
            read_state <= READ_IDLE;
          end
        end
      endcase

      if (read_now) begin
        rvalid_q <= 1'b1;
        rdata_q <= read_mapped ? read_value : 32'd0;
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (read_state == READ_ACCESS) begin
        rvalid_q <= 1'b1;
        rresp_q <= RESP_OKAY;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end

      // hold the word, since the carrier's read register changes with its next access
      if (read_state == READ_FIRST) begin
        rdata_q <= read_word_half;
      end
    end
  end

  // coefficient ports
  // every request is issued only when the carrier will take it in that cycle, which is whenever
  // no set load runs. A write goes to the memory in the cycle before edge B when its carrier is
  // free, and otherwise waits there with BVALID, so a set load delays the response.
  assign carrier_free[0] = ~load_activity;
  assign carrier_free[1] = ~load_activity;
  assign write_go[0] = write_coef_go & aw_address[2] & ~aw_address[8];
  assign write_go[1] = write_coef_go & aw_address[2] & aw_address[8];
  assign read_go_carrier = read_fast ? axi_araddr[8] : ar_address[8];
  assign read_go_address = read_fast ? axi_araddr[7:3] : ar_address[7:3];
  assign read_go[0] = (read_fast | read_held_go) & ~read_go_carrier;
  assign read_go[1] = (read_fast | read_held_go) & read_go_carrier;

  assign coef0_request = write_go[0] | read_go[0];
  assign coef0_write = write_go[0];
  assign coef0_address = write_go[0] ? aw_address[7:3] : read_go_address;
  assign coef0_write_data = {write_merged[13:0], staging0_low};
  assign coef1_request = write_go[1] | read_go[1];
  assign coef1_write = write_go[1];
  assign coef1_address = write_go[1] ? aw_address[7:3] : read_go_address;
  assign coef1_write_data = {write_merged[13:0], staging1_low};

  assign read_word = read_carrier ? coef1_read_data : coef0_read_data;
  assign read_word_half = read_high ? {18'd0, read_word[45:32]} : read_word[31:0];

  // staging registers
  logic [1:0] low_enable;
  logic [1:0] high_enable;
  logic [1:0] low_clock;
  logic [1:0] high_clock;

  assign low_enable[0] = reset | (write_coef_go & ~aw_address[2] & ~aw_address[8]);
  assign low_enable[1] = reset | (write_coef_go & ~aw_address[2] & aw_address[8]);
  assign high_enable[0] = reset | write_go[0];
  assign high_enable[1] = reset | write_go[1];

  clock_gate u_gate_staging0_low (
    .clock       (clock),
    .enable      (low_enable[0]),
    .test_enable (scan_en),
    .gated_clock (low_clock[0])
  );

  clock_gate u_gate_staging1_low (
    .clock       (clock),
    .enable      (low_enable[1]),
    .test_enable (scan_en),
    .gated_clock (low_clock[1])
  );

  clock_gate u_gate_staging0_high (
    .clock       (clock),
    .enable      (high_enable[0]),
    .test_enable (scan_en),
    .gated_clock (high_clock[0])
  );

  clock_gate u_gate_staging1_high (
    .clock       (clock),
    .enable      (high_enable[1]),
    .test_enable (scan_en),
    .gated_clock (high_clock[1])
  );

  always_ff @(posedge low_clock[0]) begin
    if (reset) begin
      staging0_low <= '0;
    end else begin
      staging0_low <= write_merged;
    end
  end

  always_ff @(posedge low_clock[1]) begin
    if (reset) begin
      staging1_low <= '0;
    end else begin
      staging1_low <= write_merged;
    end
  end

  always_ff @(posedge high_clock[0]) begin
    if (reset) begin
      staging0_high <= '0;
    end else begin
      staging0_high <= write_merged[13:0];
    end
  end

  always_ff @(posedge high_clock[1]) begin
    if (reset) begin
      staging1_high <= '0;
    end else begin
      staging1_high <= write_merged[13:0];
    end
  end

  // control registers
  assign status_clear = (write_enable & (aw_address[11:2] == ADDR_STATUS) & w_strb[1]) ? w_data[11:8] : 4'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      track_enable <= 1'b0;
      search_start <= 1'b0;
      soft_rst_core <= 1'b0;
      soft_rst_bb <= 1'b0;
      soft_rst_out <= 1'b0;
      lane0_enable <= 1'b1;
      lane1_enable <= 1'b1;
      coef_set0_q <= '0;
      coef_set1_q <= '0;
      coef_load <= 1'b0;
      start_ignored <= 1'b0;
      loss_event <= 1'b0;
      saturation0_clear <= 1'b0;
      saturation1_clear <= 1'b0;
    end else begin
      search_start <= write_enable & (aw_address[11:2] == ADDR_CTRL) & w_strb[0] & w_data[1];
      coef_load <= write_enable & (aw_address[11:2] == ADDR_COEF_SEL);

      if (write_enable & (aw_address[11:2] == ADDR_CTRL)) begin
        track_enable <= write_merged[0];
        soft_rst_core <= write_merged[4];
        soft_rst_bb <= write_merged[5];
        soft_rst_out <= write_merged[6];
        lane0_enable <= write_merged[8];
        lane1_enable <= write_merged[9];
      end

      if (write_enable & (aw_address[11:2] == ADDR_COEF_SEL)) begin
        coef_set0_q <= write_merged[1:0];
        coef_set1_q <= write_merged[5:4];
      end

      // sticky status, where a set at the clearing edge wins
      start_ignored <= (start_ignored & ~status_clear[0]) | start_ignored_set;
      loss_event <= (loss_event & ~status_clear[1]) | loss_event_set;

      // the saturation flags are kept by the FIR engines, which give a set priority over this clear.
      saturation0_clear <= status_clear[2];
      saturation1_clear <= status_clear[3];

    end
  end

  // configuration registers, each behind a gate opened by a write to its address
  logic write_if_word;
  logic write_threshold;
  logic write_loop_config;
  logic write_loss_threshold;
  logic write_loss_count;
  logic write_pilot_word;
  logic write_carrier0_word;
  logic write_carrier1_word;
  logic if_word_clock;
  logic threshold_clock;
  logic loop_config_clock;
  logic loss_threshold_clock;
  logic loss_count_clock;
  logic pilot_word_clock;
  logic carrier0_word_clock;
  logic carrier1_word_clock;

  assign write_if_word = reset | (write_enable & (aw_address[11:2] == ADDR_IF_WORD));
  assign write_threshold = reset | (write_enable & (aw_address[11:2] == ADDR_SEARCH_THRESHOLD));
  assign write_loop_config = reset | (write_enable & (aw_address[11:2] == ADDR_LOOP_CONFIG));
  assign write_loss_threshold = reset | (write_enable & (aw_address[11:2] == ADDR_LOSS_THRESHOLD));
  assign write_loss_count = reset | (write_enable & (aw_address[11:2] == ADDR_LOSS_COUNT));
  assign write_pilot_word = reset | (write_enable & (aw_address[11:2] == ADDR_PILOT_WORD));
  assign write_carrier0_word = reset | (write_enable & (aw_address[11:2] == ADDR_CARRIER0_WORD));
  assign write_carrier1_word = reset | (write_enable & (aw_address[11:2] == ADDR_CARRIER1_WORD));

  clock_gate u_gate_if_word (
    .clock       (clock),
    .enable      (write_if_word),
    .test_enable (scan_en),
    .gated_clock (if_word_clock)
  );

  clock_gate u_gate_threshold (
    .clock       (clock),
    .enable      (write_threshold),
    .test_enable (scan_en),
    .gated_clock (threshold_clock)
  );

  clock_gate u_gate_loop_config (
    .clock       (clock),
    .enable      (write_loop_config),
    .test_enable (scan_en),
    .gated_clock (loop_config_clock)
  );

  clock_gate u_gate_loss_threshold (
    .clock       (clock),
    .enable      (write_loss_threshold),
    .test_enable (scan_en),
    .gated_clock (loss_threshold_clock)
  );

  clock_gate u_gate_loss_count (
    .clock       (clock),
    .enable      (write_loss_count),
    .test_enable (scan_en),
    .gated_clock (loss_count_clock)
  );

  clock_gate u_gate_pilot_word (
    .clock       (clock),
    .enable      (write_pilot_word),
    .test_enable (scan_en),
    .gated_clock (pilot_word_clock)
  );

  clock_gate u_gate_carrier0_word (
    .clock       (clock),
    .enable      (write_carrier0_word),
    .test_enable (scan_en),
    .gated_clock (carrier0_word_clock)
  );

  clock_gate u_gate_carrier1_word (
    .clock       (clock),
    .enable      (write_carrier1_word),
    .test_enable (scan_en),
    .gated_clock (carrier1_word_clock)
  );

  always_ff @(posedge if_word_clock) begin
    if (reset) begin
      if_word <= 24'h400000;
    end else begin
      if_word <= write_merged[23:0];
    end
  end

  always_ff @(posedge threshold_clock) begin
    if (reset) begin
      search_threshold <= 32'h00010000;
    end else begin
      search_threshold <= write_merged;
    end
  end

  always_ff @(posedge loop_config_clock) begin
    if (reset) begin
      loop_window_q <= 5'd16;
      kp_shift <= KP_SHIFT_RESET;
      ki_shift <= KI_SHIFT_RESET;
    end else begin
      loop_window_q <= write_merged[4:0];
      kp_shift <= write_merged[12:8];
      ki_shift <= write_merged[20:16];
    end
  end

  always_ff @(posedge loss_threshold_clock) begin
    if (reset) begin
      loss_threshold <= 32'h00004000;
    end else begin
      loss_threshold <= write_merged;
    end
  end

  always_ff @(posedge loss_count_clock) begin
    if (reset) begin
      loss_count_q <= 8'd8;
    end else begin
      loss_count_q <= write_merged[7:0];
    end
  end

  always_ff @(posedge pilot_word_clock) begin
    if (reset) begin
      pilot_word <= '0;
    end else begin
      pilot_word <= write_merged[23:0];
    end
  end

  always_ff @(posedge carrier0_word_clock) begin
    if (reset) begin
      carrier0_word <= '0;
    end else begin
      carrier0_word <= write_merged[23:0];
    end
  end

  always_ff @(posedge carrier1_word_clock) begin
    if (reset) begin
      carrier1_word <= '0;
    end else begin
      carrier1_word <= write_merged[23:0];
    end
  end

  // the miss count belongs to the search, so the baseband soft reset clears it too
  logic misses_enable;
  logic misses_clock;

  assign misses_enable = reset | soft_rst_bb | (search_miss & (search_misses != 16'hFFFF));

  clock_gate u_gate_misses (
    .clock       (clock),
    .enable      (misses_enable),
    .test_enable (scan_en),
    .gated_clock (misses_clock)
  );

  always_ff @(posedge misses_clock) begin
    if (reset | soft_rst_bb) begin
      search_misses <= '0;
    end else begin
      search_misses <= search_misses + 16'd1;
    end
  end

  // field values as used
  assign loop_window = ((loop_window_q == 5'd0) | (loop_window_q > 5'd16)) ? 5'd16 : loop_window_q;
  assign loss_count = (loss_count_q == 8'd0) ? 8'd1 : loss_count_q;
  assign coef_set0 = (coef_set0_q == 2'd3) ? 2'd2 : coef_set0_q;
  assign coef_set1 = (coef_set1_q == 2'd3) ? 2'd2 : coef_set1_q;

endmodule
