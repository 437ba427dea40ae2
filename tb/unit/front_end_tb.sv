`timescale 1ns / 1ps

module front_end_tb;

  localparam int MAX_PAIRS = 4096;

  string vector_dir;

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

  // datapath resets as clock_reset builds them
  logic bb_reset_request = 1'b1;
  logic bb_dp_rst = 1'b1;
  logic core_dp_rst = 1'b1;

  always @(posedge clk_bb) bb_dp_rst <= bb_reset_request;
  always @(posedge clk_core) core_dp_rst <= bb_dp_rst;

  // design
  logic signed [9:0]  adc_sample0;
  logic signed [9:0]  adc_sample1;
  logic [23:0]        frequency_word;
  logic signed [9:0]  sample0;
  logic signed [9:0]  sample1;
  logic               sample_valid;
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

  // vectors of the current segment
  int stimulus_count;
  int mix_count;
  int y_count;
  int z_count;
  int x0_table [MAX_PAIRS];
  int x1_table [MAX_PAIRS];
  int word_table [MAX_PAIRS];
  int mix_table [MAX_PAIRS][4];
  int y_table [MAX_PAIRS][2];
  int z_table [MAX_PAIRS][2];

  task automatic load_segment(input int segment);
    int handle;
    int fields;
    string path;
    path = $sformatf("%s/segment%0d/stimulus.txt", vector_dir, segment);
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    fields = $fscanf(handle, "%d\n", stimulus_count);
    for (int k = 0; k < stimulus_count; k++) begin
      fields = $fscanf(handle, "%d %d %d\n", x0_table[k], x1_table[k], word_table[k]);
      if (fields != 3) $fatal(1, "short stimulus line %0d in %s", k, path);
    end
    $fclose(handle);
    path = $sformatf("%s/segment%0d/mix.txt", vector_dir, segment);
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    fields = $fscanf(handle, "%d\n", mix_count);
    for (int k = 0; k < mix_count; k++) begin
      fields = $fscanf(handle, "%d %d %d %d\n", mix_table[k][0], mix_table[k][1], mix_table[k][2], mix_table[k][3]);
      if (fields != 4) $fatal(1, "short mix line %0d in %s", k, path);
    end
    $fclose(handle);
    path = $sformatf("%s/segment%0d/y.txt", vector_dir, segment);
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    fields = $fscanf(handle, "%d\n", y_count);
    for (int k = 0; k < y_count; k++) begin
      fields = $fscanf(handle, "%d %d\n", y_table[k][0], y_table[k][1]);
      if (fields != 2) $fatal(1, "short y line %0d in %s", k, path);
    end
    $fclose(handle);
    path = $sformatf("%s/segment%0d/z.txt", vector_dir, segment);
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    fields = $fscanf(handle, "%d\n", z_count);
    for (int k = 0; k < z_count; k++) begin
      fields = $fscanf(handle, "%d %d\n", z_table[k][0], z_table[k][1]);
      if (fields != 2) $fatal(1, "short z line %0d in %s", k, path);
    end
    $fclose(handle);
  endtask

  // edge bookkeeping; release_edge is the clk_bb edge at which the bb reset clears
  int  core_edge = 0;
  int  release_edge = -1;
  logic running = 1'b0;

  always @(posedge clk_core) core_edge <= core_edge + 1;

  always @(posedge clk_bb) begin
    if (bb_dp_rst && !bb_reset_request) begin
      release_edge <= core_edge;
    end
  end

  // pair k is driven after core edge release + 1 + k and captured at release + 2 + k
  int pair_index;

  assign pair_index = core_edge - release_edge - 1;

  always @(posedge clk_core) begin
    if (running && release_edge >= 0 && pair_index >= 0 && pair_index < stimulus_count) begin
      adc_sample0 <= 10'(x0_table[pair_index]);
      adc_sample1 <= 10'(x1_table[pair_index]);
    end else begin
      adc_sample0 <= 10'($urandom);
      adc_sample1 <= 10'($urandom);
    end
  end

  // F[k] written on the bb edge release + k, k even
  always @(posedge clk_bb) begin
    if (!running || release_edge < 0 || bb_reset_request) begin
      frequency_word <= 24'(word_table[0]);
    end else if (core_edge - release_edge < stimulus_count) begin
      frequency_word <= 24'(word_table[core_edge - release_edge]);
    end
  end

  // checkers
  int mix_seen;
  int pair_seen;
  int z_seen;
  int errors = 0;
  int bb_errors = 0;
  int task_errors = 0;
  int first_mix_edge;
  int first_pair_edge;
  int first_z_edge;

  always @(posedge clk_core) begin
    if (core_dp_rst) begin
      mix_seen <= 0;
    end else if (mix_valid && running) begin
      if (mix_seen == 0) first_mix_edge <= core_edge - release_edge;
      if (mix_seen < mix_count) begin
        if (i0 != 16'(mix_table[mix_seen][0]) || q0 != 16'(mix_table[mix_seen][1])
            || i1 != 16'(mix_table[mix_seen][2]) || q1 != 16'(mix_table[mix_seen][3])) begin
          errors <= errors + 1;
          if (errors < 10) $display("MISMATCH mix k=%0d got %0d %0d %0d %0d want %0d %0d %0d %0d", mix_seen,
                                    i0, q0, i1, q1, mix_table[mix_seen][0], mix_table[mix_seen][1],
                                    mix_table[mix_seen][2], mix_table[mix_seen][3]);
        end
      end
      mix_seen <= mix_seen + 1;
    end
  end

  always @(posedge clk_bb) begin
    if (bb_dp_rst) begin
      pair_seen <= 0;
      z_seen <= 0;
    end else if (running) begin
      if (pair_valid) begin
        if (pair_seen == 0) first_pair_edge <= core_edge - release_edge;
        if (2 * pair_seen + 1 < y_count) begin
          if (pair_i0 != 16'(y_table[2 * pair_seen][0]) || pair_q0 != 16'(y_table[2 * pair_seen][1])
              || pair_i1 != 16'(y_table[2 * pair_seen + 1][0]) || pair_q1 != 16'(y_table[2 * pair_seen + 1][1])) begin
            bb_errors <= bb_errors + 1;
            if (bb_errors < 10) $display("MISMATCH pair m=%0d got %0d %0d %0d %0d", pair_seen, pair_i0, pair_q0, pair_i1, pair_q1);
          end
        end
        pair_seen <= pair_seen + 1;
      end
      if (z_valid) begin
        if (z_seen == 0) first_z_edge <= core_edge - release_edge;
        if (z_seen < z_count) begin
          if (z_i != 16'(z_table[z_seen][0]) || z_q != 16'(z_table[z_seen][1])) begin
            bb_errors <= bb_errors + 1;
            if (bb_errors < 10) $display("MISMATCH z m=%0d got %0d %0d want %0d %0d", z_seen, z_i, z_q,
                                      z_table[z_seen][0], z_table[z_seen][1]);
          end
        end
        z_seen <= z_seen + 1;
      end
    end
  end

  // the pair register may change only at a clk_bb edge
  logic signed [15:0] pair_last_i1;
  logic signed [15:0] pair_last_q1;
  int                 bb_parity = 0;

  always @(posedge clk_bb) bb_parity <= core_edge % 2;

  always @(posedge clk_core) begin
    pair_last_i1 <= pair_i1;
    pair_last_q1 <= pair_q1;
    if (running && pair_valid && (pair_i1 != pair_last_i1 || pair_q1 != pair_last_q1)
        && (core_edge - 1) % 2 != bb_parity) begin
      errors <= errors + 1;
      $display("ERROR pair register changed away from a clk_bb edge at core edge %0d", core_edge - 1);
    end
  end

  // capture holds 0 through the datapath reset
  logic core_reset_seen = 1'b1;

  always @(posedge clk_core) begin
    core_reset_seen <= core_dp_rst;
    if (core_reset_seen && (sample0 != 10'sd0 || sample1 != 10'sd0 || sample_valid)) begin
      errors <= errors + 1;
      $display("ERROR capture register not held at 0 in reset at core edge %0d", core_edge);
    end
  end

  task automatic run_segment(input int segment);
    load_segment(segment);
    running = 1'b1;
    repeat (3) @(posedge clk_bb);
    bb_reset_request <= 1'b0;
    wait (z_seen >= z_count && mix_seen >= mix_count);
    repeat (4) @(posedge clk_bb);
    $display("segment %0d: %0d mixer pairs, %0d halfband1 pairs, %0d halfband2 samples checked; first mixer output at release+%0d, first pair capture at release+%0d, first z at release+%0d core edges",
             segment, mix_count, pair_seen, z_count, first_mix_edge - 1, first_pair_edge, first_z_edge - 2);
    if (pair_seen < y_count / 2) begin
      task_errors = task_errors + 1;
      $display("ERROR only %0d pairs seen", pair_seen);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "no +vectors=DIR");
    adc_sample0 = '0;
    adc_sample1 = '0;
    frequency_word = 24'h400000;
    repeat (5) @(posedge clk_bb);
    run_segment(0);

    // soft reset in traffic, samples keep coming
    @(posedge clk_bb);
    bb_reset_request <= 1'b1;
    running = 1'b0;
    release_edge <= -1;
    repeat (3) @(posedge clk_bb);
    run_segment(1);

    @(posedge clk_bb);
    if (errors + bb_errors + task_errors == 0) begin
      $display("PASS front_end_tb");
    end else begin
      $display("FAIL front_end_tb: %0d mismatches", errors + bb_errors + task_errors);
      $fatal(1, "front_end_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "front_end_tb timed out");
  end

endmodule
