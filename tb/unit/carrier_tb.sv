`timescale 1ps/1ps

module carrier_tb;

  parameter int FIR_TAPS = 65;

  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_OUTPUTS = 1024;

  // clocks: every bb and out edge is a core edge
  logic clk_core = 1'b0;
  logic clk_bb = 1'b0;
  logic clk_out = 1'b0;

  initial begin
    forever begin
      #400;
      clk_core = ~clk_core;
    end
  end

  initial begin
    #400;
    forever begin
      clk_bb = ~clk_bb;
      #800;
    end
  end

  initial begin
    #400;
    forever begin
      clk_out = ~clk_out;
      #1600;
    end
  end

  // design under test
  logic        bb_rst = 1'b1;
  logic        core_rst = 1'b1;
  logic        coef_rst = 1'b1;
  logic        out_rst = 1'b1;
  logic        z_valid = 1'b0;
  logic [15:0] z_i = '0;
  logic [15:0] z_q = '0;
  logic [23:0] carrier_word = '0;
  logic [1:0]  coef_select = '0;
  logic        coef_load = 1'b0;
  logic        coef_request = 1'b0;
  logic        coef_write = 1'b0;
  logic [4:0]  coef_address = '0;
  logic [45:0] coef_write_data = '0;
  logic [45:0] coef_read_data;
  logic        coef_done;
  logic        coef_loading;
  logic        saturation_clear = 1'b0;
  logic [31:0] result_data;
  logic        result_toggle;
  logic        saturation;
  logic [31:0] frm_data0;
  logic [31:0] frm_data1;
  logic        frm_valid0;
  logic        frm_valid1;

  carrier_decimator #(
    .FIR_TAPS (FIR_TAPS)
  ) dut (
    .clk_core         (clk_core),
    .clk_bb           (clk_bb),
    .core_rst         (core_rst),
    .bb_rst           (bb_rst),
    .coef_rst         (coef_rst),
    .z_valid          (z_valid),
    .z_i              (z_i),
    .z_q              (z_q),
    .carrier_word     (carrier_word),
    .coef_select      (coef_select),
    .coef_load        (coef_load),
    .coef_request     (coef_request),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_write_data  (coef_write_data),
    .coef_read_data   (coef_read_data),
    .coef_done        (coef_done),
    .coef_loading     (coef_loading),
    .saturation_clear (saturation_clear),
    .result_data      (result_data),
    .result_toggle    (result_toggle),
    .saturation       (saturation)
  );

  output_lanes u_lanes (
    .clk            (clk_out),
    .rst            (out_rst),
    .lane0_enable   (1'b1),
    .lane1_enable   (1'b0),
    .result0_data   (result_data),
    .result0_toggle (result_toggle),
    .result1_data   (result_data),
    .result1_toggle (result_toggle),
    .frm_data0      (frm_data0),
    .frm_valid0     (frm_valid0),
    .frm_data1      (frm_data1),
    .frm_valid1     (frm_valid1)
  );

  // resets follow the contract's order: core one core cycle after bb
  always @(posedge clk_core) begin
    core_rst <= bb_rst;
  end

  always @(posedge clk_out) begin
    out_rst <= bb_rst | core_rst;
  end

  // vectors
  string       folder;
  logic [31:0] params [9];
  logic [45:0] memory [32];
  logic [31:0] first_z [MAX_SAMPLES];
  logic [31:0] second_z [MAX_SAMPLES];
  logic [67:0] first_expected [MAX_OUTPUTS];
  logic [67:0] second_expected [MAX_OUTPUTS];
  int          first_count;
  int          first_outputs;
  int          second_count;
  int          second_outputs;
  int          load_at;

  // checking state
  localparam int FIRST = 0;
  localparam int IGNORE = 1;
  localparam int SECOND = 2;

  int   errors = 0;
  int   checks = 0;
  int   mode = FIRST;
  int   received = 0;
  int   samples_fed = 0;
  int   outputs_at_load = -1;
  int   first_new = -1;
  bit   new_seen = 1'b0;
  bit   expected_saturation = 1'b0;
  bit   clear_in_flight = 1'b0;
  logic toggle_seen = 1'b0;
  int   q_cycle_writes = 0;
  int   history_writes = 0;
  logic [31:0] lane_queue [$];
  int   lane_checked = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // coefficient memory access, held until done
  task automatic coef_access(input logic write, input logic [4:0] address, input logic [45:0] data,
                             output logic [45:0] read_back, output bit loading_at_done);
    @(posedge clk_bb);
    coef_request <= 1'b1;
    coef_write <= write;
    coef_address <= address;
    coef_write_data <= data;
    do begin
      @(posedge clk_bb);
    end while (coef_done !== 1'b1);
    loading_at_done = coef_loading;
    read_back = coef_read_data;
    coef_request <= 1'b0;
  endtask

  task automatic drive_sample(input logic [31:0] sample);
    @(posedge clk_bb);
    z_valid <= 1'b1;
    z_i <= sample[31:16];
    z_q <= sample[15:0];
    samples_fed++;
  endtask

  task automatic drive_idle();
    @(posedge clk_bb);
    z_valid <= 1'b0;
    z_i <= '0;
    z_q <= '0;
  endtask

  // result monitor on the core clock
  always @(posedge clk_core) begin
    logic [67:0] expected;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          old_match;
    bit          new_match;
    if (core_rst === 1'b1) begin
      toggle_seen <= result_toggle;
      if (mode == IGNORE) begin
        mode <= SECOND;
        received <= 0;
      end
    end else if (result_toggle !== toggle_seen) begin
      toggle_seen <= result_toggle;
      lane_queue.push_back(result_data);
      if ($isunknown(result_data)) begin
        fail($sformatf("unknown result %h", result_data));
      end
      if (mode != IGNORE) begin
        checks++;
        if (samples_fed < 10 * received + FIR_TAPS) begin
          fail($sformatf("output %0d after only %0d samples", received, samples_fed));
        end
        if (mode == FIRST && received >= first_outputs || mode == SECOND && received >= second_outputs) begin
          fail($sformatf("extra output %0d", received));
        end else begin
          expected = mode == FIRST ? first_expected[received] : second_expected[received];
          old_value = expected[63:32];
          new_value = expected[31:0];
          old_match = result_data === old_value;
          new_match = result_data === new_value;
          if (!old_match && !new_match) begin
            fail($sformatf("output %0d: got %h, expected %h or %h", received, result_data, old_value, new_value));
          end else if (old_value != new_value && new_match) begin
            if (!new_seen) begin
              first_new = received;
            end
            new_seen = 1'b1;
          end else if (old_value != new_value && old_match && new_seen && mode == FIRST) begin
            fail($sformatf("output %0d uses the old set after the new one", received));
          end
          // clamp flag of the set that was used
          if (new_match && (new_seen || !old_match) ? expected[64] : expected[65]) begin
            expected_saturation = 1'b1;
          end
          if (saturation !== expected_saturation && !clear_in_flight) begin
            fail($sformatf("output %0d: saturation %b, expected %b", received, saturation, expected_saturation));
          end
        end
        received <= received + 1;
      end
    end
  end

  // history port rules
  logic previous_read = 1'b0;

  always @(posedge clk_core) begin
    previous_read <= dut.history_ce === 1'b1 && dut.history_we === 1'b0;
    if (core_rst !== 1'b1) begin
      if (dut.u_fir.data_valid === 1'b1 && !previous_read) begin
        fail("read register loaded without a read in the previous cycle");
      end
      if (dut.history_ce === 1'b1 && dut.history_we === 1'b1) begin
        history_writes++;
        if (dut.u_fir.operand_valid === 1'b1 && dut.u_fir.operand_q === 1'b1) begin
          q_cycle_writes++;
        end
      end
    end
  end

  // output lanes
  always @(posedge clk_out) begin
    if (out_rst === 1'b1) begin
      lane_queue.delete();
    end
    if (frm_valid1 !== 1'b0) begin
      fail("disabled lane asserted valid");
    end
    if (frm_valid0 === 1'b1) begin
      if (out_rst === 1'b1) begin
        fail("lane valid in reset");
      end else if (lane_queue.size() == 0) begin
        fail("lane valid with no result");
      end else begin
        if (frm_data0 !== lane_queue[0]) begin
          fail($sformatf("lane data %h, expected %h", frm_data0, lane_queue[0]));
        end
        void'(lane_queue.pop_front());
        lane_checked++;
      end
    end else if (frm_valid0 !== 1'b0) begin
      fail("lane valid unknown");
    end
  end

  // watchdog
  initial begin
    #200_000_000;
    fail("time-out");
    $finish;
  end

  initial begin
    logic [45:0] read_back;
    bit          loading_at_done;
    int          drain;

    if (!$value$plusargs("VECTORS=%s", folder)) begin
      $fatal(1, "no +VECTORS folder");
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/coef.hex"}, memory);
    $readmemh({folder, "/z1.hex"}, first_z);
    $readmemh({folder, "/z2.hex"}, second_z);
    $readmemh({folder, "/expected1.hex"}, first_expected);
    $readmemh({folder, "/expected2.hex"}, second_expected);
    first_count = int'(params[1]);
    first_outputs = int'(params[2]);
    second_count = int'(params[3]);
    second_outputs = int'(params[4]);
    load_at = int'(params[7]);
    if (int'(params[8]) != FIR_TAPS) begin
      $fatal(1, "vectors are for %0d taps, bench has %0d", params[8], FIR_TAPS);
    end
    carrier_word = params[0][23:0];

    // coefficient memory through the access port
    repeat (3) @(posedge clk_bb);
    coef_rst <= 1'b0;
    for (int word = 0; word < 32; word++) begin
      coef_access(1'b1, 5'(word), memory[word], read_back, loading_at_done);
    end
    for (int word = 0; word < 32; word++) begin
      coef_access(1'b0, 5'(word), '0, read_back, loading_at_done);
      checks++;
      if (read_back !== memory[word]) begin
        fail($sformatf("coefficient word %0d read %h, wrote %h", word, read_back, memory[word]));
      end
    end

    // first set, adopted while the core is in reset
    @(posedge clk_bb);
    coef_select <= params[5][1:0];
    coef_load <= 1'b1;
    @(posedge clk_bb);
    coef_load <= 1'b0;
    do begin
      @(posedge clk_bb);
    end while (coef_loading === 1'b1);
    repeat (4) @(posedge clk_bb);

    // first segment, with gaps in the middle third
    bb_rst <= 1'b0;
    samples_fed = 0;
    for (int n = 0; n < first_count; n++) begin
      if (n > 700 && n < 1100 && $urandom_range(0, 9) == 0) begin
        drive_idle();
      end
      if (n == 1200) begin
        fork
          begin
            @(posedge clk_bb);
            clear_in_flight = 1'b1;
            expected_saturation = 1'b0;
            saturation_clear <= 1'b1;
            @(posedge clk_bb);
            saturation_clear <= 1'b0;
            repeat (3) @(posedge clk_bb);
            clear_in_flight = 1'b0;
            checks++;
            if (saturation !== 1'b0) begin
              fail("saturation not cleared in traffic");
            end
          end
        join_none
      end
      if (n == load_at) begin
        fork
          begin
            @(posedge clk_bb);
            outputs_at_load = received;
            coef_select <= params[6][1:0];
            coef_load <= 1'b1;
            @(posedge clk_bb);
            coef_load <= 1'b0;
          end
          begin
            // an access behind the load waits for it
            @(posedge clk_bb);
            coef_access(1'b0, 5'd21, '0, read_back, loading_at_done);
            checks++;
            if (read_back !== memory[21] || loading_at_done) begin
              fail("access during the set load");
            end
          end
        join_none
      end
      drive_sample(first_z[n]);
    end
    drive_idle();
    for (drain = 0; drain < 600 && received < first_outputs; drain++) begin
      @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    checks++;
    if (received != first_outputs) begin
      fail($sformatf("first segment: %0d outputs, expected %0d", received, first_outputs));
    end
    checks++;
    if (!new_seen || first_new - outputs_at_load > 5) begin
      fail($sformatf("new set first at output %0d, load at output %0d", first_new, outputs_at_load));
    end
    checks++;
    if (saturation !== expected_saturation) begin
      fail($sformatf("saturation %b, expected %b", saturation, expected_saturation));
    end
    $display("first segment: %0d outputs, new set from output %0d (load at output %0d), saturation %b",
             received, first_new, outputs_at_load, saturation);

    // datapath reset in traffic
    mode = IGNORE;
    for (int n = 0; n < 30; n++) begin
      if (n == 10) begin
        bb_rst <= 1'b1;
      end
      drive_sample({$urandom, $urandom} >> 16);
    end
    @(posedge clk_bb);
    bb_rst <= 1'b0;
    z_valid <= 1'b0;
    samples_fed = 0;
    expected_saturation = 1'b0;
    checks++;
    if (saturation !== 1'b0) begin
      fail("saturation survived the reset");
    end

    // second segment
    for (int n = 0; n < second_count; n++) begin
      drive_sample(second_z[n]);
    end
    drive_idle();
    for (drain = 0; drain < 600 && received < second_outputs; drain++) begin
      @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    checks++;
    if (received != second_outputs) begin
      fail($sformatf("second segment: %0d outputs, expected %0d", received, second_outputs));
    end
    checks++;
    if (saturation !== expected_saturation || !expected_saturation) begin
      fail($sformatf("saturation %b, expected 1", saturation));
    end

    // sticky clear
    @(posedge clk_bb);
    saturation_clear <= 1'b1;
    @(posedge clk_bb);
    saturation_clear <= 1'b0;
    repeat (4) @(posedge clk_bb);
    checks++;
    if (saturation !== 1'b0) begin
      fail("saturation not cleared");
    end
    repeat (20) @(posedge clk_out);

    checks++;
    if (q_cycle_writes == 0) begin
      fail("no history write fell in a Q cycle");
    end
    checks++;
    if (lane_checked < first_outputs + second_outputs) begin
      fail($sformatf("lane passed %0d results", lane_checked));
    end
    $display("second segment: %0d outputs; history writes %0d, %0d in Q cycles; lane results %0d",
             received, history_writes, q_cycle_writes, lane_checked);
    $display("carrier_tb taps %0d: %0d checks, %0d errors", FIR_TAPS, checks, errors);
    $display("carrier_tb: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "carrier_tb failed");
    end
    $finish;
  end

endmodule
