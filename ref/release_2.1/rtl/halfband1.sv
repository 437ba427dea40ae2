module halfband1 (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] i0,
  input  logic signed [15:0] q0,
  input  logic signed [15:0] i1,
  input  logic signed [15:0] q1,
  input  logic               mix_valid,
  output logic signed [15:0] pair_i0,
  output logic signed [15:0] pair_q0,
  output logic signed [15:0] pair_i1,
  output logic signed [15:0] pair_q1,
  output logic               pair_valid
);

  // odd taps h1[0,2,..,18] folded, centre tap h1[9] = 32768
  localparam int TERMS = 24;
  localparam int NEGATIVE_TERMS = 9;

  typedef logic [31:0] word_t;
  typedef word_t term_array_t [0:TERMS-1];

  function automatic term_array_t compress(input term_array_t terms, input int count);
    term_array_t result;
    int groups;
    groups = count / 3;
    for (int index = 0; index < TERMS; index++) begin
      result[index] = '0;
    end
    for (int group = 0; group < TERMS / 3; group++) begin
      if (group < groups) begin
        result[2 * group] = terms[3 * group] ^ terms[3 * group + 1] ^ terms[3 * group + 2];
        result[2 * group + 1] = ((terms[3 * group] & terms[3 * group + 1])
                                | (terms[3 * group] & terms[3 * group + 2])
                                | (terms[3 * group + 1] & terms[3 * group + 2])) << 1;
      end
    end
    for (int rest = 0; rest < 2; rest++) begin
      if (rest < count - 3 * groups) begin
        result[2 * groups + rest] = terms[3 * groups + rest];
      end
    end
    return result;
  endfunction

  function automatic word_t term(input logic signed [16:0] value, input int shift, input logic negative);
    word_t shifted;
    shifted = word_t'(32'(value)) << shift;
    return negative ? ~shifted : shifted;
  endfunction

  // coefficient digits: 21, -302, 1419, -4792, 20032
  function automatic term_array_t build_terms(input logic signed [16:0] folded [0:4], input logic signed [15:0] centre);
    term_array_t terms;
    terms[0] = term(folded[0], 0, 1'b0);
    terms[1] = term(folded[0], 2, 1'b0);
    terms[2] = term(folded[0], 4, 1'b0);
    terms[3] = term(folded[1], 1, 1'b0);
    terms[4] = term(folded[1], 4, 1'b0);
    terms[5] = term(folded[1], 6, 1'b1);
    terms[6] = term(folded[1], 8, 1'b1);
    terms[7] = term(folded[2], 0, 1'b1);
    terms[8] = term(folded[2], 2, 1'b1);
    terms[9] = term(folded[2], 4, 1'b0);
    terms[10] = term(folded[2], 7, 1'b1);
    terms[11] = term(folded[2], 9, 1'b1);
    terms[12] = term(folded[2], 11, 1'b0);
    terms[13] = term(folded[3], 3, 1'b0);
    terms[14] = term(folded[3], 6, 1'b0);
    terms[15] = term(folded[3], 8, 1'b0);
    terms[16] = term(folded[3], 10, 1'b1);
    terms[17] = term(folded[3], 12, 1'b1);
    terms[18] = term(folded[4], 6, 1'b0);
    terms[19] = term(folded[4], 9, 1'b1);
    terms[20] = term(folded[4], 12, 1'b0);
    terms[21] = term(folded[4], 14, 1'b0);
    terms[22] = term(17'(centre), 15, 1'b0);
    terms[23] = word_t'(NEGATIVE_TERMS);
    return terms;
  endfunction

  // history, zeros shift in until the first valid pair
  logic signed [15:0] odd_i [0:9];
  logic signed [15:0] odd_q [0:9];
  logic signed [15:0] even_i [0:4];
  logic signed [15:0] even_q [0:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int tap = 0; tap < 10; tap++) begin
        odd_i[tap] <= '0;
        odd_q[tap] <= '0;
      end
      for (int tap = 0; tap < 5; tap++) begin
        even_i[tap] <= '0;
        even_q[tap] <= '0;
      end
    end else begin
      odd_i[0] <= mix_valid ? i1 : 16'sd0;
      odd_q[0] <= mix_valid ? q1 : 16'sd0;
      even_i[0] <= mix_valid ? i0 : 16'sd0;
      even_q[0] <= mix_valid ? q0 : 16'sd0;
      for (int tap = 1; tap < 10; tap++) begin
        odd_i[tap] <= odd_i[tap - 1];
        odd_q[tap] <= odd_q[tap - 1];
      end
      for (int tap = 1; tap < 5; tap++) begin
        even_i[tap] <= even_i[tap - 1];
        even_q[tap] <= even_q[tap - 1];
      end
    end
  end

  // fold symmetric taps
  logic signed [16:0] folded_i [0:4];
  logic signed [16:0] folded_q [0:4];
  logic signed [15:0] centre_i;
  logic signed [15:0] centre_q;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 5; pair++) begin
      folded_i[pair] <= 17'(odd_i[pair]) + 17'(odd_i[9 - pair]);
      folded_q[pair] <= 17'(odd_q[pair]) + 17'(odd_q[9 - pair]);
    end
    centre_i <= even_i[4];
    centre_q <= even_q[4];
  end

  // carry-save tree, 24 -> 16 -> 11 -> 8
  term_array_t level1_i;
  term_array_t level1_q;
  word_t       stage1_i [0:7];
  word_t       stage1_q [0:7];

  assign level1_i = compress(compress(compress(build_terms(folded_i, centre_i), 24), 16), 11);
  assign level1_q = compress(compress(compress(build_terms(folded_q, centre_q), 24), 16), 11);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      stage1_i[index] <= level1_i[index];
      stage1_q[index] <= level1_q[index];
    end
  end

  // 8 -> 6 -> 4 -> 3
  term_array_t widen1_i;
  term_array_t widen1_q;
  term_array_t level2_i;
  term_array_t level2_q;
  word_t       stage2_i [0:2];
  word_t       stage2_q [0:2];

  always_comb begin
    for (int index = 0; index < TERMS; index++) begin
      widen1_i[index] = index < 8 ? stage1_i[index % 8] : '0;
      widen1_q[index] = index < 8 ? stage1_q[index % 8] : '0;
    end
  end

  assign level2_i = compress(compress(compress(widen1_i, 8), 6), 4);
  assign level2_q = compress(compress(compress(widen1_q, 8), 6), 4);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      stage2_i[index] <= level2_i[index];
      stage2_q[index] <= level2_q[index];
    end
  end

  // 3 -> 2 and final add
  word_t sum_i;
  word_t sum_q;
  word_t carry_i;
  word_t carry_q;
  word_t total_i;
  word_t total_q;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  assign sum_i = stage2_i[0] ^ stage2_i[1] ^ stage2_i[2];
  assign sum_q = stage2_q[0] ^ stage2_q[1] ^ stage2_q[2];
  assign carry_i = ((stage2_i[0] & stage2_i[1]) | (stage2_i[0] & stage2_i[2]) | (stage2_i[1] & stage2_i[2])) << 1;
  assign carry_q = ((stage2_q[0] & stage2_q[1]) | (stage2_q[0] & stage2_q[2]) | (stage2_q[1] & stage2_q[2])) << 1;
  assign total_i = sum_i + carry_i;
  assign total_q = sum_q + carry_q;
  assign y_i = total_i[31:16];
  assign y_q = total_q[31:16];

  // valid follows history, fold, two tree stages
  logic [3:0] valid_pipe;
  logic       y_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], mix_valid};
    end
  end

  assign y_valid = valid_pipe[3];

  // pair gather; the odd sample lands on a clk_bb edge, so the pair is held until the next one
  logic               odd_turn;
  logic signed [15:0] even_hold_i;
  logic signed [15:0] even_hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_turn <= 1'b0;
      pair_valid <= 1'b0;
    end else if (y_valid) begin
      odd_turn <= ~odd_turn;
      if (odd_turn) begin
        pair_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid && !odd_turn) begin
      even_hold_i <= y_i;
      even_hold_q <= y_q;
    end
    if (y_valid && odd_turn) begin
      pair_i0 <= even_hold_i;
      pair_q0 <= even_hold_q;
      pair_i1 <= y_i;
      pair_q1 <= y_q;
    end
  end

  logic unused_low_bits;

  assign unused_low_bits = ^{total_i[15:0], total_q[15:0]};

endmodule
