`timescale 1ns/1ps

module clock_reset_tb;

  localparam real CORE_HALF = 0.4069;
  localparam real CORE_PERIOD = 0.8138;
  localparam real SCAN_HALF = 5.0;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic soft_rst_core = 1'b0;
  logic soft_rst_bb = 1'b0;
  logic soft_rst_out = 1'b0;
  logic mbist_busy = 1'b0;
  logic clk_root;
  logic clk_bb;
  logic clk_out;
  logic axi_aclk;
  logic frm_clk;
  logic sync_bb;
  logic core_dp_rst;
  logic bb_dp_rst;
  logic bb_track_rst;
  logic out_rst;
  logic mbist_core_rst;

  integer errors = 0;
  logic [3:0] phases_met = 4'b0000;

  clock_reset dut (.*);

  wire sync_core = dut.sync_core;
  wire sync_out = dut.sync_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%0t: %s", $time, message);
  endtask

  // edge relations
  realtime core_rise_time = -1.0;
  realtime bb_rise_time = -1.0;

  always @(posedge clk_core) begin
    core_rise_time = $realtime;
  end

  always @(posedge clk_bb) begin
    bb_rise_time = $realtime;
    if (!test_mode && core_rise_time != $realtime) begin
      fail("clk_bb rose away from a clk_core rise");
    end
  end

  always @(posedge clk_out) begin
    realtime out_rise_time;
    out_rise_time = $realtime;
    #0.001;
    if (bb_rise_time != out_rise_time) begin
      fail("clk_out rose away from a clk_bb rise");
    end
  end

  // pulse widths
  // A high phase lasts exactly its nominal width, one core period for clk_bb and two for
  // clk_out, also when rst_n falls inside it; a low phase lasts at least that long.
  realtime bb_change_time = 0.0;
  realtime out_change_time = 0.0;
  integer short_phases = 0;

  task automatic check_phase(input string name, input logic level, input realtime width, input real nominal);
    if (level === 1'b0 && (width < nominal - 0.01 || width > nominal + 0.01)) begin
      short_phases = short_phases + 1;
      fail($sformatf("%s high phase of %0.4f ns, %0.4f ns expected", name, width, nominal));
    end
    if (level === 1'b1 && width < nominal - 0.01) begin
      short_phases = short_phases + 1;
      fail($sformatf("%s low phase of %0.4f ns, at least %0.4f ns expected", name, width, nominal));
    end
  endtask

  always @(clk_bb) begin
    if (!test_mode && bb_change_time > 0.0) begin
      check_phase("clk_bb", clk_bb, $realtime - bb_change_time, CORE_PERIOD);
    end
    bb_change_time = $realtime;
  end

  always @(clk_out) begin
    if (!test_mode && out_change_time > 0.0) begin
      check_phase("clk_out", clk_out, $realtime - out_change_time, 2.0 * CORE_PERIOD);
    end
    out_change_time = $realtime;
  end

  // forwarded copies
  always @(clk_bb or clk_out or axi_aclk or frm_clk) begin
    #0.001;
    if (axi_aclk !== clk_bb || frm_clk !== clk_out) begin
      fail("forwarded clock differs from its domain clock");
    end
  end

  // release sequence
  // Edges e1, e2, ... are the clk_core rises after rst_n rises. Each sample is taken just
  // after the edge, and the clock levels also just before it.
  logic [20:1] bb_rose;
  logic [20:1] out_rose;
  logic [20:1] core_sync_seen;
  logic [20:1] divider_reset_seen;
  logic [20:1] bb_sync_seen;
  logic [20:1] out_sync_seen;
  logic [20:1] core_dp_seen;
  logic [20:1] bb_dp_seen;
  logic [20:1] out_rst_seen;

  task automatic record_release();
    logic bb_before;
    logic out_before;
    for (int e = 1; e <= 20; e++) begin
      @(negedge clk_core);
      bb_before = clk_bb;
      out_before = clk_out;
      @(posedge clk_core);
      #0.1;
      bb_rose[e] = !bb_before && clk_bb;
      out_rose[e] = !out_before && clk_out;
      core_sync_seen[e] = sync_core;
      divider_reset_seen[e] = dut.divider_reset;
      bb_sync_seen[e] = sync_bb;
      out_sync_seen[e] = sync_out;
      core_dp_seen[e] = core_dp_rst;
      bb_dp_seen[e] = bb_dp_rst;
      out_rst_seen[e] = out_rst;
    end
  endtask

  task automatic expect_release(input integer e, input logic [20:1] seen, input string name);
    for (int k = 1; k <= 20; k++) begin
      if (seen[k] !== (k < e)) begin
        fail($sformatf("%s is %b after e%0d, released at e%0d expected", name, seen[k], k, e));
      end
    end
  endtask

  task automatic check_release();
    expect_release(2, core_sync_seen, "sync_core");
    expect_release(4, divider_reset_seen, "divider reset");
    expect_release(7, bb_sync_seen, "sync_bb");
    expect_release(7, bb_dp_seen, "bb_dp_rst");
    expect_release(8, core_dp_seen, "core_dp_rst");
    expect_release(9, out_sync_seen, "sync_out");
    expect_release(9, out_rst_seen, "out_rst");
    if (bb_rose !== 20'b01010101010101010000) begin
      fail($sformatf("clk_bb rises at %b, e5 e7 e9 ... expected", bb_rose));
    end
    if (out_rose !== 20'b00010001000100010000) begin
      fail($sformatf("clk_out rises at %b, e5 e9 e13 ... expected", out_rose));
    end
  endtask

  // stopped clocks during reset
  // Counting core edges from the fall of rst_n, clk_bb is low from the third and clk_out from
  // the fourth at the latest, since a clk_out high phase in progress is finished first.
  task automatic check_stopped(input integer edges);
    for (int k = 1; k <= 4 + edges; k++) begin
      @(posedge clk_core);
      #0.1;
      if (k >= 3 && clk_bb !== 1'b0) begin
        fail($sformatf("clk_bb not held low at core edge %0d of the reset", k));
      end
      if (k >= 4 && clk_out !== 1'b0) begin
        fail($sformatf("clk_out not held low at core edge %0d of the reset", k));
      end
      if (k >= 3 && (sync_core !== 1'b1 || sync_bb !== 1'b1 || sync_out !== 1'b1 || core_dp_rst !== 1'b1 || out_rst !== 1'b1)) begin
        fail("a reset is not asserted during rst_n low");
      end
    end
  endtask

  // soft reset release
  // The register takes the clearing write at clk_bb edge B, and the capture register takes
  // pair 0 at the second core edge after B, so core_dp_rst must be low after B+1 and high after B.
  task automatic check_soft_core(input integer which);
    @(posedge clk_bb);
    case (which)
      0: soft_rst_core <= 1'b1;
      default: soft_rst_bb <= 1'b1;
    endcase
    repeat (3) @(posedge clk_bb);
    #0.1;
    if (core_dp_rst !== 1'b1 || bb_dp_rst !== 1'b1 || out_rst !== 1'b1) begin
      fail("soft reset did not reach core, bb and out resets");
    end
    if (bb_track_rst !== (which != 0)) begin
      fail("bb_track_rst follows the wrong soft reset");
    end
    @(posedge clk_bb);
    soft_rst_core <= 1'b0;
    soft_rst_bb <= 1'b0;
    #0.1;
    if (bb_dp_rst !== 1'b0 || bb_track_rst !== 1'b0) begin
      fail("bb_dp_rst not released at B");
    end
    if (core_dp_rst !== 1'b1) begin
      fail("core_dp_rst released at B");
    end
    @(posedge clk_core);
    #0.1;
    if (core_dp_rst !== 1'b0) begin
      fail("core_dp_rst not released at B+1");
    end
    repeat (2) @(posedge clk_out);
    #0.1;
    if (out_rst !== 1'b0) begin
      fail("out_rst not released within two clk_out edges");
    end
  endtask

  task automatic check_soft_out();
    @(posedge clk_bb);
    soft_rst_out <= 1'b1;
    repeat (4) @(posedge clk_bb);
    #0.1;
    if (out_rst !== 1'b1 || core_dp_rst !== 1'b0 || bb_dp_rst !== 1'b0) begin
      fail("soft_rst_out must reset only the output domain");
    end
    @(posedge clk_bb);
    soft_rst_out <= 1'b0;
    repeat (2) @(posedge clk_out);
    #0.1;
    if (out_rst !== 1'b0) begin
      fail("out_rst not released after soft_rst_out");
    end
  endtask

  initial begin
    // power-up reset
    repeat (6) @(posedge clk_core);
    check_stopped(4);
    #(0.2);
    rst_n = 1'b1;
    record_release();
    check_release();

    // reset asserted at every phase of clk_out
    // The phase is the pair of clock levels when rst_n falls, and each of the four must be met.
    for (int edge_offset = 0; edge_offset < 4; edge_offset++) begin
      for (int fraction = 1; fraction < 10; fraction += 4) begin
        repeat (16) @(posedge clk_core);
        repeat (edge_offset) @(posedge clk_core);
        #(CORE_PERIOD * fraction / 10.0);
        phases_met[{clk_out, clk_bb}] = 1'b1;
        rst_n = 1'b0;
        #0.001;
        if (sync_core !== 1'b1 || sync_bb !== 1'b1 || sync_out !== 1'b1) begin
          fail("synchronizer output not asserted without a clock");
        end
        check_stopped(5);
        @(posedge clk_core);
        #0.2;
        rst_n = 1'b1;
        record_release();
        check_release();
      end
    end

    if (phases_met !== 4'b1111) begin
      fail($sformatf("rst_n fell in clock phases %b only, all four expected", phases_met));
    end

    // soft resets
    repeat (8) @(posedge clk_core);
    check_soft_core(0);
    check_soft_core(1);
    check_soft_out();

    // test mode bypass
    test_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    if (sync_core !== 1'b1 || sync_bb !== 1'b1 || sync_out !== 1'b1) begin
      fail("test mode reset not taken from rst_n");
    end
    repeat (3) @(posedge scan_clk);
    rst_n = 1'b1;
    #1;
    if (sync_core !== 1'b0 || sync_bb !== 1'b0 || sync_out !== 1'b0) begin
      fail("test mode release not taken from rst_n");
    end
    for (int k = 0; k < 8; k++) begin
      #(SCAN_HALF * 0.5);
      if (clk_root !== scan_clk || clk_bb !== scan_clk || clk_out !== scan_clk) begin
        fail("scan clock not on every clock root in test mode");
      end
    end

    if (errors == 0 && short_phases == 0) begin
      $display("clock_reset_tb PASS");
    end else begin
      $display("clock_reset_tb FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
    $finish;
  end

endmodule
