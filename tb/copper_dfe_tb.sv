`timescale 1ns/1ps

module copper_dfe_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IF_WORD = 12'h00C;
  localparam logic [11:0] ADDR_IF_WORD_IN_USE = 12'h010;
  localparam logic [11:0] ADDR_SEARCH_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_SEARCH_RESULT = 12'h018;
  localparam logic [11:0] ADDR_PEAK_POWER = 12'h01C;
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

  // control bits
  localparam logic [31:0] TRACK_ENABLE = 32'h001;
  localparam logic [31:0] SEARCH_START = 32'h002;
  localparam logic [31:0] SOFT_RST_CORE = 32'h010;
  localparam logic [31:0] SOFT_RST_BB = 32'h020;
  localparam logic [31:0] SOFT_RST_OUT = 32'h040;

  // status bits
  localparam logic [31:0] TRACKING = 32'h001;
  localparam logic [31:0] SEARCHING = 32'h002;
  localparam logic [31:0] TWIDDLE_READY = 32'h004;
  localparam logic [31:0] COEF_LOADING = 32'h008;
  localparam logic [31:0] START_IGNORED = 32'h100;
  localparam logic [31:0] LOSS_EVENT = 32'h200;
  localparam logic [31:0] SATURATION0 = 32'h400;
  localparam logic [31:0] SATURATION1 = 32'h800;

  localparam int MAX_PAIRS = 65536;
  localparam realtime WATCHDOG_NS = 200000.0;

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

  // core clock from the period that the run is given
  real period_ns = 0.8138;
  longint core_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
    u_clocks.period_ns = period_ns;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) core_edge++;

  // bus master on the forwarded baseband clock and the checkers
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

  // errors of the sequence itself
  int errors = 0;
  logic [31:0] ctrl_value = CTRL_RESET;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, text);
  endtask

  // ADC stimulus
  // pair k is driven half a core period ahead of the edge at which the capture register takes it,
  // so pair 0 of a case meets the datapath start
  logic [19:0] stimulus [MAX_PAIRS];
  int stimulus_pairs = 0;
  longint stream_base = 0;
  longint next_start = -1;
  bit stream_on = 0;
  bit stream_exhausted = 0;
  longint stream_offset = 0;

  function automatic logic [19:0] stimulus_pair(input longint run_pair);
    longint pair;
    pair = run_pair + stream_offset;
    if (!stream_on || run_pair < 0) return '0;
    if (pair >= stimulus_pairs) begin
      if (!stream_exhausted && stimulus_pairs > 0) $display("note %0t: stimulus ended at pair %0d", $time, pair);
      stream_exhausted = 1;
      return '0;
    end
    return stimulus[pair];
  endfunction

  always @(negedge clk_core) begin
    logic [19:0] pair_value;
    if (core_edge + 1 == next_start) begin
      stream_base = next_start;
      stream_on = 1;
      stream_exhausted = 0;
    end
    pair_value = stimulus_pair(core_edge + 1 - stream_base);
    adc_sample0 = pair_value[9:0];
    adc_sample1 = pair_value[19:10];
  end

  // pair index of the edge that comes next
  function automatic longint current_pair();
    return core_edge + 1 - stream_base;
  endfunction

  // pin reset checks
  // every handshake output is gated by its domain's synchronizer, which asserts without a clock
  wire [6:0] handshakes = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, frm_valid0, frm_valid1};
  longint release_edge = -100;

  realtime reset_fall_time = -1;

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    #0.001;
    if (handshakes !== '0) fail($sformatf("handshake outputs %b as rst_n falls", handshakes));
  end

  always @(negedge clk_core) begin
    if (!rst_n && $realtime != reset_fall_time && handshakes !== '0) begin
      fail($sformatf("handshake outputs %b during the pin reset", handshakes));
    end
  end

  // after rst_n rises the synchronizers still hold the bus handshakes low up to e7 and the lane
  // valids up to e9, while the divided clocks are still stopped
  always @(negedge clk_core) begin
    if (rst_n && core_edge < release_edge + 7 && handshakes[6:2] !== '0) begin
      fail($sformatf("AXI handshakes %b at e%0d, before sync_bb releases", handshakes[6:2], core_edge - release_edge));
    end
    if (rst_n && core_edge < release_edge + 9 && handshakes[1:0] !== '0) begin
      fail($sformatf("frm_valid %b at e%0d, before sync_out releases", handshakes[1:0], core_edge - release_edge));
    end
  end

  // release sequence, with e1 the first rising core edge after rst_n rises: clk_bb and clk_out
  // first rise at e5, sync_bb releases at e7 and clk_out rises again at e9
  task automatic check_release();
    longint bb_before;
    longint out_before;
    longint release_at;
    release_at = release_edge;
    bb_before = u_clocks.bb_rises;
    out_before = u_clocks.out_rises;
    wait (core_edge == release_at + 4);
    @(negedge clk_core);
    if (u_clocks.bb_rises != bb_before || u_clocks.out_rises != out_before) begin
      fail("divided clocks rose before e5 after the release");
    end
    @(negedge clk_core);
    if (u_clocks.bb_rises != bb_before + 1 || u_clocks.out_rises != out_before + 1) begin
      fail($sformatf("axi_aclk and frm_clk rose %0d and %0d times by e5, expected once each",
                     u_clocks.bb_rises - bb_before, u_clocks.out_rises - out_before));
    end
    @(negedge clk_core);
    if (rst_n && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
      fail("AXI readies high before sync_bb releases at e7");
    end
    @(negedge clk_core);
    if (rst_n && {axi_awready, axi_wready, axi_arready} !== 3'b111) begin
      fail($sformatf("AXI readies %b after sync_bb released at e7", {axi_awready, axi_wready, axi_arready}));
    end
    if (rst_n) u_master.judge_ready = 1;
    repeat (2) @(negedge clk_core);
    if (rst_n && u_clocks.out_rises != out_before + 2) fail("frm_clk did not rise at e9");
  endtask

  // rst_n falls a fraction of a core period after an edge of the given phase in the clk_out cycle
  // (any edge for a negative phase) and rises between two core edges
  task automatic pin_reset(input int phase, input real fraction, input int hold);
    longint bb_seen;
    longint out_seen;
    if (phase >= 0) while (((core_edge - release_edge) % 4) != phase) @(posedge clk_core);
    else @(posedge clk_core);
    #(fraction * period_ns);
    rst_n = 1'b0;
    stream_on = 0;
    next_start = -1;
    u_lane0.quiet(0);
    u_lane1.quiet(0);
    repeat (4) @(negedge clk_core);
    bb_seen = u_clocks.bb_rises;
    out_seen = u_clocks.out_rises;
    repeat (hold > 6 ? hold - 4 : 2) @(negedge clk_core);
    if (axi_aclk !== 1'b0 || frm_clk !== 1'b0 || u_clocks.bb_rises != bb_seen || u_clocks.out_rises != out_seen) begin
      fail("divided clocks not stopped low during the pin reset");
    end
    rst_n = 1'b1;
    release_edge = core_edge;
    next_start = release_edge + 9;
    fork
      check_release();
    join_none
  endtask

  // bus access wrappers
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    u_master.write(address, data, 4'hF, 0, 0, response, aborted);
    if (aborted) fail($sformatf("write to %03h cut off", address));
    else if (response !== 2'b00) fail($sformatf("write to %03h answered %b", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    u_master.read(address, data, response, aborted);
    if (aborted) fail($sformatf("read of %03h cut off", address));
    else if (response !== 2'b00) fail($sformatf("read of %03h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string label);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", label, address, data, expected, mask));
    end
  endtask

  task automatic write_coefficient(input int carrier, input int index, input logic [45:0] value);
    logic [11:0] base;
    base = (carrier == 0 ? ADDR_COEF0 : ADDR_COEF1) + 12'(8 * index);
    write_register(base, value[31:0]);
    write_register(base + 12'h4, {18'd0, value[45:32]});
  endtask

  task automatic wait_status_clear(input logic [31:0] bits, input int limit, input string label);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while ((status & bits) != 0 && polls < limit);
    if ((status & bits) != 0) fail($sformatf("%s: STATUS %08h still set after %0d polls", label, status, polls));
  endtask

  task automatic wait_status_set(input logic [31:0] bits, input int limit, input string label);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while ((status & bits) != bits && polls < limit);
    if ((status & bits) != bits) fail($sformatf("%s: STATUS %08h not set after %0d polls", label, status, polls));
  endtask

  // the write that clears the bits takes effect at edge B, pair 0 is taken two core edges later,
  // and a read is handshaken in the first cycle after B; the lanes change mode one edge before B
  task automatic soft_reset(input logic [31:0] bits, input int hold_cycles, input bit restart_stream, input int lane_mode);
    int handshakes;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    longint effect_edge;

    write_register(ADDR_CTRL, ctrl_value | bits);
    u_lane0.quiet(12.0 * period_ns);
    u_lane1.quiet(12.0 * period_ns);
    u_master.idle(hold_cycles);

    handshakes = u_master.write_handshakes;
    fork
      write_register(ADDR_CTRL, ctrl_value);
      begin
        wait (u_master.write_handshakes != handshakes);
        effect_edge = u_master.write_handshake_edge + 1;
        if (restart_stream) next_start = u_master.write_handshake_core_edge + 4;
        set_lanes(lane_mode);
        u_master.idle(1);
        u_master.read(ADDR_ID, data, response, aborted);
        if (u_master.read_address_edge != effect_edge + 1) begin
          fail($sformatf("read after the soft reset handshaken at edge %0d, expected %0d",
                         u_master.read_address_edge, effect_edge + 1));
        end
        if (aborted || response !== 2'b00 || data !== ID_VALUE) begin
          fail($sformatf("read of ID in the first cycle after the soft reset gave %08h, response %b", data, response));
        end
      end
    join
  endtask

  task automatic set_lanes(input int lane_mode);
    if (lane_mode == u_lane0.RESUME) begin
      u_lane0.resume();
      u_lane1.resume();
    end else begin
      u_lane0.restart(lane_mode);
      u_lane1.restart(lane_mode);
    end
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0t: watchdog expired", $time);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    int total;
    total = errors + u_master.errors + u_lane0.errors + u_lane1.errors + u_clocks.errors;
    $display("errors: sequence %0d, axi %0d, lane0 %0d, lane1 %0d, clocks %0d", errors, u_master.errors,
             u_lane0.errors, u_lane1.errors, u_clocks.errors);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // first access after the pin reset, offered from e5 and handshaken at e9
  task automatic first_access_after_pin_reset(input logic [11:0] write_address, input logic [31:0] write_data,
                                              input logic [11:0] read_address, input logic [31:0] read_expected);
    longint e5_edge;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit read_aborted;
    bit write_aborted;
    wait (core_edge == release_edge + 5);
    #(u_master.SKEW);
    e5_edge = u_master.edge_count;
    fork
      u_master.write(write_address, write_data, 4'hF, 0, 0, write_response, write_aborted);
      u_master.read(read_address, data, read_response, read_aborted);
    join
    if (write_aborted || read_aborted) begin
      fail("first access after the pin reset cut off");
    end else begin
      if (u_master.write_handshake_edge != e5_edge + 2 || u_master.read_address_edge != e5_edge + 2) begin
        fail($sformatf("first access handshaken at clk_bb edges %0d and %0d after e5, expected 2",
                       u_master.write_handshake_edge - e5_edge, u_master.read_address_edge - e5_edge));
      end
      if (write_response !== 2'b00 || read_response !== 2'b00 || data !== read_expected) begin
        fail($sformatf("first access after the pin reset: write %b, read %b data %08h, expected %08h",
                       write_response, read_response, data, read_expected));
      end
    end
  endtask

  // register model for the bus test
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } register_t;

  register_t registers [12];

  task automatic reset_register_model(input logic [31:0] loop_config);
    registers[0] = '{ADDR_CTRL, CTRL_RESET, 32'h00000371};
    registers[1] = '{ADDR_IF_WORD, 32'h00400000, 32'h00FFFFFF};
    registers[2] = '{ADDR_SEARCH_THRESHOLD, 32'h00010000, 32'hFFFFFFFF};
    registers[3] = '{ADDR_LOOP_CONFIG, loop_config, 32'h001F1F1F};
    registers[4] = '{ADDR_LOSS_THRESHOLD, 32'h00004000, 32'hFFFFFFFF};
    registers[5] = '{ADDR_LOSS_COUNT, 32'h00000008, 32'h000000FF};
    registers[6] = '{ADDR_PILOT_WORD, 32'h0, 32'h00FFFFFF};
    registers[7] = '{ADDR_CARRIER0_WORD, 32'h0, 32'h00FFFFFF};
    registers[8] = '{ADDR_CARRIER1_WORD, 32'h0, 32'h00FFFFFF};
    registers[9] = '{ADDR_COEF_SEL, 32'h0, 32'h00000033};
    registers[10] = '{ADDR_ID, ID_VALUE, 32'hFFFFFFFF};
    registers[11] = '{ADDR_SEARCH_RESULT, 32'h0, 32'hFFFF03FF};
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8 * lane +: 8] = strobe[lane] ? data[8 * lane +: 8] : old_value[8 * lane +: 8];
    end
    return result;
  endfunction

  task automatic check_register_model(input string label);
    for (int i = 0; i < 12; i++) begin
      expect_register(registers[i].address, registers[i].value, registers[i].mask, label);
    end
  endtask

  task automatic strobed_write(input int index, input logic [31:0] data, input logic [3:0] strobe, input int order);
    logic [1:0] response;
    bit aborted;
    u_master.write(registers[index].address, data, strobe, order, 2, response, aborted);
    if (aborted || response !== 2'b00) fail($sformatf("strobed write to %03h: response %b", registers[index].address, response));
    registers[index].value = merge(registers[index].value, data, strobe);
  endtask

  // search reference for the bus test
  // IF_WORD keeps its reset value of a quarter of the ADC rate from the datapath start, so every
  // mixer cosine and sine is 0 or +/-2047 and the bench can form z exactly from its own stimulus
  localparam int REFERENCE_PAIRS = 8192;
  localparam int REFERENCE_Z = REFERENCE_PAIRS / 2;
  int h1_taps [19] = '{21, 0, -302, 0, 1419, 0, -4792, 0, 20032, 32768, 20032, 0, -4792, 0, 1419, 0, -302, 0, 21};
  int h2_taps [23] = '{-12, 0, 154, 0, -660, 0, 2003, 0, -5379, 0, 20282, 32768, 20282, 0, -5379, 0, 2003, 0, -660, 0,
                       154, 0, -12};
  int reference_zi [REFERENCE_Z];
  int reference_zq [REFERENCE_Z];

  function automatic int nearest(input real value);
    return value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  task automatic make_search_stimulus();
    stimulus_pairs = REFERENCE_PAIRS;
    for (int k = 0; k < REFERENCE_PAIRS; k++) begin
      stimulus[k] = {10'($urandom_range(800) - 400), 10'($urandom_range(800) - 400)};
    end
    make_search_reference();
  endtask

  // z of the stimulus from the datapath start, with IF_WORD at its reset value
  task automatic make_search_reference();
    int mixed_i [2 * REFERENCE_PAIRS];
    int mixed_q [2 * REFERENCE_PAIRS];
    int y_i [REFERENCE_PAIRS];
    int y_q [REFERENCE_PAIRS];
    int x;
    int cosine;
    int sine;
    longint sum_i;
    longint sum_q;

    // sample n has the phase n * 0x400000, a quarter turn per sample
    for (int n = 0; n < 2 * REFERENCE_PAIRS; n++) begin
      x = $signed(stimulus[n / 2][10 * (n % 2) +: 10]);
      cosine = (n % 4 == 0) ? 2047 : (n % 4 == 2) ? -2047 : 0;
      sine = (n % 4 == 1) ? 2047 : (n % 4 == 3) ? -2047 : 0;
      mixed_i[n] = (x * cosine) >>> 6;
      mixed_q[n] = (-(x * sine)) >>> 6;
    end
    for (int k = 0; k < REFERENCE_PAIRS; k++) begin
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < 19; j++) begin
        if (2 * k + 1 - j >= 0) begin
          sum_i += longint'(h1_taps[j]) * mixed_i[2 * k + 1 - j];
          sum_q += longint'(h1_taps[j]) * mixed_q[2 * k + 1 - j];
        end
      end
      y_i[k] = int'(sum_i >>> 16);
      y_q[k] = int'(sum_q >>> 16);
    end
    for (int m = 0; m < REFERENCE_Z; m++) begin
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < 23; j++) begin
        if (2 * m + 1 - j >= 0) begin
          sum_i += longint'(h2_taps[j]) * y_i[2 * m + 1 - j];
          sum_q += longint'(h2_taps[j]) * y_q[2 * m + 1 - j];
        end
      end
      reference_zi[m] = int'(sum_i >>> 16);
      reference_zq[m] = int'(sum_q >>> 16);
    end
  endtask

  // transform of z[first..first+1023] and its peak, as the search specifies them
  task automatic reference_peak(input int first, input int twiddle_re [1024], input int twiddle_im [1024],
                                output int peak_bin, output logic [31:0] peak_power);
    int re [1024];
    int im [1024];
    int half;
    int a_re;
    int a_im;
    int d_re;
    int d_im;
    int position;
    logic [31:0] power;
    longint best;

    for (int i = 0; i < 1024; i++) begin
      re[i] = reference_zi[first + i];
      im[i] = reference_zq[first + i];
    end
    for (int s = 0; s < 10; s++) begin
      half = 512 >> s;
      for (int g = 0; g < 1024; g += 2 * half) begin
        for (int i = 0; i < half; i++) begin
          a_re = re[g + i];
          a_im = im[g + i];
          re[g + i] = (a_re + re[g + i + half]) >>> 1;
          im[g + i] = (a_im + im[g + i + half]) >>> 1;
          d_re = (a_re - re[g + i + half]) >>> 1;
          d_im = (a_im - im[g + i + half]) >>> 1;
          re[g + i + half] = int'((longint'(twiddle_re[i << s]) * d_re - longint'(twiddle_im[i << s]) * d_im) >>> 15);
          im[g + i + half] = int'((longint'(twiddle_re[i << s]) * d_im + longint'(twiddle_im[i << s]) * d_re) >>> 15);
        end
      end
    end
    best = -1;
    peak_bin = 0;
    peak_power = '0;
    for (int b = 0; b < 1024; b++) begin
      if (b > 416 && b < 608) continue;
      position = 0;
      for (int bit_index = 0; bit_index < 10; bit_index++) position |= ((b >> bit_index) & 1) << (9 - bit_index);
      power = 32'(longint'(re[position]) * re[position] + longint'(im[position]) * im[position]);
      if (longint'(power) > best) begin
        best = longint'(power);
        peak_bin = b < 512 ? b : b - 1024;
        peak_power = power;
      end
    end
  endtask

  // A software search of the noise: the capture starts about 64 z samples after the start, at an
  // offset that the pipeline latency moves by a few samples, so every nearby window is tried and
  // the result must be exactly that of one of them.
  task automatic search_against_reference(inout int misses);
    int twiddle_re [1024];
    int twiddle_im [1024];
    int start_z;
    int bin;
    int windows_matched;
    int matched_first;
    logic [31:0] power;
    logic [31:0] result;
    logic [31:0] peak;

    for (int k = 0; k < 256; k++) begin
      twiddle_re[k] = nearest(32767.0 * $cos(6.283185307179586 * k / 1024.0));
      twiddle_im[k] = nearest(-32767.0 * $sin(6.283185307179586 * k / 1024.0));
    end
    for (int k = 256; k < 1024; k++) begin
      twiddle_re[k] = twiddle_im[k - 256];
      twiddle_im[k] = -twiddle_re[k - 256];
    end

    write_register(ADDR_CTRL, CTRL_RESET | SEARCH_START);
    start_z = int'((u_master.write_handshake_core_edge + 2 - stream_base) / 2);
    wait_status_clear(SEARCHING, 3000, "search of the noise");
    read_register(ADDR_SEARCH_RESULT, result);
    read_register(ADDR_PEAK_POWER, peak);
    if (peak < 32'h00010000) misses++;
    if (result[31:16] != misses) fail($sformatf("search of the noise counted %0d misses, expected %0d", result[31:16], misses));

    windows_matched = 0;
    matched_first = -1;
    for (int first = start_z + 48; first < start_z + 112; first++) begin
      if (first + 1024 > REFERENCE_Z) break;
      reference_peak(first, twiddle_re, twiddle_im, bin, power);
      if (power == peak && 10'(bin) == result[9:0]) begin
        if (matched_first < 0) matched_first = first - start_z;
        windows_matched++;
      end
    end
    $display("search of the noise: bin %0d, peak power %08h, capture from z %0d after the start", $signed(result[9:0]),
             peak, matched_first);
    if (windows_matched == 0) begin
      fail($sformatf("search of the noise gave bin %0d and peak power %08h, which no capture window near the start gives",
                     $signed(result[9:0]), peak));
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] loop_config;
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] write_response;
    bit aborted;
    bit write_aborted;
    logic [11:0] unmapped [8] = '{12'h03C, 12'h040, 12'h3FC, 12'h600, 12'h7F8, 12'hFFC, 12'h006, 12'h402};
    logic [3:0] strobes [5] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101};
    logic [31:0] old_word;
    int misses;

    // reset values
    make_search_stimulus();
    u_lane0.restart(u_lane0.ZERO);
    u_lane1.restart(u_lane1.ZERO);
    first_access_after_pin_reset(ADDR_SEARCH_THRESHOLD, 32'h00010000, ADDR_CTRL, CTRL_RESET);
    read_register(ADDR_LOOP_CONFIG, loop_config);
    if (loop_config[4:0] != 5'd16) fail($sformatf("LOOP_CONFIG window resets to %0d, expected 16", loop_config[4:0]));
    $display("LOOP_CONFIG resets to %08h", loop_config);
    reset_register_model(loop_config);
    check_register_model("reset value");
    expect_register(ADDR_IF_WORD_IN_USE, 32'h00400000, 32'h00FFFFFF, "word in use after reset");
    expect_register(ADDR_PEAK_POWER, 32'h0, 32'hFFFFFFFF, "PEAK_POWER after reset");
    expect_register(ADDR_STATUS, 32'h0, 32'h00000F0B, "STATUS after reset");
    wait_status_set(TWIDDLE_READY, 400, "twiddle load");
    misses = 0;
    search_against_reference(misses);
    read_register(ADDR_SEARCH_RESULT, registers[11].value);

    // end the noise and let the carriers drain it, because the full write to COEF_SEL below loads
    // whatever the coefficient memories held since power-up, and the lanes must then stay zero
    stimulus_pairs = int'(current_pair());
    u_master.idle(150);

    // full writes, then every byte lane alone, in all three channel orders
    for (int i = 1; i < 10; i++) begin
      strobed_write(i, 32'hA5C3_5A3C ^ (32'h01010101 * i), 4'hF, i % 3);
    end
    check_register_model("full write");
    for (int s = 0; s < 5; s++) begin
      for (int i = 1; i < 10; i++) begin
        strobed_write(i, 32'h3C5A_C3A5 + (32'h11111111 * s) + i, strobes[s], (i + s) % 3);
      end
    end
    check_register_model("strobed write");
    expect_register(ADDR_IF_WORD_IN_USE, registers[1].value, 32'h00FFFFFF, "word in use follows IF_WORD");

    // an address held while its data is late must not take the data of the write before it
    strobed_write(8, 32'h00001F00, 4'hF, 0);
    u_master.write(ADDR_LOOP_CONFIG, 32'h00000005, 4'b0001, 1, 4, response, aborted);
    registers[3].value = merge(registers[3].value, 32'h00000005, 4'b0001);
    check_register_model("address held before its data");

    // a read of one carrier's word leaves the other carrier's memory free for a write
    fork
      write_register(ADDR_COEF0 + 12'h0F4, 32'h00000321);
      u_master.read(ADDR_COEF1 + 12'h0F0, data, response, aborted);
    join

    // read-only registers ignore writes
    write_register(ADDR_ID, 32'h12345678);
    write_register(ADDR_IF_WORD_IN_USE, 32'h00123456);
    write_register(ADDR_PEAK_POWER, 32'hFFFFFFFF);
    check_register_model("after writes to read-only registers");

    // unmapped addresses
    for (int i = 0; i < 8; i++) begin
      u_master.read(unmapped[i], data, response, aborted);
      if (aborted || response !== 2'b10 || data !== 32'h0) begin
        fail($sformatf("read of unmapped %03h gave %08h, response %b", unmapped[i], data, response));
      end
      u_master.write(unmapped[i], 32'hFFFFFFFF, 4'hF, i % 3, 1, response, aborted);
      if (aborted || response !== 2'b10) fail($sformatf("write to unmapped %03h answered %b", unmapped[i], response));
    end
    check_register_model("after writes to unmapped addresses");

    // a held response: the slave keeps bvalid and rvalid until they are taken
    u_master.bready = 1'b0;
    u_master.rready = 1'b0;
    fork
      strobed_write(6, 32'h00ABCDEF, 4'hF, 0);
      u_master.read(ADDR_ID, data, response, aborted);
      begin
        u_master.idle(7);
        u_master.bready = 1'b1;
        u_master.idle(3);
        u_master.rready = 1'b1;
      end
    join
    if (aborted || data !== ID_VALUE) fail($sformatf("held read of ID gave %08h", data));
    check_register_model("after held responses");
    write_coefficient(0, 3, 46'h0ABC_DEAD_BEEF);
    u_master.rready = 1'b0;
    fork
      u_master.read(ADDR_COEF0 + 12'h018, data, response, aborted);
      begin
        u_master.idle(5);
        u_master.rready = 1'b1;
      end
    join
    if (aborted || data !== 32'hDEADBEEF) fail($sformatf("held read of a coefficient word gave %08h", data));
    fork
      write_register(ADDR_COEF0 + 12'h01C, 32'h00000123);
      begin
        u_master.idle(1);
        u_master.read(ADDR_COEF0 + 12'h01C, data, response, aborted);
      end
    join
    if (aborted || data[13:0] !== 14'h0123) fail($sformatf("coefficient read behind a write gave %08h", data));

    // read and write on one register
    old_word = registers[7].value;
    fork
      strobed_write(7, 32'h00C0FFEE, 4'hF, 0);
      u_master.read(ADDR_CARRIER0_WORD, data, response, aborted);
    join
    if (u_master.read_sample_edge != u_master.write_effect_edge) begin
      fail($sformatf("colliding read sampled at edge %0d, write took effect at %0d", u_master.read_sample_edge,
                     u_master.write_effect_edge));
    end
    if (data[23:0] !== old_word[23:0]) begin
      fail($sformatf("read at the write's edge returned %08h, expected the old value %08h", data, old_word));
    end
    fork
      strobed_write(7, 32'h00BADCAF, 4'hF, 0);
      begin
        u_master.idle(1);
        u_master.read(ADDR_CARRIER0_WORD, data, response, aborted);
      end
    join
    if (u_master.read_sample_edge != u_master.write_effect_edge + 1) begin
      fail("read after the write not sampled one edge after it");
    end
    if (data[23:0] !== 24'hBADCAF) fail($sformatf("read after the write's edge returned %08h", data));

    // search_start reads 0, and a start during the search is flagged and cleared by writing 1
    strobed_write(0, CTRL_RESET | SEARCH_START, 4'hF, 0);
    registers[0].value = CTRL_RESET;
    expect_register(ADDR_CTRL, CTRL_RESET, 32'h00000373, "search_start reads 0");
    expect_register(ADDR_STATUS, SEARCHING, SEARCHING, "search running");
    write_register(ADDR_CTRL, CTRL_RESET | SEARCH_START);
    expect_register(ADDR_STATUS, START_IGNORED | SEARCHING, START_IGNORED | SEARCHING, "start during a search");
    write_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, START_IGNORED, START_IGNORED, "W1C written 0");
    write_register(ADDR_STATUS, START_IGNORED);
    expect_register(ADDR_STATUS, 32'h0, START_IGNORED, "W1C written 1");

    // coefficient words and the strobed staging register
    write_coefficient(0, 5, 46'h2A5A_1234_5678);
    write_coefficient(1, 31, 46'h15A5_8765_4321);
    expect_register(ADDR_COEF0 + 12'h028, 32'h12345678, 32'hFFFFFFFF, "coefficient word low");
    expect_register(ADDR_COEF0 + 12'h02C, 32'h00002A5A, 32'h00003FFF, "coefficient word high");
    expect_register(ADDR_COEF1 + 12'h0F8, 32'h87654321, 32'hFFFFFFFF, "coefficient word low");
    expect_register(ADDR_COEF1 + 12'h0FC, 32'h000015A5, 32'h00003FFF, "coefficient word high");
    write_register(ADDR_COEF0 + 12'h030, 32'h11223344);
    u_master.write(ADDR_COEF0 + 12'h030, 32'hAABBCCDD, 4'b0101, 0, 0, response, aborted);
    write_register(ADDR_COEF0 + 12'h034, 32'h00000777);
    expect_register(ADDR_COEF0 + 12'h030, 32'h11BB33DD, 32'hFFFFFFFF, "strobed staging register");
    expect_register(ADDR_COEF0 + 12'h034, 32'h00000777, 32'h00003FFF, "coefficient word high");

    // coefficient accesses during a set load are taken on the handshakes and answered after the
    // load, which the master judges from the COEF_SEL write's edge; a second COEF_SEL write takes
    // effect at once and queues a second load
    write_register(ADDR_COEF_SEL, 32'h00000021);
    registers[9].value = 32'h21;
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    fork
      begin
        u_master.write(ADDR_COEF0 + 12'h050, 32'h0F0F0F0F, 4'hF, 0, 0, write_response, write_aborted);
        if (write_aborted || write_response !== 2'b00) fail("coefficient write during the load failed");
        u_master.write(ADDR_COEF0 + 12'h054, 32'h00001234, 4'hF, 0, 0, write_response, write_aborted);
        if (write_aborted || write_response !== 2'b00) fail("coefficient write during the load failed");
      end
      begin
        read_register(ADDR_STATUS, status);
        if (!(status & COEF_LOADING)) fail("STATUS.coef_loading not set after the COEF_SEL write");
        u_master.read(ADDR_COEF1 + 12'h0F8, data, response, aborted);
        if (aborted || data !== 32'h87654321) fail($sformatf("coefficient read during the load gave %08h", data));
      end
    join
    write_register(ADDR_COEF_SEL, 32'h00000012);
    registers[9].value = 32'h12;
    expect_register(ADDR_COEF_SEL, 32'h00000012, 32'h00000033, "COEF_SEL written during a load");
    expect_register(ADDR_STATUS, COEF_LOADING, COEF_LOADING, "second load queued");
    wait_status_clear(COEF_LOADING, 100, "set load");
    expect_register(ADDR_COEF0 + 12'h050, 32'h0F0F0F0F, 32'hFFFFFFFF, "coefficient written during the load");
    expect_register(ADDR_COEF0 + 12'h054, 32'h00001234, 32'h00003FFF, "coefficient written during the load");
    check_register_model("end of the bus test");
    search_odd_bin();
    search_cut_at_end();
  endtask

  // case files
  string case_dir;
  string case_params [string];
  logic [47:0] coefficient_words [32];
  logic [23:0] true_words [MAX_PAIRS];

  function automatic string trimmed(input string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) last--;
    return last < 0 ? "" : text.substr(0, last);
  endfunction

  task automatic load_case(input string name);
    int file;
    int split;
    string line;
    case_dir = {"tests/cases/", name};
    case_params.delete();
    file = $fopen({case_dir, "/params.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("no %s/params.txt", case_dir));
      return;
    end
    while ($fgets(line, file) > 0) begin
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#") continue;
      split = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "=") begin
          split = i;
          break;
        end
      end
      if (split > 0) case_params[line.substr(0, split - 1)] = line.substr(split + 1, line.len() - 1);
    end
    $fclose(file);
    stimulus_pairs = int'(parameter_of("pairs"));
    if (stimulus_pairs > MAX_PAIRS) fail("case longer than the stimulus memory");
    $readmemh({case_dir, "/", text_of("adc_file")}, stimulus, 0, stimulus_pairs - 1);
    if (case_params.exists("fir_taps")) begin
      $readmemh({case_dir, "/coefficients_t", text_of("fir_taps"), ".hex"}, coefficient_words);
    end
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

  function automatic string lane_file(input string prefix, input int lane);
    return {case_dir, "/", text_of($sformatf("%sexpected_lane%0d", prefix, lane))};
  endfunction

  function automatic int lane_outputs();
    return int'(parameter_of({"outputs_t", text_of("fir_taps")}));
  endfunction

  // the old sequence is zeros, the output of the coefficients that the pin reset leaves
  task automatic expect_after_pin_reset(input string prefix);
    u_lane0.load("", lane_outputs(), lane_file(prefix, 0), lane_outputs());
    u_lane1.load("", lane_outputs(), lane_file(prefix, 1), lane_outputs());
    u_lane0.restart(u_lane0.EITHER);
    u_lane1.restart(u_lane1.EITHER);
    u_lane0.switch_deadline = 0;
    u_lane1.switch_deadline = 0;
  endtask

  task automatic write_coefficient_sets();
    for (int w = 0; w < 32; w++) begin
      write_coefficient(0, w, coefficient_words[w][45:0]);
      write_coefficient(1, w, coefficient_words[w][45:0]);
    end
  endtask

  // the new set must reach the framer a few outputs after the load ends
  task automatic load_set(input logic [31:0] coef_sel);
    write_register(ADDR_COEF_SEL, coef_sel);
    wait_status_clear(COEF_LOADING, 200, "set load");
    u_lane0.expect_switch_by($realtime + 120.0 * period_ns);
    u_lane1.expect_switch_by($realtime + 120.0 * period_ns);
  endtask

  // the carrier words go first, so that they are in place before z[0] reaches the carrier NCOs
  task automatic configure_traffic(input bit coefficients, input logic [31:0] coef_sel);
    write_register(ADDR_CARRIER0_WORD, 32'(parameter_of("carrier0_word")));
    write_register(ADDR_CARRIER1_WORD, 32'(parameter_of("carrier1_word")));
    write_register(ADDR_IF_WORD, 32'(parameter_of("if_word")));
    if (coefficients) write_coefficient_sets();
    load_set(coef_sel);
  endtask

  // traffic from the pin reset, with zero words until the first set load takes effect
  task automatic start_after_pin_reset(input bit coefficients);
    expect_after_pin_reset("");
    first_access_after_pin_reset(ADDR_CARRIER0_WORD, 32'(parameter_of("carrier0_word")), ADDR_CTRL, CTRL_RESET);
    configure_traffic(coefficients, 32'(parameter_of("coef_sel")));
  endtask

  // traffic from a baseband soft reset after the set is loaded, so that every output is compared
  task automatic start_configured(input string prefix);
    u_lane0.restart(u_lane0.ZERO);
    u_lane1.restart(u_lane1.ZERO);
    first_access_after_pin_reset(ADDR_CARRIER0_WORD, 32'(parameter_of("carrier0_word")), ADDR_CTRL, CTRL_RESET);
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    configure_traffic(1, 32'(parameter_of({prefix, "coef_sel"})));
    u_master.idle(40);
    u_lane0.load(lane_file(prefix, 0), lane_outputs(), "", 0);
    u_lane1.load(lane_file(prefix, 1), lane_outputs(), "", 0);
    soft_reset(SOFT_RST_BB, 16, 1, u_lane0.EXACT);
  endtask

  task automatic wait_pair(input longint pair);
    while (current_pair() < pair) @(negedge clk_core);
  endtask

  task automatic wait_outputs(input int count, input longint last_pair);
    while ((u_lane0.index < count || u_lane1.index < count) && current_pair() < last_pair) @(negedge clk_core);
    if (u_lane0.index < count || u_lane1.index < count) begin
      fail($sformatf("only %0d and %0d of %0d outputs by pair %0d", u_lane0.index, u_lane1.index, count, last_pair));
    end
  endtask

  function automatic real mean_interval(input int lane);
    if (lane == 0) return real'(u_lane0.last_time - u_lane0.first_time) / (u_lane0.outputs - 1);
    return real'(u_lane1.last_time - u_lane1.first_time) / (u_lane1.outputs - 1);
  endfunction

  task automatic test_workload();
    real interval;
    load_case("sustained");
    start_configured("");
    wait_outputs(lane_outputs(), stimulus_pairs + 1000);
    if (u_lane0.outputs < 2 || u_lane1.outputs < 2) begin
      fail("too few outputs for the output interval");
    end else begin
      interval = mean_interval(0) > mean_interval(1) ? mean_interval(0) : mean_interval(1);
      $display("lane 0: %0d outputs, mean interval %0.3f, longest gap %0d core cycles", u_lane0.outputs,
               mean_interval(0), u_lane0.longest_gap);
      $display("lane 1: %0d outputs, mean interval %0.3f, longest gap %0d core cycles", u_lane1.outputs,
               mean_interval(1), u_lane1.longest_gap);
      $display("FIGURE output_interval_cycles %0.3f", interval);
      if (interval > 20.0) fail($sformatf("mean output interval %0.3f core cycles, more than 20", interval));
    end
  endtask

  task automatic test_coef_change();
    load_case("coefficient_change");
    start_configured("before_");
    u_lane0.load(lane_file("before_", 0), lane_outputs(), lane_file("after_", 0), lane_outputs());
    u_lane1.load(lane_file("before_", 1), lane_outputs(), lane_file("after_", 1), lane_outputs());
    u_lane0.mode = u_lane0.EITHER;
    u_lane1.mode = u_lane1.EITHER;
    u_lane0.switch_deadline = 0;
    u_lane1.switch_deadline = 0;
    wait_pair(parameter_of("coef_sel_write_pair"));

    // the load has priority over coefficient writes, so words changed while it runs do not reach
    // the new set; the last word of each new set is overwritten with taps of 31
    write_register(ADDR_COEF_SEL, 32'(parameter_of("after_coef_sel")));
    fork
      begin
        write_coefficient(0, 10 * int'(parameter_of("after_carrier0_set")) + 9, 46'h1F7DF7DF7DF);
        write_coefficient(1, 10 * int'(parameter_of("after_carrier1_set")) + 9, 46'h1F7DF7DF7DF);
      end
      expect_register(ADDR_STATUS, COEF_LOADING, COEF_LOADING, "load running while the coefficients are written");
    join
    wait_status_clear(COEF_LOADING, 200, "set load");
    u_lane0.expect_switch_by($realtime + 120.0 * period_ns);
    u_lane1.expect_switch_by($realtime + 120.0 * period_ns);
    wait_outputs(lane_outputs(), stimulus_pairs + 1000);
    if (!u_lane0.switched || !u_lane1.switched) fail("a lane never switched to the new set");
    $display("new set from output %0d on lane 0 and %0d on lane 1", u_lane0.first_new_index, u_lane1.first_new_index);
    queued_loads_alike();
  endtask

  task automatic test_soft(input logic [31:0] bits);
    load_case("reset");
    start_after_pin_reset(1);
    wait_pair(parameter_of("reset_pair"));
    $display("set in use from output %0d on lane 0 and %0d on lane 1", u_lane0.first_new_index, u_lane1.first_new_index);
    if (!u_lane0.switched || !u_lane1.switched) fail("set not in use before the soft reset");
    if (bits == SOFT_RST_OUT) begin
      u_lane0.mode = u_lane0.EXACT;
      u_lane1.mode = u_lane1.EXACT;
      u_lane0.load(lane_file("", 0), lane_outputs(), "", 0);
      u_lane1.load(lane_file("", 1), lane_outputs(), "", 0);
      soft_reset(bits, 24, 0, u_lane0.RESUME);
      wait_outputs(lane_outputs(), stimulus_pairs + 1000);
      $display("lanes resumed at outputs %0d and %0d", u_lane0.resumed_index, u_lane1.resumed_index);
    end else begin
      u_lane0.load(lane_file("", 0), lane_outputs(), "", 0);
      u_lane1.load(lane_file("", 1), lane_outputs(), "", 0);
      soft_reset(bits, 24, 1, u_lane0.EXACT);
      wait_outputs(lane_outputs(), stimulus_pairs + 1000);
    end
  endtask

  task automatic test_pin_reset();
    logic [1:0] response;
    bit aborted;
    real fractions [2] = '{0.2, 0.7};

    load_case("reset");
    u_lane0.restart(u_lane0.ZERO);
    u_lane1.restart(u_lane1.ZERO);
    first_access_after_pin_reset(ADDR_CARRIER0_WORD, 32'(parameter_of("carrier0_word")), ADDR_CTRL, CTRL_RESET);
    write_coefficient_sets();

    // short resets at each phase of clk_out, early and late in the core cycle
    for (int phase = 0; phase < 4; phase++) begin
      for (int f = 0; f < 2; f++) begin
        pin_reset(phase, fractions[f], 6 + phase + 2 * f);
        first_access_after_pin_reset(ADDR_PILOT_WORD, 32'h00000011 * (phase + 1), ADDR_CARRIER0_WORD, 32'h0);
        expect_register(ADDR_PILOT_WORD, 32'h00000011 * (phase + 1), 32'h00FFFFFF, "write in the first cycle");
      end
    end

    // traffic, then the pin in traffic with a write half done and a framer word on the lanes
    pin_reset(1, 0.45, 8);
    start_after_pin_reset(0);
    wait_pair(parameter_of("reset_pair"));
    if (!u_lane0.switched || !u_lane1.switched) fail("set not in use before the pin reset");
    fork
      begin
        u_master.write(ADDR_PILOT_WORD, 32'h00654321, 4'hF, 2, 24, response, aborted);
        if (!aborted) fail("write in flight was not cut off by the pin reset");
      end
      begin
        u_master.idle(2);
        if (u_master.write_busy !== 1'b1) fail("write not in flight");
        while (frm_valid0 !== 1'b1 || frm_valid1 !== 1'b1) @(negedge clk_core);
        pin_reset(-1, 0.35, 9);
      end
    join
    start_after_pin_reset(0);
    expect_register(ADDR_PILOT_WORD, 32'h0, 32'h00FFFFFF, "write cut off by the pin reset");
    wait_outputs(200, stimulus_pairs);
  endtask

  // a disabled lane keeps valid low and then picks up the FIR results where they stand
  task automatic toggle_lane(input int lane, input int hold_cycles);
    int handshakes;
    logic [31:0] disabled;
    disabled = lane == 0 ? CTRL_RESET & ~32'h100 : CTRL_RESET & ~32'h200;
    write_register(ADDR_CTRL, disabled);
    if (lane == 0) u_lane0.quiet(12.0 * period_ns);
    else u_lane1.quiet(12.0 * period_ns);
    u_master.idle(hold_cycles);
    handshakes = u_master.write_handshakes;
    fork
      write_register(ADDR_CTRL, CTRL_RESET);
      begin
        wait (u_master.write_handshakes != handshakes);
        if (lane == 0) u_lane0.resume();
        else u_lane1.resume();
      end
    join
  endtask

  task automatic test_lanes();
    load_case("reset");
    start_after_pin_reset(1);
    wait_pair(parameter_of("reset_pair"));
    if (!u_lane0.switched || !u_lane1.switched) fail("set not in use before the lanes are disabled");
    u_lane0.load(lane_file("", 0), lane_outputs(), "", 0);
    u_lane1.load(lane_file("", 1), lane_outputs(), "", 0);
    u_lane0.mode = u_lane0.EXACT;
    u_lane1.mode = u_lane1.EXACT;
    toggle_lane(0, 40);
    wait_pair(parameter_of("reset_pair") + 1500);
    toggle_lane(1, 60);
    wait_outputs(lane_outputs(), stimulus_pairs + 1000);
    $display("lanes resumed at outputs %0d and %0d", u_lane0.resumed_index, u_lane1.resumed_index);
  endtask

  // closed loop registers of a case
  task automatic configure_loop();
    write_register(ADDR_IF_WORD, 32'(parameter_of("if_word")));
    write_register(ADDR_SEARCH_THRESHOLD, 32'(parameter_of("search_threshold")));
    write_register(ADDR_LOSS_THRESHOLD, 32'(parameter_of("loss_threshold")));
    write_register(ADDR_LOSS_COUNT, 32'(parameter_of("loss_count")));
    write_register(ADDR_LOOP_CONFIG, 32'(parameter_of("loop_config")));
    write_register(ADDR_PILOT_WORD, 32'(parameter_of("pilot_word")));
    write_register(ADDR_CARRIER1_WORD, 32'(parameter_of("carrier1_word")));
    wait_status_set(TWIDDLE_READY, 400, "twiddle load");
  endtask

  // one poll of the loop state, with the pair (of the case) at which each read was sampled
  logic [31:0] poll_status;
  logic [31:0] poll_word;
  longint poll_status_pair;
  longint poll_word_pair;

  task automatic poll_loop();
    read_register(ADDR_STATUS, poll_status);
    poll_status_pair = u_master.read_sample_core_edge - stream_base + stream_offset;
    read_register(ADDR_IF_WORD_IN_USE, poll_word);
    poll_word_pair = u_master.read_sample_core_edge - stream_base + stream_offset;
  endtask

  function automatic longint word_error(input logic [31:0] word, input longint pair);
    longint difference;
    if (pair < 0 || pair >= stimulus_pairs) return 1 << 30;
    difference = longint'(word[23:0]) - longint'(true_words[pair]);
    return difference < 0 ? -difference : difference;
  endfunction

  function automatic bit dark_at(input longint pair);
    return (pair >= parameter_of("dark_first_pair") && pair < parameter_of("light_return_pair"))
        || (pair >= parameter_of("gap_first_pair") && pair < parameter_of("gap_end_pair"));
  endfunction

  task automatic test_drift();
    longint tolerance;
    longint light_return;
    longint relock_pair;
    longint first_lock_pair;
    bit locked;
    bit loss_seen;
    bit searching_before;
    bit searching_twice;
    bit held_searches;
    bit gap_checked;
    bit start_done;
    bit enable_done;
    logic [31:0] data;
    longint misses_before;
    real reacquire_us;
    logic [31:0] previous_word;
    longint previous_word_pair;
    logic [31:0] peak;

    load_case("drift");
    $readmemh({case_dir, "/", text_of("true_word_file")}, true_words, 0, stimulus_pairs - 1);
    tolerance = parameter_of("lock_tolerance");
    light_return = parameter_of("light_return_pair");
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    first_access_after_pin_reset(ADDR_CARRIER0_WORD, 32'(parameter_of("carrier0_word")), ADDR_CTRL, CTRL_RESET);
    configure_loop();
    read_register(ADDR_SEARCH_RESULT, data);
    misses_before = data[31:16];

    locked = 0;
    loss_seen = 0;
    relock_pair = -1;
    first_lock_pair = -1;
    searching_before = 0;
    searching_twice = 0;
    held_searches = 0;
    gap_checked = 0;
    start_done = 0;
    enable_done = 0;
    while (current_pair() < stimulus_pairs) begin
      if (!enable_done && current_pair() >= parameter_of("track_enable_pair")) begin
        write_register(ADDR_CTRL, 32'(parameter_of("track_enable_ctrl")));
        enable_done = 1;
      end

      // a start while the repeated search runs is ignored and flagged
      if (!start_done && current_pair() >= parameter_of("search_start_pair")) begin
        start_done = 1;
        if (!(poll_status & SEARCHING)) fail("the software start did not fall in a search");
        write_register(ADDR_STATUS, START_IGNORED);
        write_register(ADDR_CTRL, 32'(parameter_of("search_start_ctrl")));
        expect_register(ADDR_STATUS, START_IGNORED, START_IGNORED, "software start during the search");
        expect_register(ADDR_CTRL, 32'(parameter_of("track_enable_ctrl")), 32'h00000373, "search_start reads 0");
      end

      poll_loop();
      if (poll_word_pair >= stimulus_pairs) break;

      // the word stays IF_WORD through a search; a word read is judged when the status reads
      // before it, after it and before that all show the search
      if (searching_twice && (poll_status & SEARCHING) && previous_word[23:0] !== parameter_of("if_word")) begin
        fail($sformatf("IF_WORD_IN_USE %06h during a search at pair %0d", previous_word[23:0], previous_word_pair));
      end
      searching_twice = searching_before && (poll_status & SEARCHING);
      searching_before = (poll_status & SEARCHING) != 0;
      previous_word = poll_word;
      previous_word_pair = poll_word_pair;

      // loss of lock in the dark; the flag is cleared, and no loss or ignored start may follow
      // until the next handover, because the loss counter is held through the searches
      if ((poll_status & LOSS_EVENT) && !loss_seen) begin
        loss_seen = 1;
        held_searches = 1;
        $display("loss of lock seen at pair %0d", poll_status_pair);
        if (poll_status_pair < parameter_of("dark_first_pair")) fail("loss of lock before the light went dark");
        write_register(ADDR_STATUS, LOSS_EVENT);
      end else if (held_searches && (poll_status & TRACKING)) begin
        held_searches = 0;
      end else if (held_searches && (poll_status & LOSS_EVENT)) begin
        fail($sformatf("second loss of lock raised during the searches, seen at pair %0d", poll_status_pair));
        held_searches = 0;
      end
      if (!start_done && (poll_status & START_IGNORED)) begin
        fail($sformatf("start ignored before the software start, seen at pair %0d", poll_status_pair));
        write_register(ADDR_STATUS, START_IGNORED);
      end

      // the dark gap falls in the repeated search
      if (!gap_checked && poll_status_pair >= parameter_of("gap_first_pair")) begin
        gap_checked = 1;
        if (!(poll_status & SEARCHING)) fail("the dark gap did not fall in a search");
        if (!loss_seen) fail("no loss of lock before the dark gap");
      end

      // tracking within the tolerance of the beat
      if (!(poll_status & TRACKING)) begin
        locked = 0;
      end else if (!dark_at(poll_word_pair)) begin
        if (word_error(poll_word, poll_word_pair) <= tolerance) begin
          if (!locked && first_lock_pair < 0) first_lock_pair = poll_word_pair;
          if (!locked && relock_pair < 0 && poll_word_pair >= light_return) relock_pair = poll_word_pair;
          locked = 1;
        end else if (locked) begin
          fail($sformatf("word in use %06h off the beat %06h by %0d at pair %0d while tracking", poll_word[23:0],
                         true_words[poll_word_pair], word_error(poll_word, poll_word_pair), poll_word_pair));
          locked = 0;
        end
      end
    end

    read_register(ADDR_SEARCH_RESULT, data);
    read_register(ADDR_PEAK_POWER, peak);
    $display("last search: bin %0d, peak power %08h, %0d misses", $signed(data[9:0]), peak, data[31:16] - misses_before);
    if (data[31:16] <= misses_before) fail("no search miss counted in the dark");
    if (!start_done) fail("the software start was not made");
    if (first_lock_pair < 0 || first_lock_pair >= parameter_of("dark_first_pair")) fail("no lock before the light went dark");
    if (!loss_seen) fail("no loss of lock in the dark");
    if (!(poll_status & TRACKING) || !locked) fail("not tracking the beat at the end of the run");
    if (relock_pair < 0) begin
      fail("no lock after the light returned");
    end else begin
      reacquire_us = real'(relock_pair - light_return) / 1228.8;
      $display("first lock at pair %0d, lock again at pair %0d", first_lock_pair, relock_pair);
      $display("FIGURE reacquire_us %0.2f", reacquire_us);
      if (reacquire_us > 20.0) fail($sformatf("reacquisition took %0.2f us, more than 20", reacquire_us));
    end
  endtask

  // a search of the dark fiber must miss, and the next one finds the beat and not its image
  task automatic test_dark();
    longint light_return;
    longint tolerance;
    longint found_pair;
    logic [31:0] data;
    logic [31:0] peak;
    bit first_result;
    longint misses_before;

    load_case("drift");
    $readmemh({case_dir, "/", text_of("true_word_file")}, true_words, 0, stimulus_pairs - 1);
    stream_offset = parameter_of("dark_first_pair") - parameter_of("track_enable_pair");
    tolerance = parameter_of("lock_tolerance");
    light_return = parameter_of("light_return_pair");
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    first_access_after_pin_reset(ADDR_CARRIER0_WORD, 32'(parameter_of("carrier0_word")), ADDR_CTRL, CTRL_RESET);
    configure_loop();

    // a window field of 0 reads back as written and acts as 16
    write_register(ADDR_LOOP_CONFIG, 32'(parameter_of("loop_config")) & ~32'h1F);
    expect_register(ADDR_LOOP_CONFIG, 32'(parameter_of("loop_config")) & ~32'h1F, 32'h001F1F1F, "window field of 0");
    read_register(ADDR_SEARCH_RESULT, data);
    misses_before = data[31:16];
    wait_pair(parameter_of("track_enable_pair"));
    write_register(ADDR_CTRL, 32'(parameter_of("track_enable_ctrl")));

    first_result = 0;
    found_pair = -1;
    while (found_pair < 0 && current_pair() + stream_offset < light_return + 24576) begin
      poll_loop();
      read_register(ADDR_SEARCH_RESULT, data);
      if (poll_word[23:0] !== parameter_of("if_word") && !(poll_status & TRACKING)) begin
        fail($sformatf("IF_WORD_IN_USE %06h before any handover", poll_word[23:0]));
      end
      if (!first_result && (data[31:16] != misses_before || (poll_status & TRACKING))) begin
        first_result = 1;
        read_register(ADDR_PEAK_POWER, peak);
        $display("first search ended by pair %0d: misses %0d, bin %0d, peak power %08h", poll_status_pair,
                 data[31:16] - misses_before, $signed(data[9:0]), peak);
        if (poll_status & TRACKING) fail("the search of the dark fiber handed over");
        if (peak >= parameter_of("search_threshold")) fail("a miss with the peak power above the threshold");
      end
      if ((poll_status & TRACKING) && poll_word_pair >= light_return && word_error(poll_word, poll_word_pair) <= tolerance) begin
        found_pair = poll_word_pair;
      end
    end
    if (found_pair < 0) begin
      fail($sformatf("no lock on the beat by %0d us after the light returned", 20));
    end else begin
      read_register(ADDR_SEARCH_RESULT, data);
      $display("lock at pair %0d, %0.2f us after the light returned, bin %0d", found_pair,
               real'(found_pair - light_return) / 1228.8, $signed(data[9:0]));
      if (word_error(32'(parameter_of("if_word") + 4096 * $signed(data[9:0])), found_pair) > 4096) begin
        fail($sformatf("search bin %0d is not the beat's", $signed(data[9:0])));
      end
      read_register(ADDR_PEAK_POWER, peak);
      if (peak < parameter_of("search_threshold")) fail($sformatf("handover with peak power %08h below the threshold", peak));
    end

    // soft_rst_bb clears the loop and its results, and its release with track_enable at 1 is a
    // rising track_enable to the loop, so a search starts at once
    write_register(ADDR_CTRL, 32'(parameter_of("track_enable_ctrl")) | SOFT_RST_BB);
    expect_register(ADDR_STATUS, 32'h0, TRACKING | SEARCHING, "loop state in soft_rst_bb");
    expect_register(ADDR_SEARCH_RESULT, 32'h0, 32'h000003FF, "search bin in soft_rst_bb");
    expect_register(ADDR_SEARCH_RESULT, 32'h0, 32'hFFFF0000, "miss count in soft_rst_bb");
    expect_register(ADDR_PEAK_POWER, 32'h0, 32'hFFFFFFFF, "PEAK_POWER in soft_rst_bb");
    write_register(ADDR_STATUS, START_IGNORED);
    write_register(ADDR_CTRL, 32'(parameter_of("track_enable_ctrl")));
    expect_register(ADDR_STATUS, SEARCHING, TRACKING | SEARCHING | START_IGNORED,
                    "search after soft_rst_bb released with track_enable at 1");
  endtask

  // pilot tone of a given word (per ADC sample) into pairs first to end - 1 of the stimulus
  task automatic write_tone(input int first, input int end_pair, input logic [23:0] word, input real amplitude);
    longint phase;
    int sample [2];
    for (int k = first; k < end_pair; k++) begin
      for (int half = 0; half < 2; half++) begin
        phase = (longint'(word) * (2 * k + half)) % (64'd1 << 24);
        sample[half] = $rtoi(amplitude * $cos(6.283185307179586 * real'(phase) / 16777216.0) + 512.5) - 512;
      end
      stimulus[k] = {10'(sample[1]), 10'(sample[0])};
    end
  endtask

  // A beat beyond the edge of the drift range is handed over from a search near the edge. Until the
  // first dump the loop word is the coarse word, which is not clamped; every word after it is.
  task automatic clamp_side(input logic [23:0] if_value, input logic [23:0] limit, input bit upper);
    logic [31:0] data;
    logic [23:0] coarse;
    logic [23:0] words [$];
    longint start_pair;
    int at_limit;
    int beyond;
    bit past_coarse;

    write_register(ADDR_IF_WORD, {8'd0, if_value});
    write_register(ADDR_CTRL, CTRL_RESET | TRACK_ENABLE);
    start_pair = current_pair();
    while (current_pair() < start_pair + 24576 && words.size() < 150) begin
      poll_loop();
      if (poll_status & TRACKING) begin
        words.push_back(poll_word[23:0]);
      end else if (words.size() == 0 && poll_word[23:0] !== if_value) begin
        fail($sformatf("word in use %06h before the handover, IF_WORD %06h", poll_word[23:0], if_value));
      end
    end
    read_register(ADDR_SEARCH_RESULT, data);
    coarse = if_value + 24'(4096 * $signed(data[9:0]));
    at_limit = 0;
    past_coarse = 0;
    beyond = 0;
    foreach (words[i]) begin
      if (words[i] != coarse) past_coarse = 1;
      if (words[i] == limit) at_limit++;
      if (past_coarse && (upper ? words[i] > limit : words[i] < limit)) begin
        if (beyond == 0) fail($sformatf("loop word %06h beyond the limit %06h", words[i], limit));
        beyond++;
      end
    end
    if (beyond > 1) fail($sformatf("%0d of %0d tracking polls beyond the limit", beyond, words.size()));
    $display("beat beyond the %s limit: bin %0d, %0d of %0d tracking polls at the limit",
             upper ? "upper" : "lower", $signed(data[9:0]), at_limit, words.size());
    if (words.size() == 0) fail("no handover for the beat beyond the limit");
    else if (at_limit == 0) fail($sformatf("loop word never at the limit %06h", limit));

    // open loop again: the word in use returns to IF_WORD
    write_register(ADDR_CTRL, CTRL_RESET);
    u_master.idle(8);
    expect_register(ADDR_STATUS, 32'h0, TRACKING, "tracking after track_enable cleared");
    expect_register(ADDR_IF_WORD_IN_USE, {8'd0, if_value}, 32'h00FFFFFF, "word in use after track_enable cleared");
  endtask

  task automatic test_clamp();
    logic [23:0] word_high;
    logic [23:0] word_low;
    word_high = 24'h400000 + 24'd1706667;
    word_low = 24'h400000 - 24'd1706667;
    stimulus_pairs = 60000;

    // beats at +255 and -255 MHz, searched from +240 and -240 MHz
    write_tone(0, 30000, 24'h400000 + 24'd1740800, 96.0);
    write_tone(30000, 60000, 24'h400000 - 24'd1740800, 96.0);
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    first_access_after_pin_reset(ADDR_LOSS_THRESHOLD, 32'h00004000, ADDR_CTRL, CTRL_RESET);
    wait_status_set(TWIDDLE_READY, 400, "twiddle load");
    clamp_side(24'h400000 + 24'd1638400, word_high, 1);
    wait_pair(30000);
    clamp_side(24'h400000 - 24'd1638400, word_low, 0);

    // track_enable cleared during a search: the search runs to its end, and the word in use
    // stays IF_WORD
    write_register(ADDR_CTRL, CTRL_RESET | TRACK_ENABLE);
    expect_register(ADDR_STATUS, SEARCHING, SEARCHING, "search after track_enable rose");
    write_register(ADDR_CTRL, CTRL_RESET);
    u_master.idle(100);
    expect_register(ADDR_STATUS, SEARCHING, SEARCHING, "search after track_enable cleared");
    wait_status_clear(SEARCHING, 3000, "search with track_enable cleared");
    expect_register(ADDR_IF_WORD_IN_USE, 32'h400000 - 32'd1638400, 32'h00FFFFFF, "word in use after that search");

    // a core soft reset in the capture stops the z samples, and the search waits for them
    write_register(ADDR_CTRL, CTRL_RESET | SEARCH_START);
    u_master.idle(300);
    write_register(ADDR_CTRL, CTRL_RESET | SOFT_RST_CORE);
    u_master.idle(50);
    write_register(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_STATUS, SEARCHING, SEARCHING, "search through a core soft reset");
    wait_status_clear(SEARCHING, 3000, "search through a core soft reset");
  endtask

  // a full-scale tone at a quarter of the ADC rate, at 45 degrees, lands at DC in both I and Q,
  // where coefficients of 31 clamp every output and the case's own sets do not
  function automatic bit clamped_word(input logic [31:0] value);
    return value[31:16] == 16'h7FFF || value[31:16] == 16'h8000 || value[15:0] == 16'h7FFF || value[15:0] == 16'h8000;
  endfunction

  // core edge of the next word on a lane that is clamped, or not, as asked
  task automatic wait_lane_word(input int lane, input bit clamped, output longint at_edge);
    at_edge = -1;
    for (int cycles = 0; cycles < 200 && at_edge < 0; cycles++) begin
      @(negedge frm_clk);
      if (lane == 0 && frm_valid0 === 1'b1 && clamped_word(frm_data0) == clamped) at_edge = core_edge;
      if (lane == 1 && frm_valid1 === 1'b1 && clamped_word(frm_data1) == clamped) at_edge = core_edge;
    end
  endtask

  // One COEF_SEL write, a given number of clk_bb cycles after a lane 0 output, alone or with a
  // read of one carrier's word handshaken at the write's edge B. Gives for each lane the core
  // cycles from the write's handshake to its first output with the new set.
  task automatic timed_load(input int phase, input bit loud, input int read_carrier, output longint delay [2]);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    longint handshake_edge;
    longint seen [2];

    wait_lane_word(0, !loud, seen[0]);
    u_master.idle(phase + 1);
    fork
      write_register(ADDR_COEF_SEL, loud ? 32'h00000022 : 32'h00000000);
      if (read_carrier >= 0) begin
        u_master.idle(1);
        u_master.read((read_carrier == 0 ? ADDR_COEF0 : ADDR_COEF1) + 12'h0A0, data, response, aborted);
        if (u_master.read_address_edge != u_master.write_handshake_edge + 1) begin
          fail("coefficient read not handshaken at the COEF_SEL edge B");
        end
      end
    join
    handshake_edge = u_master.write_handshake_core_edge;
    fork
      wait_lane_word(0, loud, seen[0]);
      wait_lane_word(1, loud, seen[1]);
    join
    for (int lane = 0; lane < 2; lane++) delay[lane] = seen[lane] < 0 ? -1 : seen[lane] - handshake_edge;
    if (seen[0] < 0 || seen[1] < 0) fail($sformatf("no output with the new set %0d", loud ? 2 : 0));
    wait_status_clear(COEF_LOADING, 200, "timed set load");
  endtask

  // The two carriers load their sets side by side, each from its own memory, so a read of one
  // carrier's word at the COEF_SEL edge may delay that carrier's load but never the other's.
  // Every phase of the 10-cycle output grid is tried, since a delay shows only where it pushes
  // the load past an output boundary.
  task automatic load_beside_reads();
    longint to_quiet [2];
    longint to_loud [2];
    longint quiet_read [2];
    longint loud_read [2];
    for (int phase = 0; phase < 10; phase++) begin
      timed_load(phase, 0, -1, to_quiet);
      timed_load(phase, 1, 1, loud_read);
      timed_load(phase, 0, 0, quiet_read);
      timed_load(phase, 1, -1, to_loud);
      if (loud_read[0] != to_loud[0]) begin
        fail($sformatf("a carrier 1 read at the COEF_SEL edge moved lane 0's new set from %0d to %0d core cycles",
                       to_loud[0], loud_read[0]));
      end
      if (quiet_read[1] != to_quiet[1]) begin
        fail($sformatf("a carrier 0 read at the COEF_SEL edge moved lane 1's new set from %0d to %0d core cycles",
                       to_quiet[1], quiet_read[1]));
      end
    end
  endtask

  task automatic test_saturation();
    logic [45:0] loud;
    int clamped0;
    int clamped1;

    load_case("sustained");
    stimulus_pairs = 20000;
    for (int k = 0; k < stimulus_pairs; k++) begin
      stimulus[k] = (k % 2 == 0) ? {-10'sd500, 10'sd500} : {10'sd500, -10'sd500};
    end
    loud = '0;
    for (int i = 0; i < 7; i++) loud[6 * i +: 6] = 6'd31;
    u_lane0.restart(u_lane0.ZERO);
    u_lane1.restart(u_lane1.ZERO);
    first_access_after_pin_reset(ADDR_SEARCH_THRESHOLD, 32'h00010000, ADDR_CTRL, CTRL_RESET);
    write_coefficient_sets();
    for (int w = 20; w < 30; w++) begin
      write_coefficient(0, w, loud);
      write_coefficient(1, w, loud);
    end
    expect_register(ADDR_STATUS, 32'h0, SATURATION0 | SATURATION1, "saturation before any output");
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    load_set(32'h00000022);
    u_master.idle(200);
    expect_register(ADDR_STATUS, SATURATION0 | SATURATION1, SATURATION0 | SATURATION1, "clamping set");
    if (u_lane0.clamped_words == 0 || u_lane1.clamped_words == 0) fail("no clamped word on the lanes");
    if (u_lane0.clamped_q_words == 0 || u_lane1.clamped_q_words == 0) fail("no word with Q clamped on the lanes");

    // sticky through a quiet set, cleared by writing 1
    load_set(32'h00000000);
    u_master.idle(200);
    clamped0 = u_lane0.clamped_words;
    clamped1 = u_lane1.clamped_words;
    expect_register(ADDR_STATUS, SATURATION0 | SATURATION1, SATURATION0 | SATURATION1, "sticky saturation");
    write_register(ADDR_STATUS, SATURATION0);
    expect_register(ADDR_STATUS, SATURATION1, SATURATION0 | SATURATION1, "saturation0 cleared");
    write_register(ADDR_STATUS, SATURATION1);
    expect_register(ADDR_STATUS, 32'h0, SATURATION0 | SATURATION1, "saturation1 cleared");
    u_master.idle(200);
    expect_register(ADDR_STATUS, 32'h0, SATURATION0 | SATURATION1, "no saturation with the quiet set");
    if (u_lane0.clamped_words != clamped0 || u_lane1.clamped_words != clamped1) fail("clamped words with the quiet set");

    // one carrier at a time
    load_set(32'h00000002);
    u_master.idle(200);
    expect_register(ADDR_STATUS, SATURATION0, SATURATION0 | SATURATION1, "carrier 0 clamping alone");
    write_register(ADDR_STATUS, SATURATION0 | SATURATION1);
    load_set(32'h00000020);
    u_master.idle(200);
    write_register(ADDR_STATUS, SATURATION0);
    u_master.idle(100);
    expect_register(ADDR_STATUS, SATURATION1, SATURATION0 | SATURATION1, "carrier 1 clamping alone");

    // a set field of 3 selects set 2
    load_set(32'h00000000);
    u_master.idle(100);
    write_register(ADDR_STATUS, SATURATION0 | SATURATION1);
    expect_register(ADDR_STATUS, 32'h0, SATURATION0 | SATURATION1, "saturation cleared");
    load_set(32'h00000033);
    u_master.idle(200);
    expect_register(ADDR_STATUS, SATURATION0 | SATURATION1, SATURATION0 | SATURATION1, "set field of 3");
    load_beside_reads();
  endtask

  // search checks after the bus test
  // Every odd bin comes from the rotated differences of the first FFT stage, so a tone on odd bin
  // 37 over the noise makes its twiddles decide the peak power, which must equal the reference's.
  localparam int ODD_BIN = 37;

  task automatic search_odd_bin();
    int misses;
    int sample;
    logic [31:0] result;

    write_register(ADDR_IF_WORD, 32'h00400000);
    stimulus_pairs = REFERENCE_PAIRS;
    write_tone(0, REFERENCE_PAIRS, 24'h400000 + 24'(4096 * ODD_BIN), 150.0);
    for (int k = 0; k < REFERENCE_PAIRS; k++) begin
      for (int half = 0; half < 2; half++) begin
        sample = $signed(stimulus[k][10 * half +: 10]) + $urandom_range(400) - 200;
        stimulus[k][10 * half +: 10] = 10'(sample);
      end
    end
    make_search_reference();

    write_register(ADDR_SEARCH_THRESHOLD, 32'h00010000);
    soft_reset(SOFT_RST_BB, 16, 1, u_lane0.IGNORE);
    wait_status_set(TWIDDLE_READY, 400, "twiddle table after soft_rst_bb");
    misses = 0;
    search_against_reference(misses);
    read_register(ADDR_SEARCH_RESULT, result);
    if ($signed(result[9:0]) != ODD_BIN) begin
      fail($sformatf("search of the tone on bin %0d found bin %0d", ODD_BIN, $signed(result[9:0])));
    end
  endtask

  // A soft_rst_bb of two back-to-back writes that meets the end of the last FFT stage ends the
  // attempt without a result, so SEARCH_RESULT and PEAK_POWER read 0 after it. The last butterfly
  // pair is issued SEARCH_END_EDGES clk_bb edges after the start's edge B, and the reset is moved
  // over the edges around it.
  localparam int SEARCH_END_EDGES = 3687;

  task automatic search_cut_at_end();
    longint start_edge;
    longint target;

    for (int offset = -1; offset <= 4; offset++) begin
      soft_reset(SOFT_RST_BB, 4, 1, u_lane0.IGNORE);
      wait_status_set(TWIDDLE_READY, 400, "twiddle table after soft_rst_bb");
      write_register(ADDR_CTRL, CTRL_RESET | SEARCH_START);
      start_edge = u_master.write_effect_edge;
      target = start_edge + SEARCH_END_EDGES + offset;
      while (u_master.edge_count < target - 2) u_master.idle(1);
      write_register(ADDR_CTRL, CTRL_RESET | SOFT_RST_BB);
      if (u_master.write_effect_edge != target) begin
        fail($sformatf("soft_rst_bb took effect %0d edges after the search start, expected %0d",
                       u_master.write_effect_edge - start_edge, target - start_edge));
      end
      write_register(ADDR_CTRL, CTRL_RESET);
      expect_register(ADDR_SEARCH_RESULT, 32'h0, 32'hFFFF03FF,
                      $sformatf("SEARCH_RESULT after soft_rst_bb %0d edges from the transform's end", offset));
      expect_register(ADDR_PEAK_POWER, 32'h0, 32'hFFFFFFFF,
                      $sformatf("PEAK_POWER after soft_rst_bb %0d edges from the transform's end", offset));
    end
  endtask

  // queued coefficient loads
  // Both carriers get the same word and the same sets, so their lanes must carry the same words.
  // After a core soft reset the engines wait for history and adopt a staged set at once. Three
  // COEF_SEL writes then queue three loads, and the third write is moved over the cycle in which
  // the second load starts, so that its own load follows the second one in some trial. The trials
  // also move the second set's adoption across the first output after the reset.
  logic [31:0] recorded0 [$];
  logic [31:0] recorded1 [$];
  bit record_lanes = 0;

  always @(negedge frm_clk) begin
    if (record_lanes && frm_valid0 === 1'b1) recorded0.push_back(frm_data0);
    if (record_lanes && frm_valid1 === 1'b1) recorded1.push_back(frm_data1);
  end

  // a register write whose edge B is the given clk_bb edge of the master
  task automatic write_at_edge(input logic [11:0] address, input logic [31:0] data, input longint target);
    if (u_master.edge_count > target - 2) fail($sformatf("write to %03h cannot reach edge %0d", address, target));
    while (u_master.edge_count < target - 2) u_master.idle(1);
    write_register(address, data);
    if (u_master.write_effect_edge != target) begin
      fail($sformatf("write to %03h took effect at edge %0d, expected %0d", address, u_master.write_effect_edge, target));
    end
  endtask

  localparam int QUEUE_FIRST = 63;
  localparam int QUEUE_LAST = 71;
  localparam int QUEUE_GAP_FIRST = 12;
  localparam int QUEUE_GAP_LAST = 16;

  task automatic queued_loads_alike();
    longint release_edge_bb;
    int waited;

    write_register(ADDR_CARRIER1_WORD, 32'(parameter_of("carrier0_word")));
    for (int w = 0; w < 30; w++) begin
      write_coefficient(0, w, coefficient_words[w][45:0]);
      write_coefficient(1, w, coefficient_words[w][45:0]);
    end
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);

    for (int offset = QUEUE_FIRST; offset <= QUEUE_LAST; offset++) begin
      for (int gap = QUEUE_GAP_FIRST; gap <= QUEUE_GAP_LAST; gap++) begin
        write_register(ADDR_COEF_SEL, 32'h00000000);
        wait_status_clear(COEF_LOADING, 200, "set 0 before the queued loads");
        soft_reset(SOFT_RST_CORE, 4, 1, u_lane0.IGNORE);
        release_edge_bb = u_master.write_effect_edge;
        recorded0.delete();
        recorded1.delete();
        record_lanes = 1;
        write_at_edge(ADDR_COEF_SEL, 32'h00000000, release_edge_bb + offset);
        write_at_edge(ADDR_COEF_SEL, 32'h00000011, release_edge_bb + offset + 3);
        write_at_edge(ADDR_COEF_SEL, 32'h00000022, release_edge_bb + offset + gap);
        waited = 0;
        while ((recorded0.size() < 3 || recorded1.size() < 3) && waited < 200) begin
          u_master.idle(1);
          waited++;
        end
        record_lanes = 0;
        if (recorded0.size() < 3 || recorded1.size() < 3) begin
          fail($sformatf("queued loads %0d and %0d edges after the reset: %0d and %0d outputs", offset, offset + gap,
                         recorded0.size(), recorded1.size()));
        end else begin
          for (int i = 0; i < 3; i++) begin
            if (recorded0[i] !== recorded1[i]) begin
              fail($sformatf("queued loads %0d and %0d edges after the reset: output %0d is %08h on lane 0, %08h on lane 1",
                             offset, offset + gap, i, recorded0[i], recorded1[i]));
            end
          end
        end
        wait_status_clear(COEF_LOADING, 200, "queued loads");
      end
    end
  endtask

  string test_name;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, core period %0.4f ns", test_name, period_ns);
    repeat (8) @(negedge clk_core);
    u_clocks.enable = 1;
    rst_n = 1'b1;
    release_edge = core_edge;
    next_start = release_edge + 9;
    fork
      check_release();
    join_none
    case (test_name)
      "workload": test_workload();
      "coef_change": test_coef_change();
      "soft_core": test_soft(SOFT_RST_CORE);
      "soft_bb": test_soft(SOFT_RST_BB);
      "soft_out": test_soft(SOFT_RST_OUT);
      "axi": test_axi();
      "pin_reset": test_pin_reset();
      "drift": test_drift();
      "dark": test_dark();
      "saturation": test_saturation();
      "lanes": test_lanes();
      "clamp": test_clamp();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (40) @(negedge clk_core);
    finish_run();
  end

endmodule
