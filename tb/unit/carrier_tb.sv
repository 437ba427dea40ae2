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
    .clk_core                  (clk_core),
    .clk_bb                    (clk_bb),
    .core_rst                  (core_rst),
    .bb_rst                    (bb_rst),
    .coef_rst                  (coef_rst),
    .test_mode                 (1'b0),
    .scan_en                   (1'b0),
    .z_valid                   (z_valid),
    .z_i                       (z_i),
    .z_q                       (z_q),
    .carrier_word              (carrier_word),
    .coef_select               (coef_select),
    .coef_load                 (coef_load),
    .coef_request              (coef_request),
    .coef_write                (coef_write),
    .coef_address              (coef_address),
    .coef_write_data           (coef_write_data),
    .coef_read_data            (coef_read_data),
    .coef_done                 (coef_done),
    .coef_loading              (coef_loading),
    .saturation_clear          (saturation_clear),
    .result_data               (result_data),
    .result_toggle             (result_toggle),
    .saturation                (saturation),
    .coef_mbist_owned          (1'b0),
    .coef_mbist_clear          (1'b0),
    .coef_mbist_enable         (1'b0),
    .coef_mbist_write          (1'b0),
    .coef_mbist_address        (8'd0),
    .coef_mbist_data_even      (1'b0),
    .coef_mbist_data_odd       (1'b0),
    .coef_mbist_compare        (1'b0),
    .coef_mbist_expect_even    (1'b0),
    .coef_mbist_expect_odd     (1'b0),
    .coef_mbist_fail           (),
    .history_mbist_reset       (core_rst),
    .history_mbist_owned       (1'b0),
    .history_mbist_clear       (1'b0),
    .history_mbist_enable      (1'b0),
    .history_mbist_write       (1'b0),
    .history_mbist_address     (6'd0),
    .history_mbist_data_even   (1'b0),
    .history_mbist_data_odd    (1'b0),
    .history_mbist_compare     (1'b0),
    .history_mbist_expect_even (1'b0),
    .history_mbist_expect_odd  (1'b0),
    .history_mbist_fail        ()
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
  int   core_cycle = 0;
  int   bb_cycle = 0;
  int   fed_at [MAX_SAMPLES];
  int   result_cycle [MAX_OUTPUTS];

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // coefficient memory access, a request of one bb cycle answered two edges later
  task automatic coef_access(input logic write, input logic [4:0] address, input logic [45:0] data,
                             output logic [45:0] read_back);
    @(posedge clk_bb);
    coef_request <= 1'b1;
    coef_write <= write;
    coef_address <= address;
    coef_write_data <= data;
    @(posedge clk_bb);
    coef_request <= 1'b0;
    @(posedge clk_bb);
    #1;
    read_back = coef_read_data;
  endtask

  // accesses on consecutive bb cycles, one word each
  task automatic coef_burst(input logic write, input int first, input int count);
    for (int word = first; word < first + count; word++) begin
      @(posedge clk_bb);
      coef_request <= 1'b1;
      coef_write <= write;
      coef_address <= 5'(word);
      coef_write_data <= memory[word];
    end
    @(posedge clk_bb);
    coef_request <= 1'b0;
    repeat (2) @(posedge clk_bb);
  endtask

  // two accesses to one word on consecutive bb cycles, with the data each returns
  task automatic coef_pair(input logic first_write, input logic second_write, input logic [4:0] address,
                           input logic [45:0] data, output logic [45:0] first_read, output logic [45:0] second_read);
    @(posedge clk_bb);
    coef_request <= 1'b1;
    coef_write <= first_write;
    coef_address <= address;
    coef_write_data <= data;
    @(posedge clk_bb);
    coef_write <= second_write;
    @(posedge clk_bb);
    coef_request <= 1'b0;
    #1;
    first_read = coef_read_data;
    @(posedge clk_bb);
    #1;
    second_read = coef_read_data;
  endtask

  // coefficient port reference
  // A request made while coef_loading is 0 is answered with coef_done two edges later, a read with
  // the word as it stood before. While coef_loading is 1 the carrier may hold a request back.
  logic [45:0] shadow [32];
  logic [1:0]  port_taken = 2'b00;
  logic [1:0]  port_open = 2'b00;
  logic [1:0]  port_read = 2'b00;
  logic [45:0] port_expected [2];
  int          port_reads = 0;
  int          port_back_to_back = 0;

  always @(posedge clk_bb) begin
    logic taken;
    logic open;
    bb_cycle <= bb_cycle + 1;
    if (coef_rst === 1'b1) begin
      port_taken = 2'b00;
      port_open = 2'b00;
    end else begin
      if (port_taken[1] && coef_done !== 1'b1 || !port_taken[1] && !port_open[1] && coef_done !== 1'b0) begin
        fail($sformatf("coef_done %b, access two edges before %b", coef_done, port_taken[1]));
      end
      if (port_taken[1] && port_read[1]) begin
        checks++;
        port_reads++;
        if (coef_read_data !== port_expected[1]) begin
          fail($sformatf("coefficient read gave %h, expected %h", coef_read_data, port_expected[1]));
        end
      end
      taken = coef_request === 1'b1 && coef_loading === 1'b0;
      open = coef_request === 1'b1 && coef_loading !== 1'b0;
      if (taken && port_taken[0]) begin
        port_back_to_back++;
      end
      port_taken = {port_taken[0], taken};
      port_open = {port_open[0], open};
      port_read = {port_read[0], coef_write === 1'b0};
      port_expected[1] = port_expected[0];
      if (taken || open) begin
        port_expected[0] = shadow[coef_address];
        if (coef_write === 1'b1) begin
          shadow[coef_address] = open ? 'x : coef_write_data;
        end
      end
    end
  end

  // set load status
  // coef_loading is 1 from the bb edge that takes the load pulse until the core has adopted the
  // set, and 0 again by the second bb edge after the adoption.
  logic      ack_previous = 1'bx;
  bit        adoption_awaited = 1'b0;
  realtime   adoption_time = -1.0;
  int        load_edge = 0;
  int        adoptions = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!$isunknown(ack_previous) && !$isunknown(dut.staged_ack) && dut.staged_ack !== ack_previous) begin
      adoptions++;
      if (adoption_awaited && adoption_time < 0.0) begin
        adoption_time = $realtime;
      end
    end
    ack_previous = dut.staged_ack;
  end

  always @(posedge clk_bb) begin
    if (coef_load === 1'b1) begin
      adoption_awaited = 1'b1;
      adoption_time = -1.0;
      load_edge = bb_cycle;
    end
    #100;
    if (adoption_awaited) begin
      checks++;
      if (adoption_time < 0.0 && coef_loading !== 1'b1) begin
        fail($sformatf("coef_loading %b before the core adopted the set", coef_loading));
      end else if (adoption_time >= 0.0 && $realtime - adoption_time > 800.0 && coef_loading !== 1'b0) begin
        fail("coef_loading still 1 two bb edges after the set was adopted");
      end else if (adoption_time >= 0.0 && coef_loading === 1'b0) begin
        $display("set load: coef_loading high for %0d bb cycles", bb_cycle - load_edge);
        adoption_awaited = 1'b0;
      end
    end else if (coef_loading !== 1'b0 && coef_rst === 1'b0) begin
      fail("coef_loading without a set load");
    end
  end

  task automatic drive_sample(input logic [31:0] sample);
    @(posedge clk_bb);
    fed_at[samples_fed] = bb_cycle;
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
      if (mode != IGNORE && received < MAX_OUTPUTS) begin
        result_cycle[received] = core_cycle;
      end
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

  // saturation clear against the publish grid
  // The engine acts on the first of the two core edges that see the clear, so a clear raised at
  // bb edge B takes the flag down at B+2 and a clamp published at B+2 keeps it set.
  task automatic clear_on_grid(input int target, input bit clamp_expected);
    int detected;
    int clear_edge;
    wait (mode == SECOND && received >= target);
    detected = core_cycle - 1;
    repeat (clamp_expected ? 17 : 7) @(posedge clk_core);
    clear_edge = core_cycle;
    checks++;
    if (clear_edge % 2 != 0 || saturation !== 1'b1) begin
      fail($sformatf("clear at core edge %0d with saturation %b, a bb edge with the flag set expected", clear_edge, saturation));
    end
    clear_in_flight = 1'b1;
    saturation_clear <= 1'b1;
    @(posedge clk_core);
    #100;
    checks++;
    if (saturation !== 1'b1) begin
      fail("saturation cleared one core edge after the clear rose");
    end
    @(posedge clk_bb);
    saturation_clear <= 1'b0;
    #100;
    checks++;
    if (saturation !== clamp_expected) begin
      fail($sformatf("saturation %b two core edges after the clear, clamp published there %b", saturation, clamp_expected));
    end
    if (!clamp_expected) begin
      expected_saturation = 1'b0;
    end
    repeat (4) @(posedge clk_core);
    #100;
    checks++;
    if (saturation !== clamp_expected) begin
      fail($sformatf("saturation %b after the clear, %b expected", saturation, clamp_expected));
    end
    if (clamp_expected && result_cycle[target] != detected + 20) begin
      fail($sformatf("clamped output %0d published at core edge %0d, the clear took effect at %0d",
                     target, result_cycle[target] - 1, clear_edge + 2));
    end
    clear_in_flight = 1'b0;
  endtask

  // output grid
  // A stall or the end of the stream lets a result out early, so only results whose samples, from
  // two outputs before to the last word of the next output, came on consecutive bb cycles count.
  task automatic check_grid(input string segment, input int outputs, input int count);
    int steady;
    int first;
    int last;
    steady = 0;
    for (int r = 1; r < outputs; r++) begin
      first = r >= 2 ? 10 * (r - 2) : 0;
      last = 10 * (r + 1) + FIR_TAPS + 15;
      if (last < count && fed_at[last] - fed_at[first] == last - first) begin
        steady++;
        checks++;
        if (result_cycle[r] - result_cycle[r - 1] != 20) begin
          fail($sformatf("%s segment: output %0d came %0d core cycles after output %0d", segment, r,
                         result_cycle[r] - result_cycle[r - 1], r - 1));
        end
      end
    end
    checks++;
    if (steady < 50) begin
      fail($sformatf("%s segment: only %0d steady output intervals", segment, steady));
    end
    $display("%s segment: %0d steady output intervals checked", segment, steady);
  endtask

  // watchdog
  initial begin
    #200_000_000;
    fail("time-out");
    $finish;
  end

  initial begin
    logic [45:0] read_back;
    logic [45:0] first_read;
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

    // coefficient memory through the access port, back to back and one at a time
    repeat (3) @(posedge clk_bb);
    coef_rst <= 1'b0;
    coef_burst(1'b1, 0, 32);
    coef_burst(1'b0, 0, 32);
    for (int word = 0; word < 32; word++) begin
      coef_access(1'b0, 5'(word), '0, read_back);
      checks++;
      if (read_back !== memory[word]) begin
        fail($sformatf("coefficient word %0d read %h, wrote %h", word, read_back, memory[word]));
      end
    end

    // write then read of one word on consecutive cycles, and read then write
    coef_pair(1'b1, 1'b0, 5'd30, 46'h1234_5678_9ABC, first_read, read_back);
    checks++;
    if (read_back !== 46'h1234_5678_9ABC) begin
      fail($sformatf("read right after a write gave %h", read_back));
    end
    coef_pair(1'b0, 1'b1, 5'd30, memory[30], first_read, read_back);
    checks++;
    if (first_read !== 46'h1234_5678_9ABC) begin
      fail($sformatf("read right before a write gave %h", first_read));
    end
    coef_access(1'b0, 5'd30, '0, read_back);
    checks++;
    if (read_back !== memory[30] || port_back_to_back < 64) begin
      fail($sformatf("word 30 read %h after its restore, %0d back-to-back accesses", read_back, port_back_to_back));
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
            // an access held from the load pulse goes to the SRAM only after the set has been read
            int held_edge;
            int done_edges;
            repeat (2) @(posedge clk_bb);
            #1;
            held_edge = bb_cycle;
            coef_request <= 1'b1;
            coef_write <= 1'b0;
            coef_address <= 5'd21;
            do begin
              @(posedge clk_bb);
              #1;
            end while (coef_done !== 1'b1);
            done_edges = bb_cycle - held_edge;
            read_back = coef_read_data;
            @(posedge clk_bb);
            coef_request <= 1'b0;
            checks++;
            if (read_back !== memory[21] || done_edges < (FIR_TAPS + 6) / 7 + 2) begin
              fail($sformatf("access during the set load gave %h after %0d bb edges", read_back, done_edges));
            end
            $display("access held through the set load answered after %0d bb edges", done_edges);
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
    check_grid("first", first_outputs, first_count);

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

    // second segment, with a clear that meets a clamp and one between two clamps
    begin
      int clamp_target;
      int quiet_target;
      clamp_target = -1;
      quiet_target = -1;
      for (int r = 3; r < second_outputs && 10 * (r + 1) + FIR_TAPS + 15 < second_count; r++) begin
        if (clamp_target < 0 && second_expected[r][64] && second_expected[r - 1][64]) begin
          clamp_target = r;
        end else if (clamp_target >= 0 && quiet_target < 0 && r > clamp_target + 1
                     && second_expected[r - 1][64] && second_expected[r + 1][64]) begin
          quiet_target = r;
        end
      end
      if (clamp_target < 0 || quiet_target < 0) begin
        $fatal(1, "second segment has no clamp and quiet output for the clear");
      end
      fork
        begin
          clear_on_grid(clamp_target, 1'b1);
          clear_on_grid(quiet_target, 1'b0);
        end
      join_none
    end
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
    check_grid("second", second_outputs, second_count);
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
    checks++;
    if (port_reads < 64 || adoptions != 2) begin
      fail($sformatf("coefficient port: %0d reads checked, %0d sets adopted", port_reads, adoptions));
    end
    $display("second segment: %0d outputs; history writes %0d, %0d in Q cycles; lane results %0d",
             received, history_writes, q_cycle_writes, lane_checked);
    $display("coefficient port: %0d reads checked, %0d back-to-back accesses, %0d sets adopted",
             port_reads, port_back_to_back, adoptions);
    $display("carrier_tb taps %0d: %0d checks, %0d errors", FIR_TAPS, checks, errors);
    $display("carrier_tb: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "carrier_tb failed");
    end
    $finish;
  end

endmodule
