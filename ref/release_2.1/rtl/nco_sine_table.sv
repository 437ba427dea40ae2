module nco_sine_table (
  input  logic               clk,
  input  logic [9:0]         phase,
  output logic signed [11:0] sine,
  output logic signed [11:0] cosine
);

  typedef logic [10:0] magnitude_table_t [0:511];

  // entry {mirror, k} is QSIN[k] or QSIN[256-k]
  function automatic magnitude_table_t build_magnitudes();
    magnitude_table_t table_out;
    for (int index = 0; index < 512; index++) begin
      if (index >= 256) begin
        table_out[index] = 11'(dfe_tables_pkg::QUARTER_SINE[512 - index]);
      end else begin
        table_out[index] = 11'(dfe_tables_pkg::QUARTER_SINE[index]);
      end
    end
    return table_out;
  endfunction

  localparam magnitude_table_t MAGNITUDE = build_magnitudes();

  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  // lookup
  always_ff @(posedge clk) begin
    sine_magnitude <= MAGNITUDE[{phase[8], phase[7:0]}];
    cosine_magnitude <= MAGNITUDE[{~phase[8], phase[7:0]}];
    sine_negative <= phase[9];
    cosine_negative <= phase[9] ^ phase[8];
  end

  // sign
  always_ff @(posedge clk) begin
    sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

endmodule
