`timescale 1ns/1ps

module forwarded_clock_checker (
  input logic clk_core,
  input logic axi_aclk,
  input logic frm_clk
);

  real period_ns = 0.8138;
  bit enable = 0;
  int errors = 0;

  realtime core_rise = -1;
  realtime bb_rise = -1;
  realtime bb_fall = -1;
  realtime out_rise = -1;
  realtime out_fall = -1;
  longint bb_rises = 0;
  longint out_rises = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 12) $display("ERROR %0t clocks: %s", $time, text);
  endtask

  // a pulse may be one percent short of its nominal width, no more
  function automatic bit too_short(input realtime width, input real cycles);
    return width < 0.99 * cycles * period_ns;
  endfunction

  always @(posedge clk_core) core_rise = $realtime;

  always @(posedge axi_aclk) begin
    if (enable && bb_fall >= 0 && too_short($realtime - bb_fall, 1.0)) begin
      report($sformatf("axi_aclk low for %0.4f ns", $realtime - bb_fall));
    end
    bb_rise = $realtime;
    bb_rises++;
    #0.001;
    if (enable && core_rise != bb_rise) report("axi_aclk rises away from a clk_core rising edge");
  end

  always @(negedge axi_aclk) begin
    if (enable && bb_rise >= 0 && too_short($realtime - bb_rise, 1.0)) begin
      report($sformatf("axi_aclk high for %0.4f ns", $realtime - bb_rise));
    end
    bb_fall = $realtime;
  end

  always @(posedge frm_clk) begin
    if (enable && out_fall >= 0 && too_short($realtime - out_fall, 2.0)) begin
      report($sformatf("frm_clk low for %0.4f ns", $realtime - out_fall));
    end
    out_rise = $realtime;
    out_rises++;
    #0.001;
    if (enable && bb_rise != out_rise) report("frm_clk rises away from an axi_aclk rising edge");
  end

  always @(negedge frm_clk) begin
    if (enable && out_rise >= 0 && too_short($realtime - out_rise, 2.0)) begin
      report($sformatf("frm_clk high for %0.4f ns", $realtime - out_rise));
    end
    out_fall = $realtime;
  end

endmodule
