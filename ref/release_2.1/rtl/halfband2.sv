module halfband2 (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] pair_i0,
  input  logic signed [15:0] pair_q0,
  input  logic signed [15:0] pair_i1,
  input  logic signed [15:0] pair_q1,
  input  logic               pair_valid,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q,
  output logic               z_valid
);

  // odd taps h2[0,2,..,22] folded, centre tap h2[11] = 32768
  localparam int TERMS = 28;
  localparam int NEGATIVE_TERMS = 14;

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

  // coefficient digits: -12, 154, -660, 2003, -5379, 20282
  function automatic term_array_t build_terms(input logic signed [16:0] folded [0:5], input logic signed [15:0] centre);
    term_array_t terms;
    terms[0] = term(folded[0], 2, 1'b0);
    terms[1] = term(folded[0], 4, 1'b1);
    terms[2] = term(folded[1], 1, 1'b0);
    terms[3] = term(folded[1], 3, 1'b1);
    terms[4] = term(folded[1], 5, 1'b0);
    terms[5] = term(folded[1], 7, 1'b0);
    terms[6] = term(folded[2], 2, 1'b1);
    terms[7] = term(folded[2], 4, 1'b1);
    terms[8] = term(folded[2], 7, 1'b1);
    terms[9] = term(folded[2], 9, 1'b1);
    terms[10] = term(folded[3], 0, 1'b1);
    terms[11] = term(folded[3], 2, 1'b0);
    terms[12] = term(folded[3], 4, 1'b0);
    terms[13] = term(folded[3], 6, 1'b1);
    terms[14] = term(folded[3], 11, 1'b0);
    terms[15] = term(folded[4], 0, 1'b0);
    terms[16] = term(folded[4], 2, 1'b1);
    terms[17] = term(folded[4], 8, 1'b1);
    terms[18] = term(folded[4], 10, 1'b1);
    terms[19] = term(folded[4], 12, 1'b1);
    terms[20] = term(folded[5], 1, 1'b0);
    terms[21] = term(folded[5], 3, 1'b1);
    terms[22] = term(folded[5], 6, 1'b0);
    terms[23] = term(folded[5], 8, 1'b1);
    terms[24] = term(folded[5], 12, 1'b0);
    terms[25] = term(folded[5], 14, 1'b0);
    terms[26] = term(17'(centre), 15, 1'b0);
    terms[27] = word_t'(NEGATIVE_TERMS);
    return terms;
  endfunction

  // history, one pair per clk_bb edge
  logic signed [15:0] odd_i [0:11];
  logic signed [15:0] odd_q [0:11];
  logic signed [15:0] even_i [0:5];
  logic signed [15:0] even_q [0:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int tap = 0; tap < 12; tap++) begin
        odd_i[tap] <= '0;
        odd_q[tap] <= '0;
      end
      for (int tap = 0; tap < 6; tap++) begin
        even_i[tap] <= '0;
        even_q[tap] <= '0;
      end
    end else begin
      odd_i[0] <= pair_valid ? pair_i1 : 16'sd0;
      odd_q[0] <= pair_valid ? pair_q1 : 16'sd0;
      even_i[0] <= pair_valid ? pair_i0 : 16'sd0;
      even_q[0] <= pair_valid ? pair_q0 : 16'sd0;
      for (int tap = 1; tap < 12; tap++) begin
        odd_i[tap] <= odd_i[tap - 1];
        odd_q[tap] <= odd_q[tap - 1];
      end
      for (int tap = 1; tap < 6; tap++) begin
        even_i[tap] <= even_i[tap - 1];
        even_q[tap] <= even_q[tap - 1];
      end
    end
  end

  // fold symmetric taps
  logic signed [16:0] folded_i [0:5];
  logic signed [16:0] folded_q [0:5];
  logic signed [15:0] centre_i;
  logic signed [15:0] centre_q;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 6; pair++) begin
      folded_i[pair] <= 17'(odd_i[pair]) + 17'(odd_i[11 - pair]);
      folded_q[pair] <= 17'(odd_q[pair]) + 17'(odd_q[11 - pair]);
    end
    centre_i <= even_i[5];
    centre_q <= even_q[5];
  end

  // carry-save tree, 28 -> 19 -> 13 -> 9 -> 6
  term_array_t level1_i;
  term_array_t level1_q;
  word_t       stage1_i [0:5];
  word_t       stage1_q [0:5];

  assign level1_i = compress(compress(compress(compress(build_terms(folded_i, centre_i), 28), 19), 13), 9);
  assign level1_q = compress(compress(compress(compress(build_terms(folded_q, centre_q), 28), 19), 13), 9);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      stage1_i[index] <= level1_i[index];
      stage1_q[index] <= level1_q[index];
    end
  end

  // 6 -> 4 -> 3 -> 2 and final add
  term_array_t widen1_i;
  term_array_t widen1_q;
  term_array_t level2_i;
  term_array_t level2_q;
  word_t       total_i;
  word_t       total_q;

  always_comb begin
    for (int index = 0; index < TERMS; index++) begin
      widen1_i[index] = index < 6 ? stage1_i[index % 6] : '0;
      widen1_q[index] = index < 6 ? stage1_q[index % 6] : '0;
    end
  end

  assign level2_i = compress(compress(compress(widen1_i, 6), 4), 3);
  assign level2_q = compress(compress(compress(widen1_q, 6), 4), 3);
  assign total_i = level2_i[0] + level2_i[1];
  assign total_q = level2_q[0] + level2_q[1];

  always_ff @(posedge clk) begin
    z_i <= total_i[31:16];
    z_q <= total_q[31:16];
  end

  // valid follows history, fold, tree, output
  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], pair_valid};
    end
  end

  assign z_valid = valid_pipe[3];

  logic unused_low_bits;

  assign unused_low_bits = ^{total_i[15:0], total_q[15:0]};

endmodule
