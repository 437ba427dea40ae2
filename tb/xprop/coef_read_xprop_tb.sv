`timescale 1ns/1ps

module coef_read_xprop_tb;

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

  always @(posedge clk_core) begin
    adc_sample0 <= adc_sample0 + 10'd37;
    adc_sample1 <= adc_sample1 - 10'd53;
  end

  longint core_edge = 0;

  always @(posedge clk_core) core_edge++;

  int errors = 0;
  int groups_failed = 0;

  task automatic fail(input string message);
    errors++;
    $display("coef_xprop: %0t: %s", $realtime, message);
  endtask

  // bus helpers, driven just after a rising edge of axi_aclk and sampled at its falling edge
  task automatic drive_edge();
    @(posedge axi_aclk);
    #(SKEW);
  endtask

  // returns the core edge of the write handshake (edge H)
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output longint handshake_edge);
    int waited;

    waited = 0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    handshake_edge = -1;
    while (handshake_edge < 0 && waited < 200) begin
      @(negedge axi_aclk);
      if (axi_awready === 1'b1 && axi_wready === 1'b1) handshake_edge = core_edge + 1;
      drive_edge();
      waited++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (handshake_edge < 0) fail($sformatf("write of %03h not accepted", address));
  endtask

  task automatic bus_write_done(input logic [11:0] address, input logic [31:0] data);
    longint handshake_edge;
    int waited;

    bus_write(address, data, handshake_edge);
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < 200) begin
      @(negedge axi_aclk);
      if (axi_bvalid === 1'b1) break;
      drive_edge();
      waited++;
    end
    if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00) begin
      fail($sformatf("write of %03h answered bvalid %b bresp %b", address, axi_bvalid, axi_bresp));
    end
    drive_edge();
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    int waited;

    waited = 0;
    data = 'x;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (waited < 200) begin
      @(negedge axi_aclk);
      if (axi_arready === 1'b1) break;
      drive_edge();
      waited++;
    end
    drive_edge();
    axi_arvalid = 1'b0;
    while (waited < 400) begin
      @(negedge axi_aclk);
      if (axi_rvalid === 1'b1) break;
      drive_edge();
      waited++;
    end
    if (axi_rvalid !== 1'b1) fail($sformatf("read of %03h not answered", address));
    else data = axi_rdata;
    drive_edge();
  endtask

  // both halves of a coefficient word
  function automatic logic [45:0] word_value(input int index);
    return {14'(16'h2A5C + 16'(index) * 16'h0F0F), 32'h5A3C_96E1 ^ (32'(index) * 32'h0101_0101)};
  endfunction

  task automatic write_word(input logic [11:0] low_address, input logic [45:0] value);
    bus_write_done(low_address, value[31:0]);
    bus_write_done(low_address + 12'h004, {18'd0, value[45:32]});
  endtask

  // a COEF_SEL write toggles both carriers' staging toggles from 0 to 1; wait until the core has adopted it
  task automatic load_set();
    logic [31:0] status;
    int polls;

    bus_write_done(12'h038, 32'h0);
    polls = 0;
    do begin
      bus_read(12'h008, status);
      polls++;
    end while (status[3] !== 1'b0 && polls < 100);
    if (status[3] !== 1'b0) fail($sformatf("STATUS.coef_loading still %b after %0d polls", status[3], polls));
    if ({dut.u_carrier0.staged_toggle, dut.u_carrier1.staged_toggle} !== 2'b11) begin
      fail($sformatf("staging toggles %b after the load, expected 11",
                     {dut.u_carrier0.staged_toggle, dut.u_carrier1.staged_toggle}));
    end
  endtask

  function automatic string edge_name(input longint edge_number, input longint origin, input string origin_name,
                                      input int unit);
    if (edge_number < 0) return "none";
    return $sformatf("%s%0d", origin_name, (edge_number - origin) / unit);
  endfunction

  // a read offered now, judged from the falling edge of axi_aclk: arready known from judge_from,
  // handshake at expected_edge, arready and rvalid known through A+3, rvalid at A+1 with OKAY and,
  // where asked, the expected word half
  task automatic timed_read(input string label, input logic [11:0] address, input longint origin,
                            input string origin_name, input int unit, input longint judge_from,
                            input longint expected_edge, input bit check_data, input logic [31:0] expected,
                            input int errors_before);
    longint handshake_edge;
    longint rvalid_edge;
    int step;

    axi_araddr = address;
    axi_arvalid = 1'b1;

    // address phase
    handshake_edge = -1;
    while (handshake_edge < 0 && core_edge < expected_edge + 40) begin
      @(negedge axi_aclk);
      if (core_edge >= judge_from && $isunknown(axi_arready)) fail($sformatf("%s: axi_arready unknown before A", label));
      if (axi_arready === 1'b1) handshake_edge = core_edge + 1;
      drive_edge();
    end
    axi_arvalid = 1'b0;
    if (handshake_edge < 0) begin
      fail($sformatf("%s: read of %03h never handshaken", label, address));
    end else if (handshake_edge != expected_edge) begin
      fail($sformatf("%s: read of %03h handshaken at %s, expected %s", label, address,
                     edge_name(handshake_edge, origin, origin_name, unit), edge_name(expected_edge, origin, origin_name, unit)));
    end

    // response
    rvalid_edge = -1;
    for (step = 0; step < 4 && handshake_edge >= 0; step++) begin
      @(negedge axi_aclk);
      if ($isunknown(axi_arready) || $isunknown(axi_rvalid)) begin
        fail($sformatf("%s: A+%0d, axi_arready %b axi_rvalid %b", label, step, axi_arready, axi_rvalid));
      end
      if (axi_rvalid === 1'b1 && rvalid_edge < 0) begin
        rvalid_edge = handshake_edge + 2 * step;
        if (axi_rresp !== 2'b00) fail($sformatf("%s: read of %03h answered rresp %b", label, address, axi_rresp));
        if (check_data && axi_rdata !== expected) begin
          fail($sformatf("%s: read of %03h gave %h, expected %h", label, address, axi_rdata, expected));
        end
      end
      if (step < 3) drive_edge();
    end
    if (handshake_edge >= 0 && rvalid_edge != handshake_edge + 2) begin
      if (rvalid_edge < 0) fail($sformatf("%s: no axi_rvalid by A+3, expected at A+1", label));
      else fail($sformatf("%s: axi_rvalid at A+%0d, expected at A+1", label, (rvalid_edge - handshake_edge) / 2));
    end
    if (handshake_edge >= 0 && (axi_arready !== 1'b1 || axi_rvalid !== 1'b0)) begin
      fail($sformatf("%s: at A+3 axi_arready %b axi_rvalid %b, expected an idle slave", label, axi_arready,
                     axi_rvalid));
    end
    drive_edge();

    // edges from the origin, in clk_core edges (unit 1) or axi_aclk edges (unit 2)
    if (errors != errors_before) groups_failed++;
    $display("CHECK coef_xprop.%s A=%s,rvalid=%s %s", label, edge_name(handshake_edge, origin, origin_name, unit),
             edge_name(rvalid_edge, origin, origin_name, unit), errors == errors_before ? "PASS" : "FAIL");
  endtask

  // pin reset, released between two clk_core edges; returns the edge before e1
  task automatic pin_release(output longint release_edge);
    repeat (2) @(negedge clk_core);
    rst_n = 1'b1;
    release_edge = core_edge;
  endtask

  task automatic pin_reset();
    @(posedge clk_core);
    #(0.2);
    rst_n = 1'b0;
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (12) @(negedge clk_core);
  endtask

  // soft reset: set the bit, hold it, then clear it; the read is offered just after edge B' of the
  // clearing write, so that it is handshaken at B'+1 in the first cycle after the reset
  task automatic soft_reset_read(input string label, input int bit_index, input logic [11:0] address,
                                 input logic [31:0] expected);
    longint handshake_edge;
    longint release_edge;
    logic [31:0] control;
    int errors_before;

    errors_before = errors;
    bus_write_done(12'h004, 32'h0000_0300 | (32'h1 << bit_index));
    bus_read(12'h004, control);
    if (control !== (32'h0000_0300 | (32'h1 << bit_index))) fail($sformatf("%s: CTRL reads %h in the reset", label, control));
    repeat (6) drive_edge();
    bus_write(12'h004, 32'h0000_0300, handshake_edge);
    if (handshake_edge < 0) begin
      groups_failed++;
      $display("CHECK coef_xprop.%s no_clearing_write FAIL", label);
      return;
    end
    release_edge = handshake_edge + 2;
    wait (core_edge == release_edge);
    #(SKEW);
    fork
      begin
        @(negedge axi_aclk);
        if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00) begin
          fail($sformatf("%s: clearing write answered bvalid %b bresp %b at B'", label, axi_bvalid, axi_bresp));
        end
      end
    join_none
    timed_read(label, address, release_edge, "Bp+", 2, release_edge, release_edge + 2, 1'b1, expected,
               errors_before);
    repeat (4) drive_edge();
  endtask

  initial begin
    longint release_edge;
    logic [45:0] word0;
    logic [45:0] word1;

    $timeformat(-9, 3, " ns", 0);
    word0 = word_value(1);
    word1 = word_value(2);
    repeat (8) @(negedge clk_core);

    // power-up, every register unknown until its reset acts; SRAM contents unknown, so no data
    pin_release(release_edge);
    wait (core_edge == release_edge + 5);
    #(SKEW);
    timed_read("power_up", 12'h400, release_edge, "e", 1, release_edge + 7, release_edge + 9, 1'b0, '0, errors);

    // a pin reset before the setup, so that the groups below do not depend on the first
    pin_reset();
    pin_release(release_edge);
    wait (core_edge == release_edge + 20);
    drive_edge();

    // set 0 known in both carriers, spare words 31 and 30 as the read targets, and one set load,
    // which leaves each carrier's staging toggle at 1 through the next pin reset
    for (int w = 0; w < 10; w++) begin
      write_word(12'h400 + 12'(8 * w), '0);
      write_word(12'h500 + 12'(8 * w), '0);
    end
    write_word(12'h4F8, word0);
    write_word(12'h5F0, word1);
    load_set();

    pin_reset();
    pin_release(release_edge);
    wait (core_edge == release_edge + 5);
    #(SKEW);
    timed_read("pin_reset", 12'h4F8, release_edge, "e", 1, release_edge + 7, release_edge + 9, 1'b1, word0[31:0],
               errors);
    repeat (4) drive_edge();

    // soft resets with the staging toggles at 1 again
    load_set();
    soft_reset_read("soft_rst_core", 4, 12'h5F0, word1[31:0]);
    soft_reset_read("soft_rst_bb", 5, 12'h4FC, {18'd0, word0[45:32]});
    soft_reset_read("soft_rst_out", 6, 12'h5F4, {18'd0, word1[45:32]});

    repeat (8) drive_edge();
    $display("coef_xprop: %0d of 5 read groups failed, %0d errors", groups_failed, errors);
    if (errors == 0 && groups_failed == 0) begin
      $display("COEF XPROP PASS");
    end else begin
      $display("COEF XPROP FAIL");
      $error("coefficient reads after reset wrong");
    end
    $finish;
  end

  initial begin
    #(20000.0);
    $display("COEF XPROP FAIL watchdog");
    $error("watchdog expired");
    $finish;
  end

endmodule
