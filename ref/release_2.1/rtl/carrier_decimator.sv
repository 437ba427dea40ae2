module carrier_decimator #(
  parameter int FIR_TAPS = 69
) (
  input  logic        clk_core,
  input  logic        clk_bb,
  input  logic        core_rst,
  input  logic        bb_rst,
  input  logic        coef_rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        z_valid,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  input  logic [23:0] carrier_word,
  input  logic [1:0]  coef_select,
  input  logic        coef_load,
  input  logic        coef_request,
  input  logic        coef_write,
  input  logic [4:0]  coef_address,
  input  logic [45:0] coef_write_data,
  output logic [45:0] coef_read_data,
  output logic        coef_done,
  output logic        coef_loading,
  input  logic        saturation_clear,
  output logic [31:0] result_data,
  output logic        result_toggle,
  output logic        saturation
);

  localparam int LOAD_WORDS = (FIR_TAPS + 6) / 7;

  // baseband mixer and gather
  logic [255:0] history_word;
  logic         history_toggle;

  carrier_nco u_nco (
    .clk            (clk_bb),
    .rst            (bb_rst),
    .scan_en        (scan_en),
    .z_valid        (z_valid),
    .z_i            (z_i),
    .z_q            (z_q),
    .carrier_word   (carrier_word),
    .history_word   (history_word),
    .history_toggle (history_toggle)
  );

  // history memory
  logic         history_ce;
  logic         history_we;
  logic [5:0]   history_address;
  logic [255:0] history_read_data;
  logic         history_clock;

  // a write is decided from the toggle captured at the edge before it, so the gate takes
  // the macro's own enable, which a registered copy would see a cycle late
  macro_clock_gate u_gate_history (
    .clock       (clk_core),
    .enable      (history_ce),
    .test_mode   (test_mode),
    .gated_clock (history_clock)
  );

  sram_64x256 u_history (
    .clk        (history_clock),
    .ce         (history_ce),
    .we         (history_we),
    .address    (history_address),
    .write_data (history_word),
    .read_data  (history_read_data)
  );

  // filter
  logic [FIR_TAPS*6-1:0] staged_coefficients;
  logic                  staged_toggle;
  logic                  staged_ack;

  fir_engine #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .history_toggle      (history_toggle),
    .history_ce          (history_ce),
    .history_we          (history_we),
    .history_address     (history_address),
    .history_read_data   (history_read_data),
    .staged_coefficients (staged_coefficients),
    .staged_toggle       (staged_toggle),
    .staged_ack          (staged_ack),
    .saturation_clear    (saturation_clear),
    .result_data         (result_data),
    .result_toggle       (result_toggle),
    .saturation          (saturation)
  );

  // coefficient memory
  logic        coef_ce;
  logic        coef_we;
  logic [4:0]  coef_memory_address;
  logic [45:0] coef_memory_data;
  logic        coef_clock;

  // a free carrier's access comes from the AXI pins in its handshake cycle, so this
  // enable is an input path and must not be taken from a register
  macro_clock_gate u_gate_coeffs (
    .clock       (clk_bb),
    .enable      (coef_ce),
    .test_mode   (test_mode),
    .gated_clock (coef_clock)
  );

  sram_32x46 u_coeffs (
    .clk        (coef_clock),
    .ce         (coef_ce),
    .we         (coef_we),
    .address    (coef_memory_address),
    .write_data (coef_write_data),
    .read_data  (coef_memory_data)
  );

  // set load state
  logic       ack_q;
  logic       load_pending;
  logic       load_active;
  logic [3:0] load_count;
  logic [4:0] load_base;
  logic       capture_valid;
  logic [3:0] capture_word;
  logic       load_start;
  logic       access_wait;
  logic       access_start;

  // reset with the other set load state: without it, a read handshaken at the first edge after
  // power-up can see coef_loading from the power-up value of staged_toggle and answer a cycle late
  always_ff @(posedge clk_bb) begin
    if (coef_rst) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= staged_ack;
    end
  end

  // a new set waits until the core has adopted the last one
  assign load_start = load_pending && !load_active && !capture_valid && !access_wait && !coef_done && ack_q == staged_toggle;
  assign access_start = coef_request && !load_pending && !load_active && !capture_valid;
  assign coef_loading = load_pending || load_active || capture_valid || ack_q != staged_toggle;

  always_ff @(posedge clk_bb) begin
    if (coef_rst) begin
      load_pending <= 1'b0;
      load_active <= 1'b0;
      load_count <= '0;
      load_base <= '0;
    end else begin
      if (coef_load) begin
        load_pending <= 1'b1;
      end else if (load_start) begin
        load_pending <= 1'b0;
      end

      if (load_start) begin
        load_active <= 1'b1;
        load_count <= '0;
        load_base <= coef_select == 2'd0 ? 5'd0 : coef_select == 2'd1 ? 5'd10 : 5'd20;
      end else if (load_active) begin
        load_count <= load_count + 4'd1;
        if (load_count == 4'(LOAD_WORDS - 1)) begin
          load_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_bb) begin
    if (coef_rst) begin
      capture_valid <= 1'b0;
      capture_word <= '0;
      staged_toggle <= 1'b0;
    end else begin
      capture_valid <= load_active;
      capture_word <= load_count;
      if (capture_valid && capture_word == 4'(LOAD_WORDS - 1)) begin
        staged_toggle <= ~staged_toggle;
      end
    end
  end

  // staged bank, word w holds coefficients 7w..7w+6 and has a gate of its own
  for (genvar word = 0; word < LOAD_WORDS; word++) begin : g_staged
    logic staged_enable;
    logic staged_clock;

    assign staged_enable = coef_rst || (capture_valid && capture_word == 4'(word));

    clock_gate u_gate_staged (
      .clock       (clk_bb),
      .enable      (staged_enable),
      .test_enable (scan_en),
      .gated_clock (staged_clock)
    );

    for (genvar tap = 7 * word; tap < FIR_TAPS && tap < 7 * word + 7; tap++) begin : g_tap
      always_ff @(posedge staged_clock) begin
        if (coef_rst) begin
          staged_coefficients[6*tap +: 6] <= '0;
        end else begin
          staged_coefficients[6*tap +: 6] <= coef_memory_data[6*(tap%7) +: 6];
        end
      end
    end
  end

  // word access port
  assign coef_ce = load_active || access_start;
  assign coef_we = access_start && coef_write;
  assign coef_memory_address = load_active ? load_base + 5'(load_count) : coef_address;

  always_ff @(posedge clk_bb) begin
    if (coef_rst) begin
      access_wait <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      access_wait <= access_start;
      coef_done <= access_wait;
    end
  end

  // read register
  logic read_enable;
  logic read_clock;

  assign read_enable = coef_rst || access_wait;

  clock_gate u_gate_read (
    .clock       (clk_bb),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (coef_rst) begin
      coef_read_data <= '0;
    end else begin
      coef_read_data <= coef_memory_data;
    end
  end

endmodule
