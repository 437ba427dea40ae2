module fft_butterfly (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        last_sum,
  input  logic [31:0] twiddle,
  input  logic        last_product,
  input  logic        last_combine,
  output logic [63:0] result,
  output logic [31:0] power_top,
  output logic [31:0] power_bottom
);

  // sum and difference
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] diff_re;
  logic signed [15:0] diff_im;
  logic signed [16:0] less_re;
  logic signed [16:0] less_im;
  logic               floor_re;
  logic               floor_im;
  logic signed [15:0] final_re;
  logic signed [15:0] final_im;
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [15:0] diff_half_re;
  logic signed [15:0] diff_half_im;

  assign a_re = a[31:16];
  assign a_im = a[15:0];
  assign b_re = b[31:16];
  assign b_im = b[15:0];

  assign sum_re = 16'((17'(a_re) + 17'(b_re)) >>> 1);
  assign sum_im = 16'((17'(a_im) + 17'(b_im)) >>> 1);
  assign diff_re = 16'((17'(a_re) - 17'(b_re)) >>> 1);
  assign diff_im = 16'((17'(a_im) - 17'(b_im)) >>> 1);

  // the last stage multiplies by W(0) = 32767, which is d - 1 for d > 0
  // and -32767 for d = -32768, so it is done here and frees the
  // multipliers for the power
  assign less_re = 17'((18'(a_re) - 18'(b_re) - 18'sd2) >>> 1);
  assign less_im = 17'((18'(a_im) - 18'(b_im) - 18'sd2) >>> 1);
  assign floor_re = (a_re == -16'sd32768) && (b_re == 16'sd32767);
  assign floor_im = (a_im == -16'sd32768) && (b_im == 16'sd32767);

  always_comb begin
    final_re = diff_re;
    if (floor_re) begin
      final_re = -16'sd32767;
    end else if (!less_re[16]) begin
      final_re = less_re[15:0];
    end
  end

  always_comb begin
    final_im = diff_im;
    if (floor_im) begin
      final_im = -16'sd32767;
    end else if (!less_im[16]) begin
      final_im = less_im[15:0];
    end
  end

  always_ff @(posedge clk) begin
    top_re <= sum_re;
    top_im <= sum_im;
    diff_half_re <= last_sum ? final_re : diff_re;
    diff_half_im <= last_sum ? final_im : diff_im;
  end

  // products
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [15:0] factor0_a;
  logic signed [15:0] factor0_b;
  logic signed [15:0] factor1_a;
  logic signed [15:0] factor1_b;
  logic signed [15:0] factor2_a;
  logic signed [15:0] factor3_a;
  logic signed [31:0] product0;
  logic signed [31:0] product1;
  logic signed [31:0] product2;
  logic signed [31:0] product3;
  logic        [31:0] product0_q;
  logic        [31:0] product1_q;
  logic        [31:0] product2_q;
  logic        [31:0] product3_q;
  logic        [31:0] top_q;
  logic        [31:0] bottom_q;

  assign w_re = twiddle[31:16];
  assign w_im = twiddle[15:0];

  // last stage: squares of the top and bottom results
  assign factor0_a = last_product ? top_re : w_re;
  assign factor0_b = last_product ? top_re : diff_half_re;
  assign factor1_a = last_product ? top_im : w_im;
  assign factor1_b = last_product ? top_im : diff_half_im;
  assign factor2_a = last_product ? diff_half_im : w_re;
  assign factor3_a = last_product ? diff_half_re : w_im;

  assign product0 = factor0_a * factor0_b;
  assign product1 = factor1_a * factor1_b;
  assign product2 = factor2_a * diff_half_im;
  assign product3 = factor3_a * diff_half_re;

  always_ff @(posedge clk) begin
    product0_q <= product0;
    product1_q <= product1;
    product2_q <= product2;
    product3_q <= product3;
    top_q <= {top_re, top_im};
    bottom_q <= {diff_half_re, diff_half_im};
  end

  // combine and scale
  logic [31:0] combined_re;
  logic [31:0] combined_im;

  assign combined_re = last_combine ? product0_q + product1_q : product0_q - product1_q;
  assign combined_im = product2_q + product3_q;

  always_ff @(posedge clk) begin
    result[31:0] <= top_q;
    result[63:32] <= last_combine ? bottom_q : {combined_re[30:15], combined_im[30:15]};
    power_top <= combined_re;
    power_bottom <= combined_im;
  end

endmodule
