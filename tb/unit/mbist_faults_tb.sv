`timescale 1ns/1ps

module mbist_faults_tb;

  import fault_sram_pkg::*;

  localparam real CORE_HALF = 0.36991;
  localparam realtime SKEW = 0.1;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] MBIST_CTRL = 12'h044;
  localparam logic [11:0] MBIST_STATUS = 12'h048;

  localparam logic [31:0] CTRL_SOFT_RST_BB = 32'h0000_0320;
  localparam logic [31:0] MBIST_FULL_RUN = 32'h8000_01FF;
  localparam logic [31:0] COEF_LOADING = 32'h8;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] REFUSED = 32'h4;

  // a full run ends at B + 5,122; polling starts a little earlier and gives up well after
  localparam int RUN_EDGES = 5122;
  localparam int POLL_FROM = 5100;
  localparam int POLL_UNTIL = 6000;

  localparam int SRAMS = 9;
  localparam int KINDS = 20;

  // dut ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  adc_sample0 = '0;
  logic [9:0]  adc_sample1 = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        axi_awvalid;
  logic [11:0] axi_awaddr;
  logic        axi_awready;
  logic        axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_bready;
  logic        axi_arvalid;
  logic [11:0] axi_araddr;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rready;
  logic        axi_aclk;
  logic        frm_clk;
  logic [31:0] frm_data0;
  logic [31:0] frm_data1;
  logic        frm_valid0;
  logic        frm_valid1;

  copper_dfe u_dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;

  longint core_edge = 0;
  always @(posedge clk_core) core_edge++;

  axi_lite_master u_master (
    .aclk(axi_aclk),
    .rst_n(rst_n),
    .core_edge(core_edge),
    .awvalid(axi_awvalid),
    .awaddr(axi_awaddr),
    .awready(axi_awready),
    .wvalid(axi_wvalid),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wready(axi_wready),
    .bvalid(axi_bvalid),
    .bresp(axi_bresp),
    .bready(axi_bready),
    .arvalid(axi_arvalid),
    .araddr(axi_araddr),
    .arready(axi_arready),
    .rvalid(axi_rvalid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rready(axi_rready)
  );

  // SRAMs in the numbering of the BIST registers
  localparam int DEPTH [SRAMS] = '{256, 256, 256, 256, 256, 32, 32, 64, 64};
  localparam int WIDTH [SRAMS] = '{32, 64, 64, 64, 64, 46, 46, 256, 256};
  localparam int ADDRESS_BITS [SRAMS] = '{8, 8, 8, 8, 8, 5, 5, 6, 6};
  localparam int WORD_OFFSET [SRAMS] = '{0, 2, 4, 6, 1, 0, 1, 6, 0};
  string sram_name [SRAMS] = '{"twiddle", "buffer0", "buffer1", "buffer2", "buffer3", "coeffs0", "coeffs1",
                               "history0", "history1"};

  typedef struct {
    int          sram;
    fault_kind_e kind;
    int          word;
    int          other;
    int          bit_index;
    bit          rising;
    logic        value;
    string       name;
  } fault_case_t;

  fault_case_t cases [$];

  int seed_base = 1;
  int first_case = 0;
  int last_case = SRAMS * KINDS;
  int expect_offset = 0;
  bit expect_clean = 0;

  int errors = 0;
  int passed = 0;
  int failed = 0;
  string misses [$];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // case list
  // positions step through word 0, the last word, their neighbours and the middle, and through
  // even and odd bits at both ends of the word, so each SRAM has its own set. The offsets put
  // the cell faults of both coefficient SRAMs into words 0 and 31, where a compare beyond the
  // last word would show.
  function automatic int word_choice(input int sram, input int index);
    int depth;
    int choices [8];
    depth = DEPTH[sram];
    choices = '{0, depth - 1, 1, depth - 2, depth / 2, depth / 2 - 1, depth / 4 + 1, 3 * depth / 4 - 2};
    return choices[(index + WORD_OFFSET[sram]) % 8];
  endfunction

  function automatic int bit_choice(input int sram, input int index);
    int width;
    int choices [8];
    width = WIDTH[sram];
    choices = '{0, width - 1, 1, width - 2, width / 2, width / 2 - 1, width / 4 + 1, 3 * width / 4};
    return choices[(3 * index + sram) % 8];
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  // a first fail record as element, background and address
  function automatic string record_text(input logic [31:0] record);
    if (record[6:4] == 3'd0) return "-";
    return $sformatf("M%0d %s %0d", record[6:4], record[7] ? "sd" : "cb", record[15:8]);
  endfunction

  function automatic string transition_name(input bit rising);
    return rising ? "up" : "down";
  endfunction

  function automatic fault_case_t make_case(input int sram, input int index);
    fault_case_t entry;
    bit above;
    entry.sram = sram;
    entry.kind = FAULT_NONE;
    entry.word = word_choice(sram, index);
    entry.other = entry.word;
    entry.bit_index = bit_choice(sram, index);
    entry.rising = 0;
    entry.value = 1'b0;

    if (index < 2) begin
      entry.kind = FAULT_STUCK_AT;
      entry.value = index[0];
      entry.name = $sformatf("stuck-at %0d", index);
    end else if (index < 4) begin
      entry.kind = FAULT_TRANSITION;
      entry.rising = index == 2;
      entry.name = $sformatf("transition %s fails", transition_name(entry.rising));
    end else if (index < 6) begin
      entry.kind = index == 4 ? FAULT_DECODE_ALIAS : FAULT_WRITE_ALIAS;
      entry.other = entry.word ^ (1 << ((index + sram) % ADDRESS_BITS[sram]));
      entry.name = index == 4 ? "address decodes to other word" : "address also writes other word";
    end else if (index < 18) begin
      // couplings: four inversion faults, then eight idempotent ones, victim above before below
      if (index < 10) begin
        entry.kind = FAULT_INVERSION_COUPLING;
        above = index < 8;
        entry.rising = index % 2 == 0;
        entry.name = $sformatf("CFin <%s;invert>", transition_name(entry.rising));
      end else begin
        entry.kind = FAULT_IDEMPOTENT_COUPLING;
        above = index < 14;
        entry.rising = (index - 10) % 4 < 2;
        entry.value = index[0];
        entry.name = $sformatf("CFid <%s;%0d>", transition_name(entry.rising), entry.value);
      end
      if (above && entry.word == DEPTH[sram] - 1) entry.word--;
      if (!above && entry.word == 0) entry.word++;
      entry.other = above ? entry.word + 1 : entry.word - 1;
      entry.name = {entry.name, above ? " victim a+1" : " victim a-1"};
    end else begin
      entry.kind = FAULT_READ_STUCK;
      entry.value = index[0];
      entry.name = $sformatf("rd_out bit stuck-at %0d", entry.value);
    end
    return entry;
  endfunction

  // model access, one branch per SRAM
  task automatic inject(input int sram, input fault_case_t entry, input int seed);
    case (sram)
      0: u_dut.u_search.u_twiddle.u_macro.u_array.inject(entry.kind, entry.word, entry.other, entry.bit_index,
                                                          entry.rising, entry.value, seed);
      1: u_dut.u_search.u_buffer0.u_macro.u_array.inject(entry.kind, entry.word, entry.other, entry.bit_index,
                                                          entry.rising, entry.value, seed);
      2: u_dut.u_search.u_buffer1.u_macro.u_array.inject(entry.kind, entry.word, entry.other, entry.bit_index,
                                                          entry.rising, entry.value, seed);
      3: u_dut.u_search.u_buffer2.u_macro.u_array.inject(entry.kind, entry.word, entry.other, entry.bit_index,
                                                          entry.rising, entry.value, seed);
      4: u_dut.u_search.u_buffer3.u_macro.u_array.inject(entry.kind, entry.word, entry.other, entry.bit_index,
                                                          entry.rising, entry.value, seed);
      5: u_dut.u_carrier0.u_coeffs.u_macro.u_array.inject(entry.kind, entry.word, entry.other, entry.bit_index,
                                                           entry.rising, entry.value, seed);
      6: u_dut.u_carrier1.u_coeffs.u_macro.u_array.inject(entry.kind, entry.word, entry.other, entry.bit_index,
                                                           entry.rising, entry.value, seed);
      7: u_dut.u_carrier0.u_history.u_macro.u_array.inject(entry.kind, entry.word, entry.other, entry.bit_index,
                                                            entry.rising, entry.value, seed);
      8: u_dut.u_carrier1.u_history.u_macro.u_array.inject(entry.kind, entry.word, entry.other, entry.bit_index,
                                                            entry.rising, entry.value, seed);
      default: fail($sformatf("no SRAM %0d", sram));
    endcase
  endtask

  task automatic observe(input int sram, output int reads, output int writes, output int differing,
                         output int first_read, output int first_address);
    case (sram)
      0: u_dut.u_search.u_twiddle.u_macro.u_array.counts(reads, writes, differing, first_read, first_address);
      1: u_dut.u_search.u_buffer0.u_macro.u_array.counts(reads, writes, differing, first_read, first_address);
      2: u_dut.u_search.u_buffer1.u_macro.u_array.counts(reads, writes, differing, first_read, first_address);
      3: u_dut.u_search.u_buffer2.u_macro.u_array.counts(reads, writes, differing, first_read, first_address);
      4: u_dut.u_search.u_buffer3.u_macro.u_array.counts(reads, writes, differing, first_read, first_address);
      5: u_dut.u_carrier0.u_coeffs.u_macro.u_array.counts(reads, writes, differing, first_read, first_address);
      6: u_dut.u_carrier1.u_coeffs.u_macro.u_array.counts(reads, writes, differing, first_read, first_address);
      7: u_dut.u_carrier0.u_history.u_macro.u_array.counts(reads, writes, differing, first_read, first_address);
      8: u_dut.u_carrier1.u_history.u_macro.u_array.counts(reads, writes, differing, first_read, first_address);
      default: fail($sformatf("no SRAM %0d", sram));
    endcase
  endtask

  // the pin reset; rst_n rises between two core edges, and the slave answers from e9
  task automatic pin_reset();
    @(posedge clk_core);
    #(SKEW);
    rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (10) @(posedge clk_core);
    @(posedge axi_aclk);
    #(SKEW);
    u_master.judge_ready = 1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    u_master.write(address, data, 4'hF, 0, 0, response, aborted);
    if (aborted || response !== 2'b00) fail($sformatf("write of %08h to %03h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit ok);
    logic [1:0] response;
    bit aborted;
    u_master.read(address, data, response, aborted);
    ok = !aborted && response === 2'b00;
    if (!ok) fail($sformatf("read of %03h answered %b", address, response));
  endtask

  // one full run with at most one fault, from the pin reset to the check of MBIST_STATUS
  task automatic run_case(input int number, input fault_case_t entry, input logic [8:0] expected_fail);
    logic [31:0] status;
    logic [31:0] expected;
    longint start_edge;
    longint done_edge;
    int reads;
    int writes;
    int differing;
    int first_read;
    int first_address;
    logic [31:0] first_record;
    string done_text;
    string word_text;
    string other_text;
    string bit_text;
    int errors_before;
    bit ok;

    errors_before = errors;
    pin_reset();

    // software sequence: baseband in reset, no set load pending
    write_register(CTRL, CTRL_SOFT_RST_BB);
    status = COEF_LOADING;
    ok = 1;
    for (int poll = 0; poll < 100 && ok && (status & COEF_LOADING) != 0; poll++) read_register(STATUS, status, ok);
    if ((status & COEF_LOADING) != 0) fail("STATUS.coef_loading still 1");

    // every SRAM starts from its own random contents, and one of them carries the fault
    for (int sram = 0; sram < SRAMS; sram++) begin
      fault_case_t clean;
      clean = entry;
      clean.kind = FAULT_NONE;
      inject(sram, sram == entry.sram ? entry : clean, seed_base + number * SRAMS + sram);
    end

    write_register(MBIST_CTRL, MBIST_FULL_RUN);
    start_edge = u_master.write_effect_edge;
    u_master.idle(int'(start_edge + POLL_FROM - u_master.edge_count));

    status = '0;
    done_edge = -1;
    ok = 1;
    while (ok && u_master.edge_count < start_edge + POLL_UNTIL) begin
      read_register(MBIST_STATUS, status, ok);
      if (ok && (status & (DONE | REFUSED))) begin
        done_edge = u_master.read_sample_edge;
        break;
      end
    end

    // every SRAM took the two March C- backgrounds over all its words, five reads and five
    // writes of each word per background
    for (int sram = 0; sram < SRAMS; sram++) begin
      observe(sram, reads, writes, differing, first_read, first_address);
      if (reads != 10 * DEPTH[sram] || writes != 10 * DEPTH[sram]) begin
        fail($sformatf("case %0d: %s took %0d reads and %0d writes, expected %0d of each", number, sram_name[sram],
                       reads, writes, 10 * DEPTH[sram]));
      end
    end

    // the first read that differs from the fault-free copy is the first failing compare, and
    // u_mbist_bb records it for SRAMs 0 to 6
    observe(entry.sram, reads, writes, differing, first_read, first_address);
    first_record = '0;
    if (differing > 0) begin
      first_record[15:8] = 8'(first_address);
      first_record[7] = first_read >= 5 * DEPTH[entry.sram];
      first_record[6:4] = 3'((first_read % (5 * DEPTH[entry.sram])) / DEPTH[entry.sram] + 1);
    end

    expected = {7'd0, expected_fail, 16'd0} | DONE;
    if (expected_fail != '0 && entry.sram < 7) expected[15:4] = first_record[15:4];
    if (done_edge < 0) fail($sformatf("case %0d: no done by B+%0d, MBIST_STATUS %08h", number, POLL_UNTIL, status));
    else if (status !== expected) fail($sformatf("case %0d: MBIST_STATUS %08h, expected %08h", number, status, expected));

    word_text = "-";
    other_text = "-";
    bit_text = "-";
    if (entry.kind != FAULT_NONE && entry.kind != FAULT_DECODE_ALIAS && entry.kind != FAULT_WRITE_ALIAS) begin
      bit_text = $sformatf("%0d", entry.bit_index);
    end
    if (entry.kind != FAULT_NONE && entry.kind != FAULT_READ_STUCK) word_text = $sformatf("%0d", entry.word);
    if (entry.kind > FAULT_TRANSITION && entry.kind != FAULT_READ_STUCK) other_text = $sformatf("%0d", entry.other);
    done_text = done_edge < 0 ? "-" : $sformatf("B+%0d", done_edge - start_edge);
    $display("%s  %s  %s  %s  %s  %s  %03h  %03h  %s  %s  %s  %s  %s", pad($sformatf("%0d", number), 4),
             pad(entry.kind == FAULT_NONE ? "all" : sram_name[entry.sram], 8), pad(entry.name, 34), pad(word_text, 5),
             pad(other_text, 5), pad(bit_text, 4), status[24:16], expected_fail, pad($sformatf("%0d", differing), 6),
             pad(record_text(first_record), 9), pad(record_text(status), 9), pad(done_text, 7),
             errors == errors_before ? "pass" : "FAIL");

    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
      misses.push_back($sformatf("case %0d %s %s word %s other %s bit %s, fail %03h, %0d differing reads", number,
                                 entry.kind == FAULT_NONE ? "all" : sram_name[entry.sram], entry.name, word_text,
                                 other_text, bit_text, status[24:16], differing));
    end
  endtask

  initial begin
    fault_case_t clean;
    fault_case_t entry;
    logic [8:0] expected_fail;
    realtime started;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed_base));
    void'($value$plusargs("first_case=%d", first_case));
    void'($value$plusargs("last_case=%d", last_case));
    void'($value$plusargs("expect_offset=%d", expect_offset));
    expect_clean = $test$plusargs("expect_clean");

    clean = '{sram: 0, kind: FAULT_NONE, word: 0, other: 0, bit_index: 0, rising: 0, value: 1'b0, name: "none"};
    cases.push_back(clean);
    for (int sram = 0; sram < SRAMS; sram++) begin
      for (int index = 0; index < KINDS; index++) cases.push_back(make_case(sram, index));
    end

    fork
      begin
        #(20000.0 * (last_case - first_case + 1));
        $display("mbist_faults_tb: watchdog expired");
        $display("mbist_faults_tb FAIL");
        $finish;
      end
    join_none

    $display("%s  %s  %s  %s  %s  %s  fail  exp  %s  %s  %s  %s  result", pad("case", 4), pad("sram", 8), pad("fault", 34),
             pad("word", 5), pad("other", 5), pad("bit", 4), pad("differ", 6), pad("first", 9), pad("record", 9), pad("done", 7));
    started = $realtime;
    for (int number = first_case; number <= last_case && number < cases.size(); number++) begin
      entry = cases[number];
      if (entry.kind == FAULT_NONE || expect_clean) expected_fail = '0;
      else expected_fail = 9'(1 << ((entry.sram + expect_offset) % SRAMS));
      run_case(number, entry, expected_fail);
    end

    errors += u_master.errors;
    $display("mbist_faults_tb: %0d of %0d cases passed, %0d AXI errors, %0d ns simulated", passed, passed + failed,
             u_master.errors, longint'($realtime - started));
    foreach (misses[index]) $display("mbist_faults_tb: missed %s", misses[index]);
    if (errors == 0 && failed == 0 && passed > 0) $display("mbist_faults_tb PASS");
    else $display("mbist_faults_tb FAIL");
    $finish;
  end

endmodule
