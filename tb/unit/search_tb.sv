`timescale 1ns / 1ps

module search_tb;

  localparam real PERIOD = 1.6276;
  localparam int POINTS = 1024;
  localparam int FLUSH_CYCLES = 64;
  localparam int TIMEOUT_CYCLES = 8000;

  logic        clk = 1'b0;
  logic        rst;
  logic        start;
  logic [31:0] threshold;
  logic        z_valid;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic        busy;
  logic        done;
  logic        found;
  logic [9:0]  bin;
  logic [31:0] peak_power;
  logic        twiddle_ready;

  always #(PERIOD / 2) clk = !clk;

  search dut (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .start             (start),
    .threshold         (threshold),
    .z_valid           (z_valid),
    .z_i               (z_i),
    .z_q               (z_q),
    .busy              (busy),
    .done              (done),
    .found             (found),
    .bin               (bin),
    .peak_power        (peak_power),
    .twiddle_ready     (twiddle_ready),
    .mbist_reset       (rst),
    .mbist_owned       (5'd0),
    .mbist_clear       (1'b0),
    .mbist_enable      (1'b0),
    .mbist_write       (1'b0),
    .mbist_address     (8'd0),
    .mbist_data_even   (1'b0),
    .mbist_data_odd    (1'b0),
    .mbist_compare     (1'b0),
    .mbist_expect_even (1'b0),
    .mbist_expect_odd  (1'b0),
    .mbist_fail        ()
  );

  string       folder;
  logic [31:0] count_words [0:0];
  logic [31:0] samples [0:POINTS-1];
  logic [31:0] expected [0:POINTS-1];
  logic [31:0] meta [0:3];
  int          failures = 0;
  int          checks = 0;

  task automatic fail(input string message);
    failures++;
    $error("%s", message);
  endtask

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    logic [9:0] reversed;
    for (int i = 0; i < 10; i++) begin
      reversed[i] = value[9 - i];
    end
    return reversed;
  endfunction

  // final results sit in the ping buffer at location bitrev10(b)
  function automatic logic [31:0] stored_bin(input int b);
    logic [9:0]  location;
    logic [8:0]  word;
    logic        bank;
    logic [7:0]  address;
    logic [63:0] data;
    location = bitrev10(10'(b));
    word = location[9:1];
    bank = word[0] ^ word[8];
    address = word[8:1];
    data = bank ? dut.u_buffer1.u_macro.mem[address] : dut.u_buffer0.u_macro.mem[address];
    return location[0] ? data[63:32] : data[31:0];
  endfunction

  task automatic idle_inputs();
    start = 1'b0;
    z_valid = 1'b0;
    z_i = 16'($urandom);
    z_q = 16'($urandom);
  endtask

  // macro model check
  logic        model_ce;
  logic        model_we;
  logic [7:0]  model_addr;
  logic [63:0] model_wd;
  logic [63:0] model_rd;

  fakeram_256x64 u_model_check (
    .clk     (clk),
    .ce_in   (model_ce),
    .we_in   (model_we),
    .addr_in (model_addr),
    .wd_in   (model_wd),
    .rd_out  (model_rd)
  );

  task automatic check_model();
    @(negedge clk);
    model_ce = 1'b1;
    model_we = 1'b1;
    model_addr = 8'd17;
    model_wd = 64'h0f0f_0000_1234_5678;
    @(negedge clk);
    model_wd = 64'hf0f0_0000_8765_4321;
    @(negedge clk);
    if (model_rd !== 64'h0f0f_0000_1234_5678) begin
      fail($sformatf("model: write did not return the old word (%h)", model_rd));
    end
    model_we = 1'b0;
    @(negedge clk);
    if (model_rd !== 64'hf0f0_0000_8765_4321) begin
      fail($sformatf("model: read after write gave %h", model_rd));
    end
    model_ce = 1'b0;
    checks++;
  endtask

  // one search
  task automatic run_case(input int index, input bit early_start, input bit extra_start);
    int    sample;
    int    cycles;
    string name;

    name = $sformatf("%s/case%0d_z.hex", folder, index);
    $readmemh(name, samples);
    name = $sformatf("%s/case%0d_x.hex", folder, index);
    $readmemh(name, expected);
    name = $sformatf("%s/case%0d_meta.hex", folder, index);
    $readmemh(name, meta);
    threshold = meta[0];

    @(negedge clk);
    if (busy) begin
      fail($sformatf("case %0d: busy before the start", index));
    end
    if (!early_start && !twiddle_ready) begin
      fail($sformatf("case %0d: twiddles not ready", index));
    end
    start = 1'b1;

    // a start launches at once, and one during the twiddle load still transforms after it
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      fail($sformatf("case %0d: start not taken", index));
    end

    for (int i = 0; i < FLUSH_CYCLES; i++) begin
      z_valid = 1'($urandom);
      z_i = 16'($urandom);
      z_q = 16'($urandom);
      @(negedge clk);
    end

    sample = 0;
    while (sample < POINTS) begin
      z_valid = ($urandom_range(0, 7) != 0);
      if (z_valid) begin
        z_i = samples[sample][31:16];
        z_q = samples[sample][15:0];
        sample++;
      end else begin
        z_i = 16'($urandom);
        z_q = 16'($urandom);
      end
      @(negedge clk);
    end

    cycles = 0;
    while (!done && cycles < TIMEOUT_CYCLES) begin
      z_valid = 1'($urandom);
      z_i = 16'($urandom);
      z_q = 16'($urandom);
      start = extra_start && (cycles == 100);
      if (start && !busy) begin
        fail($sformatf("case %0d: not busy during the transform", index));
      end
      @(negedge clk);
      cycles++;
    end
    idle_inputs();

    if (!done) begin
      fail($sformatf("case %0d: no done within %0d cycles", index, TIMEOUT_CYCLES));
      return;
    end
    $display("case %0d: done %0d cycles after the last sample", index, cycles);

    checks++;
    if (found !== meta[1][0] || bin !== meta[2][9:0] || peak_power !== meta[3]) begin
      fail($sformatf("case %0d: found %0d bin %0d power %0d, expected found %0d bin %0d power %0d",
                     index, found, bin, peak_power, meta[1][0], meta[2][9:0], meta[3]));
    end

    for (int b = 0; b < POINTS; b++) begin
      logic [31:0] value;
      value = stored_bin(b);
      checks++;
      if (value !== expected[b]) begin
        fail($sformatf("case %0d: bin %0d holds %h, expected %h", index, b, value, expected[b]));
      end
    end

    @(negedge clk);
    if (done || busy) begin
      fail($sformatf("case %0d: done or busy after the result", index));
    end
  endtask

  initial begin
    int cases;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/search_vectors";
    end
    $readmemh({folder, "/count.hex"}, count_words);
    if ($isunknown(count_words[0]) || count_words[0] == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    cases = int'(count_words[0]);

    rst = 1'b1;
    threshold = '0;
    model_ce = 1'b0;
    model_we = 1'b0;
    model_addr = '0;
    model_wd = '0;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    check_model();

    // first start while the twiddles load
    if (twiddle_ready) begin
      fail("twiddles ready too early");
    end
    run_case(0, 1'b1, 1'b0);

    for (int index = 1; index < cases; index++) begin
      repeat (3) @(negedge clk);
      run_case(index, 1'b0, index == 2);
    end

    // a start during a search is ignored, so nothing runs now
    repeat (20) @(negedge clk);
    if (busy) begin
      fail("a start during a search was not ignored");
    end

    $display("search_tb: %0d cases, %0d checks, %0d failures", cases, checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
