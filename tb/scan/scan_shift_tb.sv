`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam real SCAN_PERIOD_NS = 10.0;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [9:0] adc_sample0 = '0;
  logic [9:0] adc_sample1 = '0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  wire axi_awready;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic axi_rready = 1'b0;
  wire axi_aclk;
  wire frm_clk;
  wire [31:0] frm_data0;
  wire [31:0] frm_data1;
  wire frm_valid0;
  wire frm_valid1;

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

  int length [CHAINS];
  bit parity [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int longest;
  int seed;

  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  // the bit shifted in before rising edge k, for k = 1 .. PATTERN_BITS; zeros after it
  function automatic logic bit_in(int chain, int edge_number);
    if (edge_number < 1 || edge_number > PATTERN_BITS) return 1'b0;
    return pattern[chain][edge_number - 1];
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      int value;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value)) $fatal(1, "no +length%0d", chain);
      length[chain] = value;
      key = $sformatf("parity%0d=%%d", chain);
      if (!$value$plusargs(key, value)) $fatal(1, "no +parity%0d", chain);
      parity[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];

      // 0011 four times, then random bits
      for (int i = 0; i < PATTERN_BITS; i++) begin
        pattern[chain][i] = (i < 16) ? ((i % 4) >= 2) : 1'($urandom(seed + chain * 7919 + i));
      end
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    // drive on falling edges; after rising edge k the last flop holds the bit of edge k - length
    for (int edge_number = 1; edge_number <= longest + PATTERN_BITS; edge_number++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = bit_in(chain, edge_number);
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int origin;
        logic expected;
        origin = edge_number - length[chain] + 1;
        if (origin >= 1 && origin <= PATTERN_BITS) begin
          expected = bit_in(chain, origin) ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan_out[%0d] after edge %0d: %b, expected %b", chain, edge_number, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHECK scan_shift.%0d %0d_of_%0d_bits_wrong,length=%0d,parity=%0d 0 %s", chain, mismatches[chain],
               compared[chain], length[chain], parity[chain],
               (mismatches[chain] == 0 && compared[chain] == PATTERN_BITS) ? "PASS" : "FAIL");
    end
    foreach (mismatches[chain]) begin
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) $error("scan chain %0d failed", chain);
    end
    $finish;
  end

endmodule
