`timescale 1ns/1ps

module copper_dfe_xprop_tb;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] adc_sample0 = '0;
  logic [9:0] adc_sample1 = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_awready;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rready = 1'b1;
  logic axi_aclk;
  logic frm_clk;
  logic [31:0] frm_data0;
  logic [31:0] frm_data1;
  logic frm_valid0;
  logic frm_valid1;

  copper_dfe dut (.*);

  always #0.4069 clk_core = ~clk_core;

  // control outputs that must be known
  function automatic logic controls_known();
    return !$isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                        frm_valid0, frm_valid1, axi_aclk, frm_clk});
  endfunction

  integer errors = 0;
  integer cycle;

  integer reads = 0;

  // bus accesses, driven and judged at the falling edge of axi_aclk
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_aclk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (axi_awready !== 1'b1 || axi_wready !== 1'b1) @(negedge axi_aclk);
    @(negedge axi_aclk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1) @(negedge axi_aclk);
    if (axi_bresp !== 2'b00) begin
      $display("xprop: write of %h answered %b", address, axi_bresp);
      errors = errors + 1;
    end
  endtask

  task automatic bus_read(input logic [11:0] address, input logic [31:0] expected, input string label);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1) @(negedge axi_aclk);
    @(negedge axi_aclk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) @(negedge axi_aclk);
    if ($isunknown({axi_rdata, axi_rresp}) || axi_rdata !== expected || axi_rresp !== 2'b00) begin
      $display("xprop: read of %h %s gave %h, response %b, expected %h", address, label, axi_rdata, axi_rresp, expected);
      errors = errors + 1;
    end
    reads = reads + 1;
    @(negedge axi_aclk);
  endtask

  // read data while valid must be known
  always @(negedge axi_aclk) begin
    if (rst_n && axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) begin
      if (errors < 10) $display("xprop: unknown read data %h, response %b", axi_rdata, axi_rresp);
      errors = errors + 1;
    end
  end

  // PILOT_POWER before any dump: from the first cycle in which the slave takes a read after the
  // pin reset, in a baseband soft reset and after its release
  initial begin
    wait (rst_n === 1'b1);
    bus_read(12'h03C, 32'h0, "after the pin reset");
    bus_write(12'h004, 32'h00000320);
    bus_read(12'h03C, 32'h0, "in soft_rst_bb");
    bus_write(12'h004, 32'h00000300);
    bus_read(12'h03C, 32'h0, "after soft_rst_bb");
    repeat (100) @(negedge axi_aclk);
    bus_read(12'h03C, 32'h0, "100 cycles after soft_rst_bb");
  end

  // adc stimulus from a free-running count
  always @(posedge clk_core) begin
    adc_sample0 <= adc_sample0 + 10'd37;
    adc_sample1 <= adc_sample1 - 10'd53;
  end

  initial begin
    repeat (8) @(posedge clk_core);
    #0.2;
    if (!$isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, frm_valid0, frm_valid1})
        && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, frm_valid0, frm_valid1} == 7'd0) begin
      $display("xprop: handshake outputs low during reset");
    end else begin
      $display("xprop: handshake outputs not low during reset: %b",
               {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, frm_valid0, frm_valid1});
      errors = errors + 1;
    end
    rst_n = 1'b1;
    repeat (16) @(posedge clk_core);
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (!controls_known()) begin
        if (errors < 10) begin
          $display("xprop: unknown control output at cycle %0d: %b", cycle,
                   {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, frm_valid0, frm_valid1, axi_aclk, frm_clk});
        end
        errors = errors + 1;
      end
    end
    if (reads != 4) begin
      $display("xprop: %0d of 4 reads of PILOT_POWER made", reads);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d", errors);
      $error("unknown control outputs or read data after reset");
    end
    $finish;
  end

endmodule
