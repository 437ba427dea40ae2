`timescale 1ns/1ps

module copper_dfe_extra_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IF_WORD = 12'h00C;
  localparam logic [11:0] ADDR_IF_WORD_IN_USE = 12'h010;
  localparam logic [11:0] ADDR_SEARCH_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_LOOP_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_LOSS_THRESHOLD = 12'h024;
  localparam logic [11:0] ADDR_LOSS_COUNT = 12'h028;
  localparam logic [11:0] ADDR_PILOT_WORD = 12'h02C;
  localparam logic [11:0] ADDR_CARRIER0_WORD = 12'h030;
  localparam logic [11:0] ADDR_CARRIER1_WORD = 12'h034;
  localparam logic [11:0] ADDR_COEF_SEL = 12'h038;
  localparam logic [11:0] ADDR_COEF0 = 12'h400;
  localparam logic [11:0] ADDR_COEF1 = 12'h500;

  localparam logic [31:0] ID_VALUE = 32'hC0DFE001;
  localparam logic [31:0] CTRL_RESET = 32'h00000300;
  localparam logic [31:0] SOFT_RST_BB = 32'h020;
  localparam logic [31:0] COEF_LOADING = 32'h008;

  localparam int MAX_PAIRS = 8192;
  localparam int OUTPUTS = 60;
  localparam realtime WATCHDOG_NS = 60000.0;
  localparam realtime SCAN_HALF_NS = 5.0;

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

  // core clock
  real period_ns = 0.8138;
  longint core_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
    u_clocks.period_ns = period_ns;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) core_edge++;

  // scan clock
  // in func the scan clock may run freely, since test_mode alone selects the clocks. It runs at
  // its 100 MHz shift rate from a start off the core grid, so its edges drift over every phase of
  // clk_core.
  bit scan_running = 0;

  initial begin
    #(3.3);
    forever begin
      #(SCAN_HALF_NS);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // bus master and checkers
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

  framer_lane_checker #(.LANE(0)) u_lane0 (
    .core_edge(core_edge),
    .frm_clk(frm_clk),
    .valid(frm_valid0),
    .data(frm_data0)
  );

  framer_lane_checker #(.LANE(1)) u_lane1 (
    .core_edge(core_edge),
    .frm_clk(frm_clk),
    .valid(frm_valid1),
    .data(frm_data1)
  );

  forwarded_clock_checker u_clocks (
    .clk_core(clk_core),
    .axi_aclk(axi_aclk),
    .frm_clk(frm_clk)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, text);
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0t: watchdog expired", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // ADC stimulus
  // pair k is driven half a core period before the edge that samples it, and pair 0 meets the
  // datapath start
  logic [19:0] stimulus [MAX_PAIRS];
  int stimulus_pairs = 0;
  longint stream_base = 0;
  longint next_start = -1;
  bit stream_on = 0;

  always @(negedge clk_core) begin
    longint pair;
    if (core_edge + 1 == next_start) begin
      stream_base = next_start;
      stream_on = 1;
    end
    pair = core_edge + 1 - stream_base;
    if (stream_on && pair >= 0 && pair < stimulus_pairs) begin
      adc_sample0 = stimulus[pair][9:0];
      adc_sample1 = stimulus[pair][19:10];
    end else begin
      adc_sample0 = '0;
      adc_sample1 = '0;
    end
  end

  // case parameters
  string case_dir;
  string case_params [string];
  logic [47:0] coefficient_words [32];

  function automatic string trimmed(input string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) last--;
    return last < 0 ? "" : text.substr(0, last);
  endfunction

  task automatic load_case(input string name);
    int file;
    string line;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    case_dir = {case_dir, "/", name};
    file = $fopen({case_dir, "/params.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("no %s/params.txt", case_dir));
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#") continue;
      for (int i = 1; i < line.len(); i++) begin
        if (line[i] == "=") begin
          case_params[line.substr(0, i - 1)] = line.substr(i + 1, line.len() - 1);
          break;
        end
      end
    end
    $fclose(file);
    stimulus_pairs = int'(parameter_of("pairs"));
    if (stimulus_pairs > MAX_PAIRS) begin
      fail("case longer than the stimulus memory");
      stimulus_pairs = MAX_PAIRS;
    end
    $readmemh({case_dir, "/", text_of("adc_file")}, stimulus, 0, stimulus_pairs - 1);
    $readmemh({case_dir, "/coefficients_t", text_of("fir_taps"), ".hex"}, coefficient_words);
  endtask

  function automatic string text_of(input string key);
    if (!case_params.exists(key)) begin
      errors++;
      $display("ERROR %0t: case %s has no %s", $time, case_dir, key);
      return "0";
    end
    return case_params[key];
  endfunction

  function automatic longint parameter_of(input string key);
    string text;
    longint value;
    text = text_of(key);
    value = 0;
    if (text.len() > 2 && text.substr(0, 1) == "0x") void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
    else void'($sscanf(text, "%d", value));
    return value;
  endfunction

  function automatic string lane_file(input int carrier, input int set);
    return $sformatf("%s/carrier%0d_set%0d_t%s.hex", case_dir, carrier, set, text_of("fir_taps"));
  endfunction

  // bus access
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    u_master.write(address, data, 4'hF, 0, 0, response, aborted);
    if (aborted) fail($sformatf("write to %03h cut off", address));
    else if (response !== 2'b00) fail($sformatf("write to %03h answered %b", address, response));
  endtask

  task automatic write_ordered(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int order);
    logic [1:0] response;
    bit aborted;
    u_master.write(address, data, strobe, order, 1, response, aborted);
    if (aborted || response !== 2'b00) fail($sformatf("write to %03h: response %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string label);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    u_master.read(address, data, response, aborted);
    if (aborted || response !== 2'b00) begin
      fail($sformatf("%s: read of %03h answered %b", label, address, response));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", label, address, data, expected, mask));
    end
  endtask

  task automatic wait_load_done(input string label);
    logic [31:0] status;
    logic [1:0] response;
    bit aborted;
    int polls;
    polls = 0;
    do begin
      u_master.read(ADDR_STATUS, status, response, aborted);
      polls++;
    end while (status[3] !== 1'b0 && polls < 200 && !aborted);
    if (status[3] !== 1'b0) fail($sformatf("%s: coef_loading still %b after %0d polls", label, status[3], polls));
  endtask

  function automatic logic [11:0] coefficient_address(input int carrier, input int word, input bit high);
    return (carrier == 0 ? ADDR_COEF0 : ADDR_COEF1) + 12'(8 * word) + (high ? 12'h4 : 12'h0);
  endfunction

  // pin reset release
  // clk_bb and clk_out first rise at e5, the AXI readies rise after e7 and clk_out rises again at e9
  longint release_edge = -100;

  task automatic release_pin_reset();
    longint bb_before;
    longint out_before;
    repeat (8) @(negedge clk_core);
    u_clocks.enable = 1;
    bb_before = u_clocks.bb_rises;
    out_before = u_clocks.out_rises;
    rst_n = 1'b1;
    release_edge = core_edge;
    wait (core_edge == release_edge + 4);
    @(negedge clk_core);
    if (u_clocks.bb_rises != bb_before || u_clocks.out_rises != out_before) fail("divided clocks rose before e5");
    @(negedge clk_core);
    if (u_clocks.bb_rises != bb_before + 1 || u_clocks.out_rises != out_before + 1) begin
      fail($sformatf("axi_aclk and frm_clk rose %0d and %0d times by e5, expected once each",
                     u_clocks.bb_rises - bb_before, u_clocks.out_rises - out_before));
    end
    @(negedge clk_core);
    if ({axi_awready, axi_wready, axi_arready} !== 3'b000) fail("AXI readies high before e7");
    @(negedge clk_core);
    if ({axi_awready, axi_wready, axi_arready} !== 3'b111) begin
      fail($sformatf("AXI readies %b after e7", {axi_awready, axi_wready, axi_arready}));
    end
    u_master.judge_ready = 1;
    repeat (2) @(negedge clk_core);
    if (u_clocks.out_rises != out_before + 2) fail("frm_clk did not rise at e9");
    if ({frm_valid0, frm_valid1} !== 2'b00) fail($sformatf("frm_valid %b after the pin reset", {frm_valid1, frm_valid0}));
  endtask

  // traffic
  // the set is loaded, then a baseband soft reset restarts the datapath so that every output is
  // compared from output 0. The write that ends the reset has its edge B' one clk_bb edge after
  // its handshake, and pair 0 is the second core edge after B'.
  longint first_output_edge [2];

  task automatic run_traffic(input logic [31:0] coef_sel, input int set0, input int set1, input string label);
    int handshakes;
    longint deadline;

    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    write_register(ADDR_COEF_SEL, coef_sel);
    wait_load_done({label, ": set load"});
    u_master.idle(40);
    u_lane0.load(lane_file(0, set0), OUTPUTS, "", 0);
    u_lane1.load(lane_file(1, set1), OUTPUTS, "", 0);

    write_register(ADDR_CTRL, CTRL_RESET | SOFT_RST_BB);
    u_lane0.quiet(12.0 * period_ns);
    u_lane1.quiet(12.0 * period_ns);
    u_master.idle(16);

    // the release write starts after an even clk_bb edge, so that its handshake keeps one phase
    // of frm_clk from run to run
    while (u_master.edge_count % 2 != 0) u_master.idle(1);
    handshakes = u_master.write_handshakes;
    fork
      write_register(ADDR_CTRL, CTRL_RESET);
      begin
        wait (u_master.write_handshakes != handshakes);
        next_start = u_master.write_handshake_core_edge + 4;
        u_lane0.restart(u_lane0.EXACT);
        u_lane1.restart(u_lane1.EXACT);
      end
    join

    // registers stay readable while the lanes run
    deadline = next_start + 20 * OUTPUTS + 400;
    while ((u_lane0.index < OUTPUTS || u_lane1.index < OUTPUTS) && core_edge < deadline) begin
      expect_register(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, {label, ": ID during traffic"});
      expect_register(ADDR_COEF_SEL, coef_sel, 32'h00000033, {label, ": COEF_SEL during traffic"});
    end
    if (u_lane0.index < OUTPUTS || u_lane1.index < OUTPUTS) begin
      fail($sformatf("%s: only %0d and %0d of %0d outputs", label, u_lane0.index, u_lane1.index, OUTPUTS));
    end else begin
      first_output_edge[0] = u_lane0.first_time - next_start;
      first_output_edge[1] = u_lane1.first_time - next_start;
      $display("%s: %0d outputs a lane, first after %0d and %0d core cycles, last %0d and %0d cycles later", label,
               OUTPUTS, first_output_edge[0], first_output_edge[1], u_lane0.last_time - u_lane0.first_time,
               u_lane1.last_time - u_lane1.first_time);
      if (u_lane0.last_time - u_lane0.first_time != 20 * (OUTPUTS - 1)
          || u_lane1.last_time - u_lane1.first_time != 20 * (OUTPUTS - 1)) begin
        fail($sformatf("%s: outputs not 20 core cycles apart", label));
      end
    end
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
  endtask

  task automatic configure_words();
    write_register(ADDR_CARRIER0_WORD, 32'(parameter_of("carrier0_word")));
    write_register(ADDR_CARRIER1_WORD, 32'(parameter_of("carrier1_word")));
    write_register(ADDR_IF_WORD, 32'(parameter_of("if_word")));
  endtask

  // interleaved coefficient writes
  // carrier 0 holds the case's words where they are, carrier 1 holds them two sets on, so that
  // word w differs between the carriers, and words 30 and 31 take patterns of their own. Each
  // word is written in one of four orders of its halves over both carriers, half of which put the
  // other carrier's low half between a low half and its high half.
  logic [45:0] memory_words [2][32];

  // carrier of each write: two low halves, then two high halves
  localparam int WRITE_ORDERS [4][4] = '{'{0, 1, 0, 1}, '{1, 0, 1, 0}, '{0, 1, 1, 0}, '{1, 0, 0, 1}};

  task automatic test_coef_interleave();
    int carrier;
    logic [45:0] word;

    load_case("sustained");
    for (int w = 0; w < 32; w++) begin
      if (w < 30) begin
        memory_words[0][w] = coefficient_words[w][45:0];
        memory_words[1][w] = coefficient_words[(w + 20) % 30][45:0];
      end else begin
        memory_words[0][w] = 46'h2A55_3C3C_A5A5 ^ 46'(w);
        memory_words[1][w] = 46'h15AA_C3C3_5A5A ^ 46'(w);
      end
    end

    release_pin_reset();
    u_lane0.restart(u_lane0.ZERO);
    u_lane1.restart(u_lane1.ZERO);
    configure_words();

    for (int w = 0; w < 32; w++) begin
      for (int i = 0; i < 4; i++) begin
        carrier = WRITE_ORDERS[w % 4][i];
        word = memory_words[carrier][w];
        if (i < 2) write_ordered(coefficient_address(carrier, w, 0), word[31:0], 4'hF, (w + i) % 3);
        else write_ordered(coefficient_address(carrier, w, 1), 32'(word[45:32]), 4'hF, (w + i) % 3);
      end
    end

    // every half of both carriers reads back, in the same interleaving
    for (int w = 0; w < 32; w++) begin
      for (int high = 0; high < 2; high++) begin
        for (int reader = 0; reader < 2; reader++) begin
          expect_register(coefficient_address(reader, w, high[0]),
                          high ? 32'(memory_words[reader][w][45:32]) : memory_words[reader][w][31:0],
                          32'hFFFFFFFF, $sformatf("carrier %0d word %0d", reader, w));
        end
      end
    end

    // carrier 0 on its set 1 and carrier 1 on its set 0, which holds the case's set 2
    run_traffic(32'h00000001, 1, 2, "interleaved sets");
  endtask

  // free-running scan clock in func
  // the register sequence, the coefficient load and the traffic run with scan_clk toggling from
  // power-up, and the traffic is run again with scan_clk stopped, which must give the same
  // outputs at the same edges.
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } register_t;

  task automatic test_scan_clk_func();
    register_t registers [6];
    logic [3:0] strobes [4] = '{4'hF, 4'b0101, 4'b1010, 4'b0001};
    logic [31:0] data;
    longint with_scan [2];

    load_case("sustained");
    scan_running = 1;
    release_pin_reset();
    u_lane0.restart(u_lane0.ZERO);
    u_lane1.restart(u_lane1.ZERO);

    // reset values, then strobed writes in every channel order
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    expect_register(ADDR_CTRL, CTRL_RESET, 32'h00000373, "CTRL reset");
    expect_register(ADDR_STATUS, 32'h0, 32'h00000F0B, "STATUS reset");
    registers[0] = '{ADDR_SEARCH_THRESHOLD, 32'h00010000, 32'hFFFFFFFF};
    registers[1] = '{ADDR_LOOP_CONFIG, 32'h00060210, 32'h001F1F1F};
    registers[2] = '{ADDR_LOSS_THRESHOLD, 32'h00004000, 32'hFFFFFFFF};
    registers[3] = '{ADDR_LOSS_COUNT, 32'h00000008, 32'h000000FF};
    registers[4] = '{ADDR_PILOT_WORD, 32'h0, 32'h00FFFFFF};
    registers[5] = '{ADDR_IF_WORD, 32'h00400000, 32'h00FFFFFF};
    for (int i = 0; i < 6; i++) begin
      expect_register(registers[i].address, registers[i].value, registers[i].mask, "reset value");
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 6; i++) begin
        data = 32'h9E37_79B9 * (s + 1) + 32'h0101_0101 * i;
        write_ordered(registers[i].address, data, strobes[s], (i + s) % 3);
        for (int lane = 0; lane < 4; lane++) begin
          if (strobes[s][lane]) registers[i].value[8 * lane +: 8] = data[8 * lane +: 8];
        end
      end
      for (int i = 0; i < 6; i++) begin
        expect_register(registers[i].address, registers[i].value, registers[i].mask, $sformatf("strobe %b", strobes[s]));
      end
    end
    expect_register(ADDR_IF_WORD_IN_USE, registers[5].value, 32'h00FFFFFF, "word in use");

    // the case's words and sets, as the locked cases expect them
    configure_words();
    for (int w = 0; w < 32; w++) begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        write_register(coefficient_address(carrier, w, 0), coefficient_words[w][31:0]);
        write_register(coefficient_address(carrier, w, 1), 32'(coefficient_words[w][45:32]));
      end
    end
    for (int w = 0; w < 10; w++) begin
      expect_register(coefficient_address(1, w, 0), coefficient_words[w][31:0], 32'hFFFFFFFF, "coefficient low");
    end
    run_traffic(32'(parameter_of("coef_sel")), int'(parameter_of("carrier0_set")), int'(parameter_of("carrier1_set")),
                "scan_clk running");
    with_scan = first_output_edge;

    scan_running = 0;
    u_master.idle(8);
    run_traffic(32'(parameter_of("coef_sel")), int'(parameter_of("carrier0_set")), int'(parameter_of("carrier1_set")),
                "scan_clk stopped");
    if (with_scan[0] != first_output_edge[0] || with_scan[1] != first_output_edge[1]) begin
      fail($sformatf("first outputs %0d and %0d core cycles after pair 0 with scan_clk running, %0d and %0d without",
                     with_scan[0], with_scan[1], first_output_edge[0], first_output_edge[1]));
    end
  endtask

  // coefficient words through test mode
  // the sets of both carriers are written, test mode is entered with scan_en low and the block
  // runs on scan_clk, a write of each carrier is made at the AXI pins, and test mode is left in
  // order. The writes reach the coefficient SRAM pins, but their macro gates stay closed.
  localparam string SRAM_NAMES [9] = '{"u_search.u_twiddle", "u_search.u_buffer0", "u_search.u_buffer1",
                                       "u_search.u_buffer2", "u_search.u_buffer3", "u_carrier0.u_coeffs",
                                       "u_carrier1.u_coeffs", "u_carrier0.u_history", "u_carrier1.u_history"};
  localparam int CHANGED_WORD [2] = '{5, 22};

  // the probes reach inside dut, which sign-off does not allow its benches to do, so they are
  // built only where SRAM_PROBES is defined; without them the run checks the words alone
`ifdef SRAM_PROBES
  localparam bit SRAM_PROBED = 1;
  wire [8:0] sram_clock = {dut.u_carrier1.u_history.clk, dut.u_carrier0.u_history.clk, dut.u_carrier1.u_coeffs.clk,
                           dut.u_carrier0.u_coeffs.clk, dut.u_search.u_buffer3.clk, dut.u_search.u_buffer2.clk,
                           dut.u_search.u_buffer1.clk, dut.u_search.u_buffer0.clk, dut.u_search.u_twiddle.clk};
  wire [8:0] sram_enable = {dut.u_carrier1.u_history.u_macro.ce_in, dut.u_carrier0.u_history.u_macro.ce_in,
                            dut.u_carrier1.u_coeffs.u_macro.ce_in, dut.u_carrier0.u_coeffs.u_macro.ce_in,
                            dut.u_search.u_buffer3.u_macro.ce_in, dut.u_search.u_buffer2.u_macro.ce_in,
                            dut.u_search.u_buffer1.u_macro.ce_in, dut.u_search.u_buffer0.u_macro.ce_in,
                            dut.u_search.u_twiddle.u_macro.ce_in};
  wire [1:0] coefficient_write = {dut.u_carrier1.u_coeffs.u_macro.ce_in === 1'b1
                                  && dut.u_carrier1.u_coeffs.u_macro.we_in === 1'b1,
                                  dut.u_carrier0.u_coeffs.u_macro.ce_in === 1'b1
                                  && dut.u_carrier0.u_coeffs.u_macro.we_in === 1'b1};
`else
  localparam bit SRAM_PROBED = 0;
  wire [8:0] sram_clock = '0;
  wire [8:0] sram_enable = '0;
  wire [1:0] coefficient_write = '0;
`endif

  // sram clock edges with test_mode high, and from its fall until rst_n rises
  bit exit_window = 0;
  int test_mode_edges [9];
  int exit_edges [9];

  for (genvar sram = 0; sram < 9; sram++) begin : g_sram_edges
    always @(posedge sram_clock[sram]) begin
      if (test_mode !== 1'b0) test_mode_edges[sram]++;
      else if (exit_window) exit_edges[sram]++;
    end
  end

  // coefficient writes at the SRAM pins in test mode
  int test_mode_writes [2];

  always @(negedge axi_aclk) begin
    if (test_mode === 1'b1) begin
      if (coefficient_write[0]) test_mode_writes[0]++;
      if (coefficient_write[1]) test_mode_writes[1]++;
    end
  end

  // forwarded clock rises from the last scan_clk edge until rst_n rises
  bit watch_forwarded = 0;
  int forwarded_rises [2];

  always @(posedge axi_aclk) if (watch_forwarded) forwarded_rises[0]++;
  always @(posedge frm_clk) if (watch_forwarded) forwarded_rises[1]++;

  always @(posedge rst_n) begin
    exit_window = 0;
    watch_forwarded = 0;
  end

  task automatic count_lost(input string label, output int lost);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] low_response;
    logic [1:0] high_response;
    bit aborted;

    lost = 0;
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int w = 0; w < 32; w++) begin
        u_master.read(coefficient_address(carrier, w, 0), low, low_response, aborted);
        u_master.read(coefficient_address(carrier, w, 1), high, high_response, aborted);
        if (low_response !== 2'b00 || high_response !== 2'b00 || low !== memory_words[carrier][w][31:0]
            || high !== 32'(memory_words[carrier][w][45:32])) begin
          lost++;
          if (lost <= 8) begin
            $display("test_mode_coefficients: %s: carrier %0d word %0d reads %h_%h, written %h_%h", label, carrier, w,
                     high[13:0], low, memory_words[carrier][w][45:32], memory_words[carrier][w][31:0]);
          end
        end
      end
    end
    $display("test_mode_coefficients: %s: %0d of 64 words lost", label, lost);
  endtask

  task automatic test_test_mode_coefficients();
    logic [4:0] busy;
    logic [45:0] word;
    int lost;
    int total;

    release_pin_reset();
    for (int w = 0; w < 32; w++) begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        memory_words[carrier][w] = 46'(64'h9E37_79B9_7F4A_7C15 * longint'(32 * carrier + w + 1));
        write_register(coefficient_address(carrier, w, 0), memory_words[carrier][w][31:0]);
        write_register(coefficient_address(carrier, w, 1), 32'(memory_words[carrier][w][45:32]));
      end
    end
    count_lost("before test mode", lost);
    if (lost != 0) fail($sformatf("%0d words lost before test mode", lost));

    // entry with the block quiet, then test_mode with scan_clk low; scan_en stays low
    wait_load_done("entry");
    u_master.idle(2);
    @(negedge axi_aclk);
    busy = {axi_awvalid, axi_wvalid, axi_arvalid, axi_bvalid, axi_rvalid};
    if (busy !== 5'b0) fail($sformatf("AXI channels %b open at the entry", busy));
    @(negedge clk_core);
    if (scan_clk !== 1'b0) fail("scan_clk high at the entry");
    u_clocks.enable = 0;
    test_mode = 1'b1;
    scan_running = 1;

    // a write of each carrier, on scan_clk
    u_master.idle(4);
    for (int carrier = 0; carrier < 2; carrier++) begin
      word = ~memory_words[carrier][CHANGED_WORD[carrier]];
      write_register(coefficient_address(carrier, CHANGED_WORD[carrier], 0), word[31:0]);
      write_register(coefficient_address(carrier, CHANGED_WORD[carrier], 1), 32'(word[45:32]));
    end
    u_master.idle(4);
    for (int carrier = 0; carrier < 2; carrier++) begin
      if (SRAM_PROBED && test_mode_writes[carrier] == 0) begin
        fail($sformatf("no write at carrier %0d's coefficient SRAM pins in test mode", carrier));
      end
    end

    // exit: rst_n with exactly four scan_clk edges, scan_clk low, test_mode, then rst_n. The reset
    // is asserted while an SRAM enable is high, so that it has an access to clear.
    if (SRAM_PROBED) begin
      for (int cycle = 0; cycle < 64 && sram_enable === 9'b0; cycle++) @(negedge scan_clk);
      if (sram_enable === 9'b0) fail("no SRAM enable high in test mode before the exit");
    end
    rst_n = 1'b0;
    repeat (2) @(posedge scan_clk);
    @(negedge scan_clk);
    for (int sram = 0; sram < 9; sram++) begin
      if (sram_enable[sram] !== 1'b0) fail($sformatf("%s enable %b after the exit's second scan_clk edge",
                                                     SRAM_NAMES[sram], sram_enable[sram]));
    end
    repeat (2) @(posedge scan_clk);
    scan_running = 0;
    @(negedge scan_clk);
    watch_forwarded = 1;

    // test_mode falls inside a clk_core high phase, so the core mux passes a rising edge at once
    @(posedge clk_core);
    #(period_ns / 4.0);
    exit_window = 1;
    test_mode = 1'b0;
    release_pin_reset();
    if (forwarded_rises[0] != 0 || forwarded_rises[1] != 0) begin
      fail($sformatf("axi_aclk and frm_clk rose %0d and %0d times from the last scan_clk edge to the release",
                     forwarded_rises[0], forwarded_rises[1]));
    end

    // every word as written before test mode
    count_lost("after test mode", lost);
    if (lost != 0) fail($sformatf("%0d words lost through test mode", lost));
    if (!SRAM_PROBED) begin
      $display("test_mode_coefficients: SRAM pins not probed, since SRAM_PROBES is not defined");
      return;
    end
    total = 0;
    for (int sram = 0; sram < 9; sram++) begin
      $display("test_mode_coefficients: %s rising edges: test mode %0d, exit %0d", SRAM_NAMES[sram],
               test_mode_edges[sram], exit_edges[sram]);
      total += test_mode_edges[sram];
    end
    $display("test_mode_coefficients: writes at the coefficient SRAM pins in test mode: %0d and %0d",
             test_mode_writes[0], test_mode_writes[1]);
    if (total != 0) fail($sformatf("%0d rising edges at the SRAM clocks in test mode", total));
    total = 0;
    for (int sram = 0; sram < 9; sram++) total += exit_edges[sram];
    if (total != 0) fail($sformatf("%0d rising edges at the SRAM clocks between test_mode and rst_n", total));
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_master.errors + u_lane0.errors + u_lane1.errors + u_clocks.errors;
    $display("errors: sequence %0d, axi %0d, lane0 %0d, lane1 %0d, clocks %0d", errors, u_master.errors,
             u_lane0.errors, u_lane1.errors, u_clocks.errors);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  string test_name;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "coef_interleave";
    $display("test %s, core period %0.4f ns", test_name, period_ns);
    case (test_name)
      "coef_interleave": test_coef_interleave();
      "scan_clk_func": test_scan_clk_func();
      "test_mode_coefficients": test_test_mode_coefficients();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (40) @(negedge clk_core);
    finish_run();
  end

endmodule
