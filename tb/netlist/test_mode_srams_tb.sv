`timescale 1ns/1ps

module test_mode_srams_tb;

  localparam real CORE_HALF = 0.4069;
  localparam real SCAN_HALF = 5.0;
  localparam realtime SKEW = 0.1;
  localparam int CAPTURE_EDGES = 2;
  localparam int PATIENCE = 400;
  localparam int SEARCH_PATIENCE = 200;

  // edge count bins
  localparam int FUNC = 0;
  localparam int SHIFT = 1;
  localparam int CAPTURE = 2;
  localparam int EXIT = 3;
  localparam int AFTER = 4;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  adc_sample0 = '0;
  logic [9:0]  adc_sample1 = '0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  wire         axi_awready;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  logic        axi_bready = 1'b1;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        axi_rready = 1'b1;
  wire         axi_aclk;
  wire         frm_clk;
  wire  [31:0] frm_data0;
  wire  [31:0] frm_data1;
  wire         frm_valid0;
  wire         frm_valid1;

  copper_dfe dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .adc_sample0(adc_sample0),
    .adc_sample1(adc_sample1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(axi_rready),
    .axi_aclk(axi_aclk),
    .frm_clk(frm_clk),
    .frm_data0(frm_data0),
    .frm_data1(frm_data1),
    .frm_valid0(frm_valid0),
    .frm_valid1(frm_valid1)
  );

  `include "test_mode_load.svh"

  // the converter clock runs through test mode and every reset
  always #(CORE_HALF) clk_core = ~clk_core;

  // rising edges at the SRAM clock pins, an unknown edge included
  int phase = FUNC;
  int sram_edges [5][9];

  for (genvar sram = 0; sram < 9; sram++) begin : g_count
    always @(posedge sram_clock[sram]) sram_edges[phase][sram]++;
  end

  // rises of the forwarded clocks while test_mode falls, an unknown edge included
  bit watch_forwarded = 0;
  int forwarded_rises [2];

  always @(posedge axi_aclk) if (watch_forwarded) forwarded_rises[0]++;
  always @(posedge frm_clk) if (watch_forwarded) forwarded_rises[1]++;

  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("test_mode_srams: %0t: %s", $realtime, message);
  endtask

  task automatic check(input string group, input string value, input string limit, input bit ok);
    if (ok) passed++;
    else failed++;
    $display("CHECK test_mode_srams.%s %s %s %s", group, value, limit, ok ? "PASS" : "FAIL");
  endtask

  // axi master, with inputs driven just after the rising edge and readies sampled at the falling one
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit ok);
    bit address_done;
    bit data_done;
    bit answered;

    @(posedge axi_aclk);
    #(SKEW);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    for (int cycle = 0; cycle < PATIENCE && !(address_done && data_done); cycle++) begin
      @(negedge axi_aclk);
      address_done |= axi_awready === 1'b1;
      data_done |= axi_wready === 1'b1;
      @(posedge axi_aclk);
      #(SKEW);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    answered = 0;
    ok = 0;
    for (int cycle = 0; cycle < PATIENCE && address_done && data_done && !answered; cycle++) begin
      @(negedge axi_aclk);
      if (axi_bvalid === 1'b1) begin
        answered = 1;
        ok = axi_bresp === 2'b00;
      end
      @(posedge axi_aclk);
      #(SKEW);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!answered) fail($sformatf("write of %03h not answered", address));
    else if (!ok) fail($sformatf("write of %03h answered %b", address, axi_bresp));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    bit address_done;
    bit answered;

    @(posedge axi_aclk);
    #(SKEW);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    address_done = 0;
    for (int cycle = 0; cycle < PATIENCE && !address_done; cycle++) begin
      @(negedge axi_aclk);
      address_done = axi_arready === 1'b1;
      @(posedge axi_aclk);
      #(SKEW);
    end
    axi_arvalid = 1'b0;
    answered = 0;
    ok = 0;
    data = 'x;
    for (int cycle = 0; cycle < PATIENCE && address_done && !answered; cycle++) begin
      @(negedge axi_aclk);
      if (axi_rvalid === 1'b1) begin
        answered = 1;
        data = axi_rdata;
        ok = axi_rresp === 2'b00;
      end
      @(posedge axi_aclk);
      #(SKEW);
    end
    if (!answered) fail($sformatf("read of %03h not answered", address));
    else if (!ok) fail($sformatf("read of %03h answered %b", address, axi_rresp));
  endtask

  function automatic logic [11:0] word_address(input int carrier, input int word);
    return (carrier == 0 ? 12'h400 : 12'h500) + 12'(8 * word);
  endfunction

  // both halves of every word of both carriers, counting the words that differ
  logic [45:0] words [2 * WORDS];

  task automatic read_all(input string label, output int lost);
    logic [31:0] low;
    logic [31:0] high;
    bit low_ok;
    bit high_ok;

    lost = 0;
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int word = 0; word < WORDS; word++) begin
        axi_read(word_address(carrier, word), low, low_ok);
        axi_read(word_address(carrier, word) + 12'h4, high, high_ok);
        if (!low_ok || !high_ok || low !== words[carrier * WORDS + word][31:0]
            || high !== {18'd0, words[carrier * WORDS + word][45:32]}) begin
          lost++;
          if (lost <= 8) begin
            $display("test_mode_srams: %s: carrier %0d word %0d reads %h_%h, written %h_%h", label, carrier, word,
                     high[13:0], low, words[carrier * WORDS + word][45:32], words[carrier * WORDS + word][31:0]);
          end
        end
      end
    end
  endtask

  task automatic wait_slave(input string label);
    int cycles;

    cycles = 0;
    while (axi_awready !== 1'b1 && cycles < PATIENCE) begin
      @(negedge clk_core);
      cycles++;
    end
    if (axi_awready !== 1'b1) fail($sformatf("%s: axi_awready not high %0d core cycles after the reset", label, cycles));
    repeat (8) @(negedge clk_core);
  endtask

  task automatic scan_pulse();
    #(SCAN_HALF);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
  endtask

  // patterns for every chain, shifted on falling edges of scan_clk
  logic [15:0] fill [(PATTERNS + 1) * SHIFT_EDGES];

  task automatic shift(input int block, input bit [TARGETS-1:0] value, input bit [TARGETS-1:0] care,
                       input bit [TARGETS-1:0] polarity);
    logic [15:0] stream [SHIFT_EDGES];

    for (int edge_number = 0; edge_number < SHIFT_EDGES; edge_number++) begin
      stream[edge_number] = fill[block * SHIFT_EDGES + edge_number];
    end
    for (int target = 0; target < TARGETS; target++) begin
      if (care[target]) begin
        stream[TARGET_EDGE[target] - 1][TARGET_CHAIN[target]] = value[target] ^ polarity[target] ^ TARGET_PARITY[target];
      end
    end
    for (int edge_number = 0; edge_number < SHIFT_EDGES; edge_number++) begin
      scan_in = stream[edge_number];
      scan_pulse();
    end
  endtask

  initial begin
    string file;
    bit ok;
    bit [TARGETS-1:0] polarity;
    bit [TARGETS-1:0] want;
    logic [31:0] status;
    int lost;
    int inverted;
    int quiet;
    logic [4:0] busy;
    int count [5];
    string enabled;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("patterns=%s", file)) $fatal(1, "no +patterns");
    $readmemb(file, fill);
    if ($isunknown(fill[(PATTERNS + 1) * SHIFT_EDGES - 1])) $fatal(1, "%s is short", file);
    if (!$value$plusargs("words=%s", file)) $fatal(1, "no +words");
    $readmemh(file, words);
    if ($isunknown(words[2 * WORDS - 1])) $fatal(1, "%s is short", file);

    // pin reset in func
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    wait_slave("power-up");

    // every register that a pattern sets resets to 0, which shows how each flop stores it
    @(negedge axi_aclk);
    polarity = ~target_qn;
    inverted = $countones(polarity);
    check("reset_state", $sformatf("%0d_targets,%0d_stored_inverted", TARGETS, inverted), "known",
          !$isunknown(target_qn));
    if ($isunknown(target_qn)) begin
      for (int target = 0; target < TARGETS; target++) begin
        if ($isunknown(target_qn[target])) fail($sformatf("%s unknown after the reset", TARGET_NAMES[target]));
      end
    end

    // all three sets of both carriers and the free words
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int word = 0; word < WORDS; word++) begin
        axi_write(word_address(carrier, word), words[carrier * WORDS + word][31:0], ok);
        axi_write(word_address(carrier, word) + 12'h4, {18'd0, words[carrier * WORDS + word][45:32]}, ok);
      end
    end

    // one search once the twiddle table is loaded, so that every SRAM clock pin shows edges in func
    status = '0;
    for (int poll = 0; poll < SEARCH_PATIENCE && status[2] !== 1'b1; poll++) begin
      axi_read(12'h008, status, ok);
      repeat (8) @(posedge axi_aclk);
    end
    if (status[2] !== 1'b1) fail("twiddle_ready not set");
    axi_write(12'h004, 32'h0000_0302, ok);
    status = 32'h2;
    for (int poll = 0; poll < SEARCH_PATIENCE && status[1] !== 1'b0; poll++) begin
      repeat (32) @(posedge axi_aclk);
      axi_read(12'h008, status, ok);
    end
    if (status[1] !== 1'b0) fail("search did not end");

    read_all("before the test", lost);
    check("written", $sformatf("%0d_of_%0d_words", 2 * WORDS - lost, 2 * WORDS), "all", lost == 0);
    quiet = 0;
    for (int sram = 0; sram < 9; sram++) quiet += sram_edges[FUNC][sram] == 0;
    check("func_edges", $sformatf("%0d_of_9_clock_pins_with_edges", 9 - quiet), "all", quiet == 0);

    // entry with the block quiet, then test_mode with scan_clk low, then scan_en
    axi_read(12'h008, status, ok);
    @(negedge axi_aclk);
    busy = {axi_awvalid, axi_wvalid, axi_arvalid, axi_bvalid, axi_rvalid};
    check("entry_quiet", $sformatf("coef_loading_%b,%0d_channels_open", status[3], $countones(busy)), "0",
          ok && status[3] === 1'b0 && busy === 5'b0);
    @(negedge clk_core);
    phase = SHIFT;
    test_mode = 1'b1;
    #(SCAN_HALF);
    scan_en = 1'b1;
    #(SCAN_HALF);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      shift(pattern, TARGET_VALUE[pattern], TARGET_CARE[pattern], polarity);

      want = ~(TARGET_VALUE[pattern] ^ polarity) & TARGET_CARE[pattern];
      check($sformatf("load%0d", pattern), $sformatf("%0d_edges,%0d_targets", SHIFT_EDGES,
            $countones(TARGET_CARE[pattern])), "set", (target_qn & TARGET_CARE[pattern]) === want);
      for (int target = 0; target < TARGETS; target++) begin
        if (TARGET_CARE[pattern][target] && target_qn[target] !== want[target]) begin
          fail($sformatf("pattern %0d: %s QN %b, expected %b", pattern, TARGET_NAMES[target], target_qn[target],
                         want[target]));
        end
      end

      // capture, with a write of the pattern's word at the carrier's SRAM pins
      #(SCAN_HALF);
      phase = CAPTURE;
      scan_en = 1'b0;
      #(SCAN_HALF);
      if (PATTERN_CARRIER[pattern] == 0) begin
        ok = dut.\u_carrier0.u_coeffs.u_macro .ce_in === 1'b1 && dut.\u_carrier0.u_coeffs.u_macro .we_in === 1'b1
             && dut.\u_carrier0.u_coeffs.u_macro .addr_in === 5'(PATTERN_WORD[pattern])
             && dut.\u_carrier0.u_coeffs.u_macro .wd_in === PATTERN_DATA[pattern];
      end else begin
        ok = dut.\u_carrier1.u_coeffs.u_macro .ce_in === 1'b1 && dut.\u_carrier1.u_coeffs.u_macro .we_in === 1'b1
             && dut.\u_carrier1.u_coeffs.u_macro .addr_in === 5'(PATTERN_WORD[pattern])
             && dut.\u_carrier1.u_coeffs.u_macro .wd_in === PATTERN_DATA[pattern];
      end
      check($sformatf("setup%0d", pattern), $sformatf("carrier%0d_word%0d", PATTERN_CARRIER[pattern],
            PATTERN_WORD[pattern]), "write_at_the_pins", ok);
      repeat (CAPTURE_EDGES) scan_pulse();
      #(SCAN_HALF);
      phase = SHIFT;
      scan_en = 1'b1;
      #(SCAN_HALF);
    end

    // unload of the last response
    shift(PATTERNS, '0, '0, '0);
    #(SCAN_HALF);

    // exit in the specified order, with the fewest scan_clk edges allowed
    phase = EXIT;
    scan_en = 1'b0;
    #(SCAN_HALF);
    rst_n = 1'b0;
    repeat (2) scan_pulse();
    enabled = "";
    quiet = 0;
    for (int sram = 0; sram < 9; sram++) begin
      if (sram_enable[sram] !== 1'b0) enabled = {enabled, " ", SRAM_NAMES[sram]};
      quiet += sram_enable[sram] === 1'b0;
    end
    $display("test_mode_srams: SRAM enables not 0 after the exit's second scan_clk edge:%s",
             enabled == "" ? " none" : enabled);
    check("exit_enables", $sformatf("%0d_of_9_not_0", 9 - quiet), "0", quiet == 9);
    repeat (2) scan_pulse();

    // no forwarded clock rise from the last scan_clk edge to the first clk_core edge after test_mode
    // falls; test_mode falls inside a clk_core high phase, so the core mux passes a rising edge at once
    watch_forwarded = 1;
    @(posedge clk_core);
    #(CORE_HALF / 2);
    test_mode = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    watch_forwarded = 0;
    check("exit_forwarded_clocks", $sformatf("axi_aclk_%0d,frm_clk_%0d", forwarded_rises[0], forwarded_rises[1]),
          "0", forwarded_rises[0] == 0 && forwarded_rises[1] == 0);
    repeat (8) @(negedge clk_core);
    phase = AFTER;
    rst_n = 1'b1;
    wait_slave("exit");

    read_all("after the test", lost);

    for (int bin = 0; bin < 5; bin++) begin
      count[bin] = 0;
      for (int sram = 0; sram < 9; sram++) count[bin] += sram_edges[bin][sram];
    end
    for (int sram = 0; sram < 9; sram++) begin
      $display("test_mode_srams: %s rising edges: func %0d, shift %0d, capture %0d, exit %0d, after %0d",
               SRAM_NAMES[sram], sram_edges[FUNC][sram], sram_edges[SHIFT][sram], sram_edges[CAPTURE][sram],
               sram_edges[EXIT][sram], sram_edges[AFTER][sram]);
    end
    check("shift_edges", $sformatf("%0d", count[SHIFT]), "0", count[SHIFT] == 0);
    check("capture_edges", $sformatf("%0d", count[CAPTURE]), "0", count[CAPTURE] == 0);
    check("exit_edges", $sformatf("%0d", count[EXIT]), "0", count[EXIT] == 0);
    check("readback", $sformatf("%0d_words_lost_of_%0d", lost, 2 * WORDS), "0", lost == 0);
    check("bench_errors", $sformatf("%0d", errors), "0", errors == 0);

    $display("test_mode_srams: %0d of %0d checks passed", passed, passed + failed);
    if (failed == 0) begin
      $display("TEST MODE SRAMS PASS");
    end else begin
      $display("TEST MODE SRAMS FAIL");
      $error("SRAMs not held in test mode");
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $display("TEST MODE SRAMS FAIL watchdog");
    $error("watchdog expired");
    $finish;
  end

endmodule
