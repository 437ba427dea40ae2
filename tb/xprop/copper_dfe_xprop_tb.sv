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
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
