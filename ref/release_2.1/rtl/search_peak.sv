module search_peak (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [7:0]  word_index,
  input  logic [31:0] power0,
  input  logic [31:0] power1,
  input  logic [31:0] power2,
  input  logic [31:0] power3,
  output logic        result_valid,
  output logic [31:0] peak_power,
  output logic [9:0]  peak_bin
);

  // a key is {in range, power, inverted bin}, so the larger key has the
  // larger power and, on a tie, the lower natural bin
  localparam int KEY_BITS = 43;

  function automatic logic [KEY_BITS-1:0] larger(input logic [KEY_BITS-1:0] x, input logic [KEY_BITS-1:0] y);
    larger = (x >= y) ? x : y;
  endfunction

  // bins of the four results
  logic [7:0] low_bin;
  logic       range1;
  logic       range2;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      low_bin[i] = word_index[7 - i];
    end
  end

  assign range1 = (low_bin >= 8'd96);
  assign range2 = (low_bin <= 8'd160);

  logic [KEY_BITS-1:0] key0;
  logic [KEY_BITS-1:0] key1;
  logic [KEY_BITS-1:0] key2;
  logic [KEY_BITS-1:0] key3;

  assign key0 = {1'b1, power0, ~{2'b00, low_bin}};
  assign key1 = {range1, power1, ~{2'b10, low_bin}};
  assign key2 = {range2, power2, ~{2'b01, low_bin}};
  assign key3 = {1'b1, power3, ~{2'b11, low_bin}};

  // pairs
  logic [KEY_BITS-1:0] pair0_q;
  logic [KEY_BITS-1:0] pair1_q;
  logic                pair_valid_q;
  logic                pair_last_q;

  always_ff @(posedge clk) begin
    pair0_q <= larger(key0, key1);
    pair1_q <= larger(key2, key3);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 1'b0;
      pair_last_q <= 1'b0;
    end else begin
      pair_valid_q <= in_valid;
      pair_last_q <= in_valid && in_last;
    end
  end

  // slot winner
  logic [KEY_BITS-1:0] slot_q;
  logic                slot_valid_q;
  logic                slot_last_q;

  always_ff @(posedge clk) begin
    slot_q <= larger(pair0_q, pair1_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= 1'b0;
      slot_last_q <= 1'b0;
    end else begin
      slot_valid_q <= pair_valid_q;
      slot_last_q <= pair_last_q;
    end
  end

  // running best
  logic [KEY_BITS-1:0] best_q;
  logic                best_enable;
  logic                best_clock;

  assign best_enable = rst || clear || slot_valid_q;

  clock_gate u_gate_best (
    .clock       (clk),
    .enable      (best_enable),
    .test_enable (scan_en),
    .gated_clock (best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (rst || clear) begin
      best_q <= '0;
    end else begin
      best_q <= larger(best_q, slot_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= slot_last_q;
    end
  end

  assign peak_power = best_q[41:10];
  assign peak_bin = ~best_q[9:0];

endmodule
