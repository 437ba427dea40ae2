module adc_capture (
  input  logic              clk,
  input  logic              rst,
  input  logic signed [9:0] adc_sample0,
  input  logic signed [9:0] adc_sample1,
  output logic signed [9:0] sample0,
  output logic signed [9:0] sample1,
  output logic              sample_valid
);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample0 <= '0;
      sample1 <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample0 <= adc_sample0;
      sample1 <= adc_sample1;
      sample_valid <= 1'b1;
    end
  end

endmodule
