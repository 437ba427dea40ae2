module if_mixer (
  input  logic               clk,
  input  logic               rst,
  input  logic [23:0]        frequency_word,
  input  logic signed [9:0]  sample0,
  input  logic signed [9:0]  sample1,
  input  logic               sample_valid,
  output logic signed [15:0] i0,
  output logic signed [15:0] q0,
  output logic signed [15:0] i1,
  output logic signed [15:0] q1,
  output logic               mix_valid
);

  // word capture from clk_bb
  logic [23:0] word_in_use;

  always_ff @(posedge clk) begin
    word_in_use <= frequency_word;
  end

  // phase accumulator
  logic [23:0] accumulator;
  logic [9:0]  phase0;
  logic [9:0]  phase1;
  logic [23:0] odd_phase;

  assign odd_phase = accumulator + word_in_use;

  logic unused_phase_bits;

  assign unused_phase_bits = ^odd_phase[13:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + {word_in_use[22:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    phase0 <= accumulator[23:14];
    phase1 <= odd_phase[23:14];
  end

  // sine and cosine, two cycles
  logic signed [11:0] sine0;
  logic signed [11:0] cosine0;
  logic signed [11:0] sine1;
  logic signed [11:0] cosine1;

  nco_sine_table u_table0 (
    .clk(clk),
    .phase(phase0),
    .sine(sine0),
    .cosine(cosine0)
  );

  nco_sine_table u_table1 (
    .clk(clk),
    .phase(phase1),
    .sine(sine1),
    .cosine(cosine1)
  );

  // sample delay to meet the table
  logic signed [9:0]  sample0_delay;
  logic signed [9:0]  sample1_delay;
  logic signed [9:0]  x0;
  logic signed [9:0]  x1;
  logic signed [10:0] x0_negative;
  logic signed [10:0] x1_negative;

  always_ff @(posedge clk) begin
    sample0_delay <= sample0;
    sample1_delay <= sample1;
    x0 <= sample0_delay;
    x1 <= sample1_delay;
    x0_negative <= -11'(sample0_delay);
    x1_negative <= -11'(sample1_delay);
  end

  // partial products, coefficient split at bit 6
  logic signed [16:0] i0_low;
  logic signed [15:0] i0_high;
  logic signed [16:0] i1_low;
  logic signed [15:0] i1_high;
  logic signed [17:0] q0_low;
  logic signed [16:0] q0_high;
  logic signed [17:0] q1_low;
  logic signed [16:0] q1_high;

  always_ff @(posedge clk) begin
    i0_low <= x0 * $signed({1'b0, cosine0[5:0]});
    i0_high <= x0 * $signed(cosine0[11:6]);
    i1_low <= x1 * $signed({1'b0, cosine1[5:0]});
    i1_high <= x1 * $signed(cosine1[11:6]);
    q0_low <= x0_negative * $signed({1'b0, sine0[5:0]});
    q0_high <= x0_negative * $signed(sine0[11:6]);
    q1_low <= x1_negative * $signed({1'b0, sine1[5:0]});
    q1_high <= x1_negative * $signed(sine1[11:6]);
  end

  // (x * c) >>> 6 = high + (low >>> 6)
  always_ff @(posedge clk) begin
    i0 <= 16'(i0_high + 16'(i0_low >>> 6));
    i1 <= 16'(i1_high + 16'(i1_low >>> 6));
    q0 <= 16'(q0_high + 17'(q0_low >>> 6));
    q1 <= 16'(q1_high + 17'(q1_low >>> 6));
  end

  // valid
  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], sample_valid};
    end
  end

  assign mix_valid = valid_pipe[3];

endmodule
