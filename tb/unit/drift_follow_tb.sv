`timescale 1ns / 1ps

// The loop path of loop_latency_tb.sv (capture, mixer, both halfbands and the pilot loop at the
// register reset values, with a search that hands over bin 0) fed with ADC pairs from a file.
// From the pair drift_pair on, the loop's word (the source of IF_WORD_IN_USE) is compared at
// every clk_core edge with the beat of the pair at the ADC inputs at that edge.
//
// plusargs: +adc=FILE +beat=FILE (one beat word per pair, 24 bits) +pairs=N +drift_pair=K
module drift_follow_tb;

  localparam int MAX_PAIRS = 65536;
  localparam int PULL_IN_PAIRS = 3686;

  logic clk_core = 1'b0;
  logic clk_bb = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.5;
    forever begin
      clk_bb = ~clk_bb;
      #1.0;
    end
  end

  logic bb_reset_request = 1'b1;
  logic bb_dp_rst = 1'b1;
  logic core_dp_rst = 1'b1;

  always @(posedge clk_bb) bb_dp_rst <= bb_reset_request;
  always @(posedge clk_core) core_dp_rst <= bb_dp_rst;

  int core_edge = 0;
  int release_edge = -1;

  always @(posedge clk_core) core_edge <= core_edge + 1;

  always @(posedge clk_bb) begin
    if (bb_dp_rst && !bb_reset_request) release_edge <= core_edge;
  end

  logic [19:0] adc_pairs [MAX_PAIRS];
  logic [23:0] beat_words [MAX_PAIRS];
  int pairs;
  int drift_pair;
  logic track_enable = 1'b0;
  logic signed [9:0] adc0 = '0;
  logic signed [9:0] adc1 = '0;
  logic [23:0] mixer_word;
  logic tracking;

  // pair p is at the ADC inputs from core edge release_edge + 1 + p
  int pair_index;

  assign pair_index = core_edge - release_edge - 1;

  always @(posedge clk_core) begin
    if (release_edge >= 0 && pair_index >= 0 && pair_index < pairs) begin
      adc0 <= adc_pairs[pair_index][9:0];
      adc1 <= adc_pairs[pair_index][19:10];
    end else begin
      adc0 <= '0;
      adc1 <= '0;
    end
  end

  loop_path u_path (
    .clk_core(clk_core),
    .clk_bb(clk_bb),
    .core_dp_rst(core_dp_rst),
    .bb_dp_rst(bb_dp_rst),
    .adc_sample0(adc0),
    .adc_sample1(adc1),
    .track_enable(track_enable),
    .kp_shift(5'd2),
    .ki_shift(5'd6),
    .pilot_word(24'd0),
    .word_used(mixer_word),
    .tracking(tracking)
  );

  // the pair at the inputs at this edge is the one registered at the edge before
  int at_inputs;
  int track_pair = -1;
  int left_pair = -1;
  longint loop_worst = 0;
  longint mixer_worst = 0;
  int loop_worst_pair = -1;

  assign at_inputs = pair_index - 1;

  function automatic longint distance(input logic [23:0] word, input logic [23:0] beat);
    longint difference;
    difference = longint'(word) - longint'(beat);
    return difference < 0 ? -difference : difference;
  endfunction

  always @(posedge clk_core) begin
    if (release_edge >= 0 && at_inputs >= 0 && at_inputs < pairs) begin
      if (tracking && track_pair < 0) track_pair <= at_inputs;
      if (at_inputs >= drift_pair) begin
        if (!tracking && left_pair < 0) left_pair <= at_inputs;
        if (distance(u_path.frequency_word, beat_words[at_inputs]) > loop_worst) begin
          loop_worst <= distance(u_path.frequency_word, beat_words[at_inputs]);
          loop_worst_pair <= at_inputs;
        end
        if (distance(mixer_word, beat_words[at_inputs]) > mixer_worst) begin
          mixer_worst <= distance(mixer_word, beat_words[at_inputs]);
        end
      end
    end
  end

  initial begin
    string adc_file;
    string beat_file;
    if (!$value$plusargs("adc=%s", adc_file) || !$value$plusargs("beat=%s", beat_file)
        || !$value$plusargs("pairs=%d", pairs) || !$value$plusargs("drift_pair=%d", drift_pair)) begin
      $display("ERROR plusargs adc, beat, pairs and drift_pair are needed");
      $fatal(1, "no case");
    end
    if (pairs > MAX_PAIRS || drift_pair >= pairs) begin
      $display("ERROR %0d pairs with the drift from pair %0d do not fit", pairs, drift_pair);
      $fatal(1, "bad case");
    end
    $readmemh(adc_file, adc_pairs, 0, pairs - 1);
    $readmemh(beat_file, beat_words, 0, pairs - 1);
    if ($isunknown(adc_pairs[pairs - 1]) || $isunknown(beat_words[pairs - 1])) begin
      $display("ERROR the files hold fewer than %0d pairs", pairs);
      $fatal(1, "short case");
    end

    repeat (4) @(posedge clk_bb);
    bb_reset_request <= 1'b0;
    repeat (8) @(posedge clk_bb);
    track_enable <= 1'b1;

    wait (release_edge >= 0 && pair_index >= pairs + 2);
    if (track_pair < 0 || track_pair + PULL_IN_PAIRS > drift_pair) begin
      $display("ERROR TRACK from pair %0d, less than 3 us before the drift at pair %0d", track_pair, drift_pair);
      $fatal(1, "no pull-in");
    end
    // words are 2457.6 MHz / 2^24 apart
    $display("TRACK from pair %0d, drift from pair %0d to %0d, left TRACK at pair %0d", track_pair, drift_pair,
             pairs - 1, left_pair);
    $display("FIGURE loop_word_error_mhz %0.4f at pair %0d", real'(loop_worst) * 2457.6 / 16777216.0, loop_worst_pair);
    $display("FIGURE mixer_word_error_mhz %0.4f", real'(mixer_worst) * 2457.6 / 16777216.0);
    $finish;
  end

endmodule
