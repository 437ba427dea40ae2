module carrier_nco (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               z_valid,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic [23:0]        carrier_word,
  output logic [255:0]       history_word,
  output logic               history_toggle
);

  localparam int TABLE_LATENCY = 2;

  // phase accumulator
  logic [23:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (z_valid) begin
      phase <= phase + carrier_word;
    end
  end

  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  nco_sine_table u_table (
    .clk    (clk),
    .phase  (phase[23:14]),
    .sine   (sine),
    .cosine (cosine)
  );

  // align samples with the table
  logic [TABLE_LATENCY:0] align_valid;
  logic signed [15:0] align_i [0:TABLE_LATENCY];
  logic signed [15:0] align_q [0:TABLE_LATENCY];

  assign align_valid[0] = z_valid;
  assign align_i[0] = z_i;
  assign align_q[0] = z_q;

  for (genvar stage = 1; stage <= TABLE_LATENCY; stage++) begin : g_align
    always_ff @(posedge clk) begin
      if (rst) begin
        align_valid[stage] <= 1'b0;
      end else begin
        align_valid[stage] <= align_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      align_i[stage] <= align_i[stage-1];
      align_q[stage] <= align_q[stage-1];
    end
  end

  // mixer products
  logic               product_valid;
  logic signed [27:0] product_i_cos;
  logic signed [27:0] product_q_sin;
  logic signed [27:0] product_q_cos;
  logic signed [27:0] product_i_sin;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= align_valid[TABLE_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    product_i_cos <= align_i[TABLE_LATENCY] * cosine;
    product_q_sin <= align_q[TABLE_LATENCY] * sine;
    product_q_cos <= align_q[TABLE_LATENCY] * cosine;
    product_i_sin <= align_i[TABLE_LATENCY] * sine;
  end

  // mixer sums
  logic [15:0]        sum_i;
  logic [15:0]        sum_q;
  logic               mixed_valid;
  logic [15:0]        mixed_i;
  logic [15:0]        mixed_q;

  assign sum_i = 16'((29'(product_i_cos) + 29'(product_q_sin)) >>> 12);
  assign sum_q = 16'((29'(product_q_cos) - 29'(product_i_sin)) >>> 12);

  always_ff @(posedge clk) begin
    if (rst) begin
      mixed_valid <= 1'b0;
    end else begin
      mixed_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    mixed_i <= sum_i;
    mixed_q <= sum_q;
  end

  // gather eight samples
  logic [2:0]   gather_count;
  logic [223:0] gather;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_count <= '0;
      history_toggle <= 1'b0;
    end else if (mixed_valid) begin
      gather_count <= gather_count + 3'd1;
      if (gather_count == 3'd7) begin
        history_toggle <= ~history_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mixed_valid) begin
      gather <= {mixed_i, mixed_q, gather[223:32]};
    end
  end

  // held until the core writes it
  logic word_enable;
  logic word_clock;

  assign word_enable = mixed_valid && gather_count == 3'd7;

  clock_gate u_gate_history_word (
    .clock       (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    history_word <= {mixed_i, mixed_q, gather};
  end

endmodule
