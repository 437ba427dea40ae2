`timescale 1ns/1ps

module coef_first_read_tb;

  localparam real CORE_HALF = 0.4069;
  localparam realtime SKEW = 0.1;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  adc_sample0 = '0;
  logic [9:0]  adc_sample1 = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awready;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_bready = 1'b1;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rready = 1'b1;
  logic        axi_aclk;
  logic        frm_clk;
  logic [31:0] frm_data0;
  logic [31:0] frm_data1;
  logic        frm_valid0;
  logic        frm_valid1;

  copper_dfe dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;

  longint core_edge = 0;
  longint bb_edge = 0;

  always @(posedge clk_core) core_edge++;
  always @(posedge axi_aclk) bb_edge++;

  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $realtime, message);
  endtask

  // one read of word 0 of a carrier, offered from e5 so that it is handshaken at e9, the
  // earliest edge that the interface allows after the pin reset
  task automatic first_read(input string label, input logic [11:0] address);
    longint release_edge;
    longint handshake_edge;
    longint rvalid_edge;
    int errors_before;

    errors_before = errors;
    repeat (2) @(negedge clk_core);
    rst_n = 1'b1;
    release_edge = core_edge;

    wait (core_edge == release_edge + 5);
    #(SKEW);
    axi_araddr = address;
    axi_arvalid = 1'b1;

    // address phase, judged between clk_bb edges
    handshake_edge = -1;
    while (handshake_edge < 0 && core_edge < release_edge + 40) begin
      @(negedge axi_aclk);
      if (core_edge >= release_edge + 7 && $isunknown(axi_arready)) fail($sformatf("%s: axi_arready unknown", label));
      if (axi_arready === 1'b1) handshake_edge = core_edge + 1;
      @(posedge axi_aclk);
      #(SKEW);
    end
    axi_arvalid = 1'b0;
    if (handshake_edge < 0) begin
      fail($sformatf("%s: read of %03h never handshaken", label, address));
    end else if (handshake_edge != release_edge + 9) begin
      fail($sformatf("%s: read of %03h handshaken at e%0d, expected e9", label, address, handshake_edge - release_edge));
    end

    // response: rvalid at A+1, and the slave idle again after the handshake at A+2
    rvalid_edge = -1;
    for (int k = 0; k < 4 && handshake_edge >= 0; k++) begin
      @(negedge axi_aclk);
      if ($isunknown(axi_arready) || $isunknown(axi_rvalid)) begin
        fail($sformatf("%s: A+%0d, axi_arready %b axi_rvalid %b", label, k, axi_arready, axi_rvalid));
      end
      if (axi_rvalid === 1'b1 && rvalid_edge < 0) begin
        rvalid_edge = k;
        if (axi_rresp !== 2'b00) fail($sformatf("%s: read of %03h answered %b", label, address, axi_rresp));
      end
    end
    if (handshake_edge >= 0 && rvalid_edge != 1) begin
      if (rvalid_edge < 0) fail($sformatf("%s: no axi_rvalid by A+3, expected at A+1", label));
      else fail($sformatf("%s: axi_rvalid at A+%0d, expected at A+1", label, rvalid_edge));
    end
    if (axi_arready !== 1'b1 || axi_rvalid !== 1'b0) begin
      fail($sformatf("%s: at A+3 axi_arready %b axi_rvalid %b, expected an idle slave", label, axi_arready, axi_rvalid));
    end

    if (errors == errors_before) begin
      passed++;
      $display("%s: PASS", label);
    end else begin
      failed++;
      $display("%s: FAIL", label);
    end
  endtask

  // pin reset that leaves the staging toggle of one carrier at a chosen value
  // the divided clocks stop within four core edges of rst_n falling, so a value forced after
  // that is what clk_bb finds at its first edge after the release, as after power-up. The core
  // engine copies it into its unreset coef_seen while the core is held in reset.
  task automatic reset_with_toggle(input int carrier, input logic value);
    @(posedge clk_core);
    #(0.2);
    rst_n = 1'b0;
    axi_arvalid = 1'b0;
    repeat (6) @(negedge clk_core);
    if (carrier == 0) force dut.u_carrier0.staged_toggle = value;
    else force dut.u_carrier1.staged_toggle = value;
    @(negedge clk_core);
    if (carrier == 0) release dut.u_carrier0.staged_toggle;
    else release dut.u_carrier1.staged_toggle;
    repeat (4) @(negedge clk_core);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (8) @(negedge clk_core);

    // four-state power-up, every register unknown until its reset acts
    first_read("four-state power-up, carrier 0 word 0", 12'h400);
    repeat (20) @(negedge clk_core);

    // two-state power-up with the staging toggle at 0, which the interface's timing holds for,
    // and at 1 in either carrier
    reset_with_toggle(0, 1'b0);
    first_read("staged_toggle of carrier 0 at 0, carrier 0 word 0", 12'h400);
    repeat (20) @(negedge clk_core);
    reset_with_toggle(0, 1'b1);
    first_read("staged_toggle of carrier 0 at 1, carrier 0 word 0", 12'h400);
    repeat (20) @(negedge clk_core);
    reset_with_toggle(1, 1'b1);
    first_read("staged_toggle of carrier 1 at 1, carrier 1 word 0", 12'h500);

    repeat (8) @(negedge clk_core);
    $display("coef_first_read_tb: %0d of %0d checks passed", passed, passed + failed);
    if (failed == 0) $display("coef_first_read_tb PASS");
    else $display("coef_first_read_tb FAIL");
    $finish;
  end

  initial begin
    #(2000.0);
    $error("watchdog expired");
    $finish;
  end

endmodule
