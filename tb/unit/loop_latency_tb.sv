`timescale 1ns / 1ps

module search_stub (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              found,
  output logic signed [9:0] bin
);

  int count;

  assign found = 1'b1;
  assign bin = '0;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 0;
      end else if (busy) begin
        count <= count + 1;
        if (count == 100) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule

module loop_path (
  input  logic              clk_core,
  input  logic              clk_bb,
  input  logic              core_dp_rst,
  input  logic              bb_dp_rst,
  input  logic signed [9:0] adc_sample0,
  input  logic signed [9:0] adc_sample1,
  input  logic              track_enable,
  input  logic [4:0]        kp_shift,
  input  logic [4:0]        ki_shift,
  input  logic [23:0]       pilot_word,
  output logic [23:0]       word_used,
  output logic              tracking
);

  logic signed [9:0]  sample0;
  logic signed [9:0]  sample1;
  logic               sample_valid;
  logic [23:0]        frequency_word;
  logic signed [15:0] i0;
  logic signed [15:0] q0;
  logic signed [15:0] i1;
  logic signed [15:0] q1;
  logic               mix_valid;
  logic signed [15:0] pair_i0;
  logic signed [15:0] pair_q0;
  logic signed [15:0] pair_i1;
  logic signed [15:0] pair_q1;
  logic               pair_valid;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic               z_valid;
  logic               search_start;
  logic               search_busy;
  logic               search_done;
  logic               search_found;
  logic signed [9:0]  search_bin;
  logic               searching;
  logic               start_ignored;
  logic               loss_event;
  logic               search_miss;

  adc_capture u_adc_capture (
    .clk(clk_core),
    .rst(core_dp_rst),
    .adc_sample0(adc_sample0),
    .adc_sample1(adc_sample1),
    .sample0(sample0),
    .sample1(sample1),
    .sample_valid(sample_valid)
  );

  if_mixer u_if_mixer (
    .clk(clk_core),
    .rst(core_dp_rst),
    .frequency_word(frequency_word),
    .sample0(sample0),
    .sample1(sample1),
    .sample_valid(sample_valid),
    .i0(i0),
    .q0(q0),
    .i1(i1),
    .q1(q1),
    .mix_valid(mix_valid)
  );

  halfband1 u_halfband1 (
    .clk(clk_core),
    .rst(core_dp_rst),
    .i0(i0),
    .q0(q0),
    .i1(i1),
    .q1(q1),
    .mix_valid(mix_valid),
    .pair_i0(pair_i0),
    .pair_q0(pair_q0),
    .pair_i1(pair_i1),
    .pair_q1(pair_q1),
    .pair_valid(pair_valid)
  );

  halfband2 u_halfband2 (
    .clk(clk_bb),
    .rst(bb_dp_rst),
    .pair_i0(pair_i0),
    .pair_q0(pair_q0),
    .pair_i1(pair_i1),
    .pair_q1(pair_q1),
    .pair_valid(pair_valid),
    .z_i(z_i),
    .z_q(z_q),
    .z_valid(z_valid)
  );

  search_stub u_search (
    .clk(clk_bb),
    .rst(bb_dp_rst),
    .start(search_start),
    .busy(search_busy),
    .done(search_done),
    .found(search_found),
    .bin(search_bin)
  );

  pilot_loop u_pilot_loop (
    .clk(clk_bb),
    .rst(bb_dp_rst),
    .scan_en(1'b0),
    .track_enable(track_enable),
    .search_request(1'b0),
    .if_word(24'h400000),
    .pilot_word(pilot_word),
    .window(5'd16),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .loss_threshold(32'h100),
    .loss_count(8'd8),
    .z_valid(z_valid),
    .z_i(z_i),
    .z_q(z_q),
    .search_start(search_start),
    .search_busy(search_busy),
    .search_done(search_done),
    .search_found(search_found),
    .search_bin(search_bin),
    .frequency_word(frequency_word),
    .tracking(tracking),
    .searching(searching),
    .start_ignored(start_ignored),
    .loss_event(loss_event),
    .search_miss(search_miss)
  );

  assign word_used = u_if_mixer.word_in_use;

endmodule

module loop_latency_tb;

  localparam int POSITIONS = 64;
  localparam real PI = 3.14159265358979;

  // clocks, bb edges coincide with every other core edge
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

  int  core_edge = 0;
  int  release_edge = -1;

  always @(posedge clk_core) core_edge <= core_edge + 1;

  always @(posedge clk_bb) begin
    if (bb_dp_rst && !bb_reset_request) begin
      release_edge <= core_edge;
    end
  end

  // settings
  int  step_sample;
  int  kp = 2;
  int  ki = 6;
  real amplitude = 200.0;
  real offset_mhz = 0.0;
  logic track_enable = 1'b0;

  // pilot at IF plus offset; copy 0 is the reference, copy s steps by 90 degrees at step_sample + s - 1
  logic signed [9:0] adc0 [0:POSITIONS];
  logic signed [9:0] adc1 [0:POSITIONS];
  logic [23:0]       word_used [0:POSITIONS];
  logic              tracking [0:POSITIONS];

  function automatic logic signed [9:0] pilot_sample(input int n, input int copy);
    real phase;
    real value;
    phase = 2.0 * PI * (0.25 + offset_mhz / 2457.6) * n;
    if (copy > 0 && n >= step_sample + copy - 1) phase = phase + PI / 2.0;
    value = amplitude * $cos(phase);
    return 10'($rtoi(value + 1000.5) - 1000);
  endfunction

  int pair_index;

  assign pair_index = core_edge - release_edge - 1;

  always @(posedge clk_core) begin
    for (int copy = 0; copy <= POSITIONS; copy++) begin
      if (release_edge >= 0 && pair_index >= 0) begin
        adc0[copy] <= pilot_sample(2 * pair_index, copy);
        adc1[copy] <= pilot_sample(2 * pair_index + 1, copy);
      end else begin
        adc0[copy] <= '0;
        adc1[copy] <= '0;
      end
    end
  end

  for (genvar copy = 0; copy <= POSITIONS; copy++) begin : g_copy
    loop_path u_path (
      .clk_core(clk_core),
      .clk_bb(clk_bb),
      .core_dp_rst(core_dp_rst),
      .bb_dp_rst(bb_dp_rst),
      .adc_sample0(adc0[copy]),
      .adc_sample1(adc1[copy]),
      .track_enable(track_enable),
      .kp_shift(5'(kp)),
      .ki_shift(5'(ki)),
      .pilot_word(24'd0),
      .word_used(word_used[copy]),
      .tracking(tracking[copy])
    );
  end

  // first use of a different word at the accumulator, per copy
  int use_edge [1:POSITIONS];

  always @(posedge clk_core) begin
    for (int copy = 1; copy <= POSITIONS; copy++) begin
      if (use_edge[copy] < 0 && word_used[copy] != word_used[0]) begin
        use_edge[copy] <= core_edge;
      end
    end
  end

  // pull-in: last edge with the reference word off the pilot by more than a tenth of the offset
  int  handover_edge = -1;
  int  last_outside_edge = -1;
  int  target_word = 0;
  int  tolerance = 0;

  always @(posedge clk_core) begin
    if (tracking[0] && handover_edge < 0) handover_edge <= core_edge;
    if (tracking[0] && (int'(word_used[0]) > target_word + tolerance || int'(word_used[0]) < target_word - tolerance)) begin
      last_outside_edge <= core_edge;
    end
  end

  initial begin
    int worst;
    int worst_copy;
    int latency;
    int capture_edge;
    bit pull_in_mode;
    void'($value$plusargs("kp=%d", kp));
    void'($value$plusargs("ki=%d", ki));
    void'($value$plusargs("amplitude=%f", amplitude));
    pull_in_mode = $value$plusargs("offset_mhz=%f", offset_mhz);
    if (!$value$plusargs("step_sample=%d", step_sample)) step_sample = 16000;
    for (int copy = 1; copy <= POSITIONS; copy++) use_edge[copy] = -1;

    repeat (4) @(posedge clk_bb);
    bb_reset_request <= 1'b0;
    repeat (8) @(posedge clk_bb);
    track_enable <= 1'b1;

    if (pull_in_mode) begin
      // copies are stepped beyond the end of the run
      step_sample = 1 << 30;
      target_word = 24'h400000 + $rtoi(offset_mhz * 1.0e6 * 16777216.0 / 2457.6e6 + 0.5);
      tolerance = $rtoi((offset_mhz < 0.0 ? -offset_mhz : offset_mhz) * 1.0e6 * 16777216.0 / 2457.6e6 / 10.0 + 0.5);
      wait (core_edge >= 12000);
      $display("pull-in run: pilot %0.3f MHz off, amplitude %0.1f, kp_shift %0d, ki_shift %0d, handover at core edge %0d, target word %0d +/- %0d, word at end %0d, last edge outside %0d",
               offset_mhz, amplitude, kp, ki, handover_edge, target_word, tolerance, word_used[0], last_outside_edge);
      if (handover_edge < 0 || last_outside_edge > 10000) begin
        $display("ERROR the word did not settle within the run");
        $fatal(1, "no pull-in");
      end
      $display("FIGURE pull_in_us %0.2f", real'(last_outside_edge + 1 - handover_edge) * 1.0e3 / 1228.8 / 1.0e3);
      $finish;
    end

    wait (core_edge >= release_edge + 2 + (step_sample + POSITIONS) / 2 + 400);
    worst = -1;
    worst_copy = -1;
    for (int copy = 1; copy <= POSITIONS; copy++) begin
      capture_edge = release_edge + 2 + (step_sample + copy - 1) / 2;
      if (use_edge[copy] < 0) begin
        $display("ERROR step position %0d: the word never changed", copy - 1);
        $fatal(1, "loop latency not measured");
      end
      latency = use_edge[copy] - capture_edge + 1;
      $display("step at sample %0d (offset %0d): captured at core edge %0d, new word used at %0d, latency %0d core cycles",
               step_sample + copy - 1, copy - 1, capture_edge, use_edge[copy], latency);
      if (latency > worst) begin
        worst = latency;
        worst_copy = copy;
      end
    end
    $display("FIGURE loop_latency_cycles %0d", worst);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "loop_latency_tb timed out");
  end

endmodule
