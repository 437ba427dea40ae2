`timescale 1ns/1ps
`include "probes.svh"

module coef_first_read_netlist_tb;

  localparam real CORE_HALF = 0.4069;
  localparam real SCAN_HALF = 5.0;
  localparam realtime SKEW = 0.1;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  adc_sample0 = '0;
  logic [9:0]  adc_sample1 = '0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  wire         axi_awready;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  logic        axi_bready = 1'b1;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        axi_rready = 1'b1;
  wire         axi_aclk;
  wire         frm_clk;
  wire  [31:0] frm_data0;
  wire  [31:0] frm_data1;
  wire         frm_valid0;
  wire         frm_valid1;

  copper_dfe dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .adc_sample0(adc_sample0),
    .adc_sample1(adc_sample1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(axi_rready),
    .axi_aclk(axi_aclk),
    .frm_clk(frm_clk),
    .frm_data0(frm_data0),
    .frm_data1(frm_data1),
    .frm_valid0(frm_valid0),
    .frm_valid1(frm_valid1)
  );

  // the core clock stops low during the scan load
  bit core_running = 1'b1;

  always begin
    #(CORE_HALF);
    if (core_running || clk_core) clk_core = ~clk_core;
  end

  longint core_edge = 0;
  int bb_edges = 0;

  always @(posedge clk_core) core_edge++;
  always @(posedge axi_aclk) bb_edges++;

  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    $display("coef_netlist: %0t: %s", $realtime, message);
  endtask

  // the first-read sequence of the unit bench: rst_n released between two clk_core edges and one
  // read of word 0 offered from e5, so that it is handshaken at e9
  task automatic first_read(input string label, input logic [11:0] address, input int bb_edges_before);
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
    if (bb_edges_before >= 0 && bb_edges != bb_edges_before + 1) begin
      fail($sformatf("%s: %0d axi_aclk edges up to e5, expected only e5", label, bb_edges - bb_edges_before));
    end
    axi_araddr = address;
    axi_arvalid = 1'b1;

    // address phase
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

    // response: rvalid at A+1, and the slave idle again at A+3
    rvalid_edge = -1;
    for (int step = 0; step < 4 && handshake_edge >= 0; step++) begin
      @(negedge axi_aclk);
      if ($isunknown(axi_arready) || $isunknown(axi_rvalid)) begin
        fail($sformatf("%s: A+%0d, axi_arready %b axi_rvalid %b", label, step, axi_arready, axi_rvalid));
      end
      if (axi_rvalid === 1'b1 && rvalid_edge < 0) begin
        rvalid_edge = step;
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

    if (errors == errors_before) passed++;
    else failed++;
    $display("CHECK coef_netlist.%s A=%s,rvalid=%s %s", label,
             handshake_edge < 0 ? "none" : $sformatf("e%0d", handshake_edge - release_edge),
             rvalid_edge < 0 ? "none" : $sformatf("A+%0d", rvalid_edge), errors == errors_before ? "PASS" : "FAIL");
  endtask

`ifdef LOAD_PROBES
  // scan load through every chain, shifted on falling edges of scan_clk as in the shift bench
  logic [15:0] load_bits [];
  int shift_edges;
  string load_file;

  task automatic scan_load();
    logic [`LOAD_PROBE_COUNT-1:0] probes;

    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    #(SCAN_HALF);
    for (int edge_number = 1; edge_number <= shift_edges; edge_number++) begin
      scan_in = load_bits[edge_number - 1];
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
    end
    #(SCAN_HALF);

    probes = `LOAD_PROBES;
    if (probes === `LOAD_PROBE_EXPECTED) begin
      passed++;
      $display("CHECK coef_netlist.load %0d_edges,%0d_probes PASS", shift_edges, `LOAD_PROBE_COUNT);
    end else begin
      failed++;
      $display("coef_netlist: probes %s", `LOAD_PROBE_NAMES);
      $display("CHECK coef_netlist.load QN_%b,expected_%b FAIL", probes, `LOAD_PROBE_EXPECTED);
    end

    // pin reset while still in test mode, then back to the functional clocks, both low
    rst_n = 1'b0;
    #(SCAN_HALF);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(SCAN_HALF);
  endtask
`endif

  initial begin
    int bb_edges_before;

    $timeformat(-9, 3, " ns", 0);
`ifdef LOAD_PROBES
    if (!$value$plusargs("shift_edges=%d", shift_edges)) $fatal(1, "no +shift_edges");
    if (!$value$plusargs("scan_load=%s", load_file)) $fatal(1, "no +scan_load");
    load_bits = new[shift_edges];
    $readmemb(load_file, load_bits);
    if ($isunknown(load_bits[shift_edges - 1])) $fatal(1, "%s holds fewer than %0d lines", load_file, shift_edges);
`endif

    // power-up with every register unknown
    repeat (8) @(negedge clk_core);
    first_read("unknown_start", 12'h400, -1);
    repeat (20) @(negedge clk_core);

`ifdef LOAD_PROBES
    // scan load of the staging toggles, coef_seen and ack_q at 1 in both carriers, with the
    // divided clocks stopped, as after a power-up that found them so. A netlist without scan
    // chains has no probes and runs the first group alone.
    for (int carrier = 0; carrier < 2; carrier++) begin
      @(negedge clk_core);
      rst_n = 1'b0;
      core_running = 1'b0;
      #(4 * CORE_HALF);
      scan_load();
      bb_edges_before = bb_edges;
      core_running = 1'b1;
      repeat (8) @(negedge clk_core);
      first_read($sformatf("scan_load_carrier%0d", carrier), carrier == 0 ? 12'h400 : 12'h500, bb_edges_before);
      repeat (20) @(negedge clk_core);
    end
`endif

    repeat (8) @(negedge clk_core);
    $display("coef_netlist: %0d of %0d checks passed", passed, passed + failed);
    if (failed == 0) begin
      $display("COEF NETLIST PASS");
    end else begin
      $display("COEF NETLIST FAIL");
      $error("first coefficient read wrong");
    end
    $finish;
  end

  initial begin
    #(40000.0);
    $display("COEF NETLIST FAIL watchdog");
    $error("watchdog expired");
    $finish;
  end

endmodule
