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
  localparam logic [11:0] ADDR_PILOT_POWER = 12'h03C;
  localparam logic [11:0] ADDR_COEF0 = 12'h400;
  localparam logic [11:0] ADDR_COEF1 = 12'h500;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h044;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h048;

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

  // memory BIST fields and status bits
  localparam logic [31:0] MBIST_CTRL_RESET = 32'h000001FF;
  localparam logic [31:0] MBIST_CTRL_FIELDS = 32'h071701FF;
  localparam logic [31:0] SELECT_ALL = 32'h000001FF;
  localparam logic [31:0] SELECT_COEFFICIENTS = 32'h00000060;
  localparam logic [31:0] READ_ONLY = 32'h00010000;
  localparam logic [31:0] CHECKERBOARD = 32'h00020000;
  localparam logic [31:0] INVERSE = 32'h00040000;
  localparam logic [31:0] INVERT = 32'h00100000;
  localparam logic [31:0] MBIST_START = 32'h80000000;
  localparam logic [31:0] MBIST_BUSY = 32'h001;
  localparam logic [31:0] MBIST_DONE = 32'h002;
  localparam logic [31:0] MBIST_REFUSED = 32'h004;
  localparam longint FULL_RUN_EDGES = 5122;
  localparam longint READ_ONLY_RUN_EDGES = 258;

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

  register_t registers [13];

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
    registers[12] = '{ADDR_PILOT_POWER, 32'h0, 32'hFFFFFFFF};
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8 * lane +: 8] = strobe[lane] ? data[8 * lane +: 8] : old_value[8 * lane +: 8];
    end
    return result;
  endfunction

  task automatic check_register_model(input string label);
    for (int i = 0; i < 13; i++) begin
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
    logic [11:0] unmapped [12] = '{12'h03D, 12'h03E, 12'h03F, 12'h040, 12'h07C, 12'h13C, 12'h3FC, 12'h600, 12'h7F8, 12'hFFC,
                                   12'h006, 12'h402};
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
    expect_register(ADDR_MBIST_CTRL, MBIST_CTRL_RESET, 32'hFFFFFFFF, "MBIST_CTRL after reset");
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFFFFFF, "MBIST_STATUS after reset");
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
    write_register(ADDR_PILOT_POWER, 32'hFFFFFFFF);
    check_register_model("after writes to read-only registers");

    // unmapped addresses, with the unaligned ones beside PILOT_POWER and two that differ from it in
    // a bit above the register block
    for (int i = 0; i < 12; i++) begin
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
    // effect at once and leaves one load waiting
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
    mbist_registers();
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
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    case_dir = {case_dir, "/", name};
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
    coefficient_runs();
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

    // the same reset while the loop tracks the pilot
    case (bits)
      SOFT_RST_CORE: power_in_core_reset();
      SOFT_RST_BB: power_in_bb_reset();
      default: power_in_out_reset();
    endcase

    // the memory BIST after the same reset
    case (bits)
      SOFT_RST_CORE: inverted_element_run(1, 9'h1FF);
      SOFT_RST_BB: release_in_run();
      default: inverted_element_run(2, 9'h1FF);
    endcase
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
    full_run_before_pilot();

    // PILOT_POWER tracked with windows of 16, 8 and 2, then cleared by the pin reset and read 0
    // from the first cycle in which the bus takes a read
    track_pilot();
    loss_with_short_window();
    wait_status_set(TRACKING, 3000, "handover with a window of 2");
    u_master.idle(20);
    use_power_band("model_power_w2_", 2);
    power_burst(40, 30, "tracking with a window of 2");
    pin_reset(2, 0.3, 8);
    u_lane0.restart(u_lane0.ZERO);
    u_lane1.restart(u_lane1.ZERO);
    first_access_after_pin_reset(ADDR_PILOT_WORD, 32'h0, ADDR_PILOT_POWER, 32'h0);
    u_master.idle(100);
    expect_power(32'h0, "after the pin reset");
    pin_reset_in_run();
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
    inverted_element_run(3, 9'h060);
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

  // PILOT_POWER against the model
  // The model's loop is behavioural, so the power of a dump is held to the band of the model's
  // dumps that the case gives (mean and tolerance). Where no dump can occur the value is exact.
  longint power_mean = 0;
  longint power_tolerance = -1;
  int power_window = 16;
  logic [31:0] power_read;
  longint power_read_edge;

  task automatic use_power_band(input string prefix, input int window);
    power_mean = parameter_of({prefix, "mean"});
    power_tolerance = parameter_of({prefix, "tolerance"});
    power_window = window;
  endtask

  // roots of (SI >>> 4)^2 + (SQ >>> 4)^2, each at most 2048 M in magnitude
  function automatic bit two_squares(input logic [31:0] value, input longint limit);
    longint rest;
    longint root;
    for (longint a = 0; a * a <= longint'(value) && a <= limit; a++) begin
      rest = longint'(value) - a * a;
      root = longint'($sqrt(real'(rest)));
      while (root * root > rest) root--;
      while ((root + 1) * (root + 1) <= rest) root++;
      if (root * root == rest && root <= limit) return 1;
    end
    return 0;
  endfunction

  function automatic bit dump_power(input logic [31:0] value);
    longint difference;
    difference = longint'(value) - power_mean;
    if (difference < 0) difference = -difference;
    return difference <= power_tolerance && two_squares(value, 2048 * power_window);
  endfunction

  task automatic read_power();
    read_register(ADDR_PILOT_POWER, power_read);
    power_read_edge = u_master.read_sample_edge;
  endtask

  task automatic expect_power(input logic [31:0] expected, input string label);
    read_power();
    if (power_read !== expected) fail($sformatf("%s: PILOT_POWER %0d, expected %0d", label, power_read, expected));
  endtask

  task automatic expect_dump_power(input string label);
    read_power();
    if (!dump_power(power_read)) begin
      fail($sformatf("%s: PILOT_POWER %0d is no dump of the window %0d within %0d +/- %0d", label, power_read,
                     power_window, power_mean, power_tolerance));
    end
  endtask

  // Back-to-back reads, one every three clk_bb edges, across many dump updates. Every value must be
  // one dump's power. With a window of 7 or more a value lasts at least two reads, so each must
  // equal its neighbour before or after, and every change must fall on one grid of M edges, on
  // which a read sampled at edge e shows the updates of edges before e.
  logic [31:0] burst_values [$];
  longint burst_edges [$];
  bit burst_phase [32];

  task automatic power_burst(input int reads, input int least_changes, input string label);
    int changes;
    int phases;
    burst_values.delete();
    burst_edges.delete();
    for (int i = 0; i < reads; i++) begin
      read_power();
      burst_values.push_back(power_read);
      burst_edges.push_back(power_read_edge);
    end
    changes = 0;
    foreach (burst_values[i]) begin
      if (!dump_power(burst_values[i])) begin
        fail($sformatf("%s: read %0d gave %0d, no dump of the window %0d within %0d +/- %0d", label, i,
                       burst_values[i], power_window, power_mean, power_tolerance));
      end
      if (i > 0 && burst_values[i] != burst_values[i - 1]) changes++;
      if (power_window >= 7 && i > 0 && i < reads - 1 && burst_values[i] != burst_values[i - 1]
          && burst_values[i] != burst_values[i + 1]) begin
        fail($sformatf("%s: read %0d gave %0d, which neither neighbour shows", label, i, burst_values[i]));
      end
    end
    if (power_window >= 7) begin
      update_grid();
      phases = 0;
      foreach (burst_phase[p]) phases += burst_phase[p];
      if (phases == 0) fail($sformatf("%s: the changes of PILOT_POWER fall on no grid of %0d edges", label, power_window));
    end
    if (changes < least_changes) fail($sformatf("%s: %0d changes in %0d reads, expected at least %0d", label, changes, reads,
                                                least_changes));
    $display("%s: %0d reads of PILOT_POWER over %0d clk_bb edges, %0d changes, last %0d", label, reads,
             burst_edges[reads - 1] - burst_edges[0], changes, burst_values[reads - 1]);
  endtask

  // phases p of the update grid u = p (mod M) that fit the burst: every change between two reads
  // has an update edge u with e(i-1) <= u < e(i), and every pair of equal reads before the last
  // change has none, because two dumps of equal power are unlikely with noise
  task automatic update_grid();
    longint first_update;
    bit change;
    bit seen;
    int final_change;
    final_change = 0;
    foreach (burst_values[i]) if (i > 0 && burst_values[i] != burst_values[i - 1]) final_change = i;
    for (int p = 0; p < power_window; p++) begin
      burst_phase[p] = 1;
      for (int i = 1; i < burst_values.size(); i++) begin
        change = burst_values[i] != burst_values[i - 1];
        first_update = burst_edges[i - 1] + ((longint'(p) - burst_edges[i - 1]) % power_window + power_window) % power_window;
        seen = first_update < burst_edges[i];
        if (change && !seen) burst_phase[p] = 0;
        if (!change && seen && i < final_change) burst_phase[p] = 0;
      end
    end
    for (int p = power_window; p < 32; p++) burst_phase[p] = 0;
  endtask

  // a CTRL write with a read of PILOT_POWER handshaken in the first cycle after its edge B
  task automatic write_ctrl_read_power(input logic [31:0] value, input string label);
    int handshakes;
    longint effect_edge;
    handshakes = u_master.write_handshakes;
    fork
      write_register(ADDR_CTRL, value);
      begin
        wait (u_master.write_handshakes != handshakes);
        effect_edge = u_master.write_handshake_edge + 1;
        u_master.idle(1);
        read_power();
        if (u_master.read_address_edge != effect_edge + 1) begin
          fail($sformatf("%s: read handshaken at edge %0d, expected %0d", label, u_master.read_address_edge,
                         effect_edge + 1));
        end
      end
    join
  endtask

  // the pilot case from pair 0, searched and tracked with a window of 16
  task automatic track_pilot();
    load_case("pilot");
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    stream_offset = 0;
    next_start = core_edge + 2;
    write_register(ADDR_IF_WORD, 32'(parameter_of("if_word")));
    write_register(ADDR_LOOP_CONFIG, 32'(parameter_of("loop_config_w16")));
    write_register(ADDR_LOSS_THRESHOLD, 32'(parameter_of("loss_threshold_w16")));
    write_register(ADDR_LOSS_COUNT, 32'd8);
    use_power_band("model_power_w16_", 16);
    ctrl_value = 32'(parameter_of("track_enable_ctrl"));
    write_register(ADDR_CTRL, ctrl_value);
    wait_status_set(TRACKING, 3000, "handover on the pilot");
    u_master.idle(40);
    expect_dump_power("tracking the pilot");
  endtask

  // A loss forced at a window of 8 with LOSS_THRESHOLD at its maximum and LOSS_COUNT at 2. The
  // two dumps whose power reaches the register from the threshold's edge W on are compared and
  // lost, and the eight samples in the pipe complete one more dump in SEARCH. So PILOT_POWER
  // changes last at the third grid edge from W, and holds that dump's power through the search.
  task automatic loss_with_short_window();
    longint write_edge;
    longint first_update;
    longint tail_update;
    int final_change;
    int fitted;

    write_register(ADDR_LOOP_CONFIG, 32'(parameter_of("loop_config_w8")));
    write_register(ADDR_LOSS_THRESHOLD, 32'(parameter_of("loss_threshold_w8")));
    use_power_band("model_power_w8_", 8);
    u_master.idle(40);
    expect_dump_power("tracking with a window of 8");
    write_register(ADDR_LOSS_COUNT, 32'd2);
    write_register(ADDR_STATUS, LOSS_EVENT);
    fork
      power_burst(36, 4, "loss with a window of 8");
      begin
        u_master.idle(24);
        write_register(ADDR_LOSS_THRESHOLD, 32'hFFFFFFFF);
        write_edge = u_master.write_effect_edge;
      end
    join
    expect_register(ADDR_STATUS, SEARCHING | LOSS_EVENT, TRACKING | SEARCHING | LOSS_EVENT, "loss with a window of 8");

    final_change = 0;
    foreach (burst_values[i]) if (i > 0 && burst_values[i] != burst_values[i - 1]) final_change = i;
    fitted = 0;
    for (int p = 0; p < 8 && final_change > 0; p++) begin
      if (!burst_phase[p]) continue;
      first_update = write_edge + ((longint'(p) - write_edge) % 8 + 8) % 8;
      tail_update = first_update + 16;
      if (burst_edges[final_change - 1] <= tail_update && tail_update < burst_edges[final_change]) begin
        fitted++;
      end else begin
        fail($sformatf("PILOT_POWER changed last between edges %0d and %0d, expected at %0d, the third update from the threshold's edge %0d",
                       burst_edges[final_change - 1], burst_edges[final_change], tail_update, write_edge));
      end
    end
    if (fitted == 0) fail("no update grid fits the loss with a window of 8");
    if (final_change == 0 || final_change > burst_values.size() - 4) begin
      fail("PILOT_POWER did not change, or changed too late, in the reads across the loss");
      return;
    end
    $display("loss with a window of 8: threshold at edge %0d, last change between edges %0d and %0d, %0d in SEARCH",
             write_edge, burst_edges[final_change - 1], burst_edges[final_change], burst_values[final_change]);

    // the search sees the pilot again: the registers for a window of 2 are in place before it ends
    u_master.idle(200);
    expect_register(ADDR_STATUS, SEARCHING, TRACKING | SEARCHING, "search after the loss");
    expect_power(burst_values[final_change], "PILOT_POWER through the search after the loss");
    write_register(ADDR_LOOP_CONFIG, 32'(parameter_of("loop_config_w2")));
    write_register(ADDR_LOSS_THRESHOLD, 32'(parameter_of("loss_threshold_w2")));
    write_register(ADDR_LOSS_COUNT, 32'd8);
    write_register(ADDR_STATUS, LOSS_EVENT);
  endtask

  // A CTRL write timed against the update grid of a window of 16, which power_burst has just
  // found. The loop sees track_enable or a search start one edge after the write, and
  // soft_rst_core cuts the samples at the write's own edge, so the write lands `missing` samples
  // before the last sample of a window. That sample is integrated two edges before the grid edge
  // at which its dump reaches PILOT_POWER.
  task automatic write_ctrl_on_grid(input logic [31:0] value, input int missing, input bit leaves_track,
                                    output longint update_edge);
    int phase;
    int phases;
    longint target;
    phases = 0;
    phase = 0;
    for (int p = 0; p < 16; p++) begin
      if (burst_phase[p]) begin
        phases++;
        phase = p;
      end
    end
    if (phases != 1) fail($sformatf("%0d phases of the update grid fit the reads, expected one", phases));
    update_edge = u_master.edge_count + 12 + missing;
    update_edge += ((longint'(phase) - update_edge) % 16 + 16) % 16;
    target = update_edge - 2 - missing - longint'(leaves_track);
    write_at_edge(ADDR_CTRL, value, target);
  endtask

  // Reads every three edges after such a write. PILOT_POWER must change exactly as often as the
  // model's dumps of the same case, once at most and then between the reads around the grid edge,
  // to a dump's power, and keep the last value to the end of the reads.
  task automatic power_after_write(input longint update_edge, input string model_key, input int reads,
                                   input string label, output logic [31:0] last);
    logic [31:0] previous;
    longint previous_edge;
    int changes;
    int expected;
    expected = parameter_of(model_key);
    changes = 0;
    read_power();
    if (power_read_edge >= update_edge) fail($sformatf("%s: first read at edge %0d, not before the grid edge %0d", label,
                                                       power_read_edge, update_edge));
    for (int i = 1; i < reads; i++) begin
      previous = power_read;
      previous_edge = power_read_edge;
      read_power();
      if (power_read === previous) continue;
      changes++;
      if (previous_edge > update_edge || power_read_edge <= update_edge) begin
        fail($sformatf("%s: PILOT_POWER changed between edges %0d and %0d, expected at the grid edge %0d", label,
                       previous_edge, power_read_edge, update_edge));
      end
      if (!dump_power(power_read)) begin
        fail($sformatf("%s: PILOT_POWER %0d is no dump of the window 16 within %0d +/- %0d", label, power_read,
                       power_mean, power_tolerance));
      end
    end
    if (changes != expected) begin
      fail($sformatf("%s: PILOT_POWER changed %0d times after the write, the model dumps %0d times (%s)", label, changes,
                     expected, model_key));
    end
    last = power_read;
    $display("%s: grid edge %0d, %0d changes, model %0d, last %0d", label, update_edge, changes, expected, last);
  endtask

  // track_enable cleared or a search started in TRACK with `missing` samples of the window to come
  task automatic exit_near_dump(input logic [31:0] value, input int missing, input string label,
                                output logic [31:0] last);
    longint update_edge;
    power_burst(36, 4, {label, ", grid"});
    write_ctrl_on_grid(value, missing, 1, update_edge);
    power_after_write(update_edge, $sformatf("model_exit_dumps_w16_m%0d", missing), 20, label, last);
    expect_register(ADDR_STATUS, 32'h0, TRACKING | LOSS_EVENT, {label, ", out of TRACK"});
  endtask

  localparam int LOW_DUMP_MISSING = 15;

  // LOSS_COUNT at 1 and LOSS_THRESHOLD at its maximum from seven edges before the loop sees a
  // search start, one edge after the last sample of a window. The loop leaves TRACK before that
  // dump is compared, so the model's keys decide whether a loss and an ignored start may follow.
  task automatic search_after_low_dump();
    int phase;
    int phases;
    longint update_edge;
    longint target;
    string label;
    label = "search started one edge after a low dump";
    write_register(ADDR_LOSS_COUNT, 32'd1);
    write_register(ADDR_STATUS, START_IGNORED | LOSS_EVENT);
    power_burst(36, 4, {label, ", grid"});
    phases = 0;
    phase = 0;
    for (int p = 0; p < 16; p++) begin
      if (burst_phase[p]) begin
        phases++;
        phase = p;
      end
    end
    if (phases != 1) fail($sformatf("%s: %0d phases of the update grid fit the reads, expected one", label, phases));
    update_edge = u_master.edge_count + 40;
    update_edge += ((longint'(phase) - update_edge) % 16 + 16) % 16;
    target = update_edge - 2 - LOW_DUMP_MISSING - 1;
    write_at_edge(ADDR_LOSS_THRESHOLD, 32'hFFFFFFFF, target - 6);
    write_at_edge(ADDR_CTRL, ctrl_value | SEARCH_START, target);
    u_master.idle(20);
    write_register(ADDR_LOSS_THRESHOLD, 32'(parameter_of("loss_threshold_w16")));
    write_register(ADDR_LOSS_COUNT, 32'd8);
    expect_register(ADDR_STATUS,
                    SEARCHING | (parameter_of("model_low_dump_loss_w16") ? LOSS_EVENT : 32'h0)
                    | (parameter_of("model_low_dump_ignored_w16") ? START_IGNORED : 32'h0),
                    TRACKING | SEARCHING | LOSS_EVENT | START_IGNORED, label);
    write_register(ADDR_STATUS, START_IGNORED | LOSS_EVENT);
  endtask

  task automatic power_in_core_reset();
    track_pilot();
    write_register(ADDR_STATUS, LOSS_EVENT);
    core_hold_near_dump(5);
    u_master.idle(100);
    expect_dump_power("tracking after soft_rst_core");
    core_hold_near_dump(6);
  endtask

  // soft_rst_core set in TRACK with `missing` samples of the window to come, and held for 300
  // edges, longer than LOSS_COUNT (8) dumps of 16 samples
  task automatic core_hold_near_dump(input int missing);
    logic [31:0] held;
    longint update_edge;
    string label;
    label = $sformatf("soft_rst_core with %0d samples missing", missing);
    power_burst(36, 4, {label, ", before"});
    write_ctrl_on_grid(ctrl_value | SOFT_RST_CORE, missing, 0, update_edge);
    power_after_write(update_edge, $sformatf("model_core_dumps_w16_m%0d", missing), 12, label, held);

    // reads through the hold, which must all give the power that the samples on their way left
    for (int i = 0; i < 10; i++) begin
      u_master.idle(30);
      expect_power(held, {label, ", held past LOSS_COUNT dumps"});
    end
    expect_register(ADDR_STATUS, TRACKING, TRACKING | SEARCHING | LOSS_EVENT, {label, ", held in TRACK"});
    write_ctrl_read_power(ctrl_value, "PILOT_POWER after soft_rst_core");
    if (power_read !== held) fail($sformatf("PILOT_POWER %0d in the first cycle after soft_rst_core, expected %0d", power_read, held));
    u_master.idle(100);
    expect_register(ADDR_STATUS, TRACKING, TRACKING | SEARCHING | LOSS_EVENT, {label, ", tracking after the release"});
    expect_dump_power({label, ", after the release"});
    if (power_read === held) fail({label, ": no dump after the release"});
  endtask

  task automatic power_in_bb_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int polls;
    logic [31:0] status;

    // a read sampled at the edge that sets soft_rst_bb gives the power before it, and the next 0
    track_pilot();
    fork
      write_register(ADDR_CTRL, ctrl_value | SOFT_RST_BB);
      u_master.read(ADDR_PILOT_POWER, data, response, aborted);
    join
    if (u_master.read_sample_edge != u_master.write_effect_edge) begin
      fail($sformatf("read sampled at edge %0d, soft_rst_bb set at %0d", u_master.read_sample_edge, u_master.write_effect_edge));
    end
    if (aborted || response !== 2'b00 || !dump_power(data)) begin
      fail($sformatf("PILOT_POWER %0d read at the edge that sets soft_rst_bb, expected the last dump's", data));
    end
    expect_power(32'h0, "soft_rst_bb held");
    u_master.idle(100);
    expect_power(32'h0, "soft_rst_bb held for 100 cycles");

    // released with track_enable at 1, so a search starts at the next edge; 0 until the first dump
    write_ctrl_read_power(ctrl_value, "PILOT_POWER after soft_rst_bb");
    if (power_read !== 32'h0) fail($sformatf("PILOT_POWER %0d in the first cycle after soft_rst_bb", power_read));
    expect_register(ADDR_STATUS, SEARCHING, TRACKING | SEARCHING, "search after soft_rst_bb");
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      read_power();
      polls++;
      if (power_read !== 32'h0 && !(status & TRACKING)) begin
        fail($sformatf("PILOT_POWER %0d before the handover after soft_rst_bb", power_read));
      end
    end while (power_read === 32'h0 && polls < 2000);
    if (!dump_power(power_read)) fail($sformatf("first PILOT_POWER %0d after soft_rst_bb is no dump of the pilot", power_read));
    $display("PILOT_POWER 0 for %0d polls after soft_rst_bb, then %0d", polls - 1, power_read);
  endtask

  task automatic power_in_out_reset();
    logic [31:0] held;
    track_pilot();

    // both ways out of TRACK that the registers give, on either side of the pipe's reach
    exit_near_dump(ctrl_value | SEARCH_START, 5, "search started with 5 samples missing", held);
    wait_status_set(TRACKING, 3000, "handover after the search start");
    u_master.idle(40);
    search_after_low_dump();
    wait_status_set(TRACKING, 3000, "handover after the search start one edge after a low dump");
    u_master.idle(40);
    ctrl_value = CTRL_RESET;
    exit_near_dump(ctrl_value, 4, "track_enable cleared with 4 samples missing", held);
    if (!dump_power(held)) fail($sformatf("PILOT_POWER %0d after tracking is no dump of the pilot", held));
    $display("PILOT_POWER %0d through soft_rst_out", held);
    write_register(ADDR_CTRL, ctrl_value | SOFT_RST_OUT);
    expect_power(held, "soft_rst_out held");
    u_master.idle(24);
    expect_power(held, "soft_rst_out held for 24 cycles");
    write_ctrl_read_power(ctrl_value, "PILOT_POWER after soft_rst_out");
    if (power_read !== held) fail($sformatf("PILOT_POWER %0d in the first cycle after soft_rst_out, expected %0d", power_read, held));
  endtask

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
    int polls;
    int tracking_polls;
    bit handed_over;
    bit held_known;
    logic [31:0] held_power;
    bit burst_done;
    int power_reads;

    load_case("drift");
    $readmemh({case_dir, "/", text_of("true_word_file")}, true_words, 0, stimulus_pairs - 1);
    tolerance = parameter_of("lock_tolerance");
    light_return = parameter_of("light_return_pair");
    use_power_band("model_track_power_", 16);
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
    polls = 0;
    tracking_polls = 0;
    handed_over = 0;
    held_known = 0;
    burst_done = 0;
    power_reads = 0;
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

      // PILOT_POWER on every fourth poll. Six tracking polls (36 edges) leave room for the first
      // dump after a handover, and a read in the light is then a dump's power. Outside TRACK the
      // value stays that of the last dump, which is 0 before the first handover and after the
      // loss the power of the dump that was lost, below LOSS_THRESHOLD.
      polls++;
      tracking_polls = (poll_status & TRACKING) ? tracking_polls + 1 : 0;
      if (tracking_polls > 0) handed_over = 1;
      if (polls % 4 == 0) begin
        read_power();
        power_reads++;
        if (!(poll_status & TRACKING)) begin
          if (!held_known) begin
            held_known = 1;
            held_power = power_read;
            if (!handed_over && power_read !== 32'h0) fail($sformatf("PILOT_POWER %0d before the first handover", power_read));
            if (loss_seen && power_read >= parameter_of("loss_threshold")) begin
              fail($sformatf("PILOT_POWER %0d after the loss, not below LOSS_THRESHOLD", power_read));
            end
          end else if (power_read !== held_power) begin
            fail($sformatf("PILOT_POWER changed from %0d to %0d outside TRACK at pair %0d", held_power, power_read,
                           poll_word_pair));
            held_power = power_read;
          end
        end else begin
          held_known = 0;
          if (tracking_polls >= 6 && locked && !dark_at(poll_word_pair) && !dark_at(poll_word_pair - 512)
              && !dump_power(power_read)) begin
            fail($sformatf("PILOT_POWER %0d at pair %0d is no dump within %0d +/- %0d", power_read, poll_word_pair,
                           power_mean, power_tolerance));
          end
        end
      end

      // reads back to back in steady tracking, which meet dump updates
      if (!burst_done && locked && tracking_polls >= 6 && poll_word_pair > first_lock_pair + 512
          && poll_word_pair + 1024 < parameter_of("dark_first_pair")) begin
        burst_done = 1;
        power_burst(48, 7, "drift, tracking");
      end
    end
    $display("%0d reads of PILOT_POWER in the polls", power_reads);
    if (!burst_done) fail("no back-to-back reads of PILOT_POWER while tracking");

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
    inverted_element_run(4, 9'h180);
    words_through_test_mode();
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
    use_power_band("model_track_power_", 16);
    while (found_pair < 0 && current_pair() + stream_offset < light_return + 24576) begin
      poll_loop();
      read_register(ADDR_SEARCH_RESULT, data);

      // no dump since the pin reset until a handover: the power is 0 through the dark searches
      if (!(poll_status & TRACKING)) expect_power(32'h0, "PILOT_POWER before the first handover");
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
      u_master.idle(40);
      expect_dump_power("tracking after the dark");
    end

    // soft_rst_bb clears the loop and its results, and its release with track_enable at 1 is a
    // rising track_enable to the loop, so a search starts at the next edge
    write_register(ADDR_CTRL, 32'(parameter_of("track_enable_ctrl")) | SOFT_RST_BB);
    expect_register(ADDR_STATUS, 32'h0, TRACKING | SEARCHING, "loop state in soft_rst_bb");
    expect_register(ADDR_SEARCH_RESULT, 32'h0, 32'h000003FF, "search bin in soft_rst_bb");
    expect_register(ADDR_SEARCH_RESULT, 32'h0, 32'hFFFF0000, "miss count in soft_rst_bb");
    expect_register(ADDR_PEAK_POWER, 32'h0, 32'hFFFFFFFF, "PEAK_POWER in soft_rst_bb");
    expect_power(32'h0, "PILOT_POWER in soft_rst_bb");
    write_register(ADDR_STATUS, START_IGNORED);
    write_ctrl_read_power(32'(parameter_of("track_enable_ctrl")), "PILOT_POWER after soft_rst_bb");
    if (power_read !== 32'h0) fail($sformatf("PILOT_POWER %0d in the first cycle after soft_rst_bb", power_read));
    expect_register(ADDR_STATUS, SEARCHING, TRACKING | SEARCHING | START_IGNORED,
                    "search after soft_rst_bb released with track_enable at 1");
    u_master.idle(200);
    expect_power(32'h0, "PILOT_POWER in the search after soft_rst_bb");
    inverted_element_run(5, 9'h1FF);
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

  // PILOT_POWER once the loop has left TRACK, which no dump changes until the next handover
  logic [31:0] idle_power;
  bit idle_power_known = 0;

  // A beat beyond the edge of the drift range is handed over from a search near the edge, so the
  // coarse word lies beyond the limit, and every loop word from the handover on must be clamped.
  task automatic clamp_side(input logic [23:0] if_value, input logic [23:0] limit, input bit upper);
    logic [31:0] data;
    logic [23:0] words [$];
    longint start_pair;
    int at_limit;
    int beyond;

    write_register(ADDR_IF_WORD, {8'd0, if_value});
    write_register(ADDR_CTRL, CTRL_RESET | TRACK_ENABLE);
    start_pair = current_pair();
    while (current_pair() < start_pair + 24576 && words.size() < 150) begin
      poll_loop();
      if (poll_status & TRACKING) begin
        words.push_back(poll_word[23:0]);
      end else if (words.size() == 0) begin
        if (poll_word[23:0] !== if_value) fail($sformatf("word in use %06h before the handover, IF_WORD %06h", poll_word[23:0], if_value));
        if (idle_power_known) expect_power(idle_power, "PILOT_POWER in the search before the handover");
      end
    end
    read_register(ADDR_SEARCH_RESULT, data);
    at_limit = 0;
    beyond = 0;
    foreach (words[i]) begin
      if (words[i] == limit) at_limit++;
      if (upper ? words[i] > limit : words[i] < limit) begin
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
    read_power();
    if (power_read === 32'h0) fail("PILOT_POWER 0 after tracking");
    idle_power = power_read;
    idle_power_known = 1;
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
    expect_power(idle_power, "PILOT_POWER after a search with track_enable cleared");

    // a core soft reset in the capture stops the z samples, and the search waits for them
    write_register(ADDR_CTRL, CTRL_RESET | SEARCH_START);
    u_master.idle(300);
    write_register(ADDR_CTRL, CTRL_RESET | SOFT_RST_CORE);
    u_master.idle(50);
    write_register(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_STATUS, SEARCHING, SEARCHING, "search through a core soft reset");
    wait_status_clear(SEARCHING, 3000, "search through a core soft reset");
    expect_power(idle_power, "PILOT_POWER after a search through a core soft reset");
    inverted_element_run(3, 9'h1FF);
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
    inverted_element_run(4, 9'h1FF);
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
  // COEF_SEL writes then leave one load waiting, which takes the last selection, and the third
  // write is moved over the cycle in which the second load starts, so that its own load follows
  // the second one in some trial. The trials also move the second set's adoption across the first
  // output after the reset.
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

  // memory BIST
  // D - B of a full run (0) and a read-only run (1) lies within these bounds over the runs so far.
  // A read sampled at edge s returns the status before s, so busy there puts D at s or later and
  // done puts D before s. Reads come every three edges, so each run leaves three candidates, and
  // the next run places its reads to split them.
  longint run_low [2] = '{0, 0};
  longint run_high [2] = '{longint'(1) << 40, longint'(1) << 40};
  bit report_run_length = 0;
  bit run_length_reported = 0;
  longint mbist_b = -1;
  longint mbist_b_core = -1;
  int mbist_kind = 0;
  logic [31:0] start_status = '0;

  function automatic logic [31:0] mbist_result(input logic [8:0] failed, input int element, input bit solid,
                                               input int address);
    return MBIST_DONE | {7'd0, failed, 16'd0} | (32'(address) << 8) | (32'(solid) << 7) | (32'(element) << 4);
  endfunction

  function automatic logic [11:0] coefficient_address(input int carrier, input int index);
    return (carrier == 0 ? ADDR_COEF0 : ADDR_COEF1) + 12'(8 * index);
  endfunction

  task automatic expect_coefficient(input int carrier, input int index, input logic [45:0] value, input string label);
    expect_register(coefficient_address(carrier, index), value[31:0], 32'hFFFFFFFF,
                    $sformatf("%s, carrier %0d word %0d low", label, carrier, index));
    expect_register(coefficient_address(carrier, index) + 12'h4, {18'd0, value[45:32]}, 32'hFFFFFFFF,
                    $sformatf("%s, carrier %0d word %0d high", label, carrier, index));
  endtask

  task automatic expect_coefficients_zero(input string label);
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int w = 0; w < 32; w++) expect_coefficient(carrier, w, 46'h0, label);
    end
  endtask

  // the read that follows the start's write response, judged against the run's result
  task automatic mbist_started(input logic [31:0] fields);
    mbist_b = u_master.write_effect_edge;
    mbist_b_core = u_master.write_handshake_core_edge + 2;
    mbist_kind = fields[16];
    read_register(ADDR_MBIST_STATUS, start_status);
    expect_register(ADDR_MBIST_CTRL, fields & MBIST_CTRL_FIELDS, 32'hFFFFFFFF, "MBIST_CTRL of the run");
  endtask

  task automatic mbist_start(input logic [31:0] fields);
    write_register(ADDR_MBIST_CTRL, fields | MBIST_START);
    mbist_started(fields);
  endtask

  // polls that end at done, placed against the bounds of the earlier runs
  task automatic mbist_wait(output logic [31:0] status);
    longint nominal;
    longint cut;
    longint offset;
    longint last_busy;
    longint first_done;
    string kind;

    kind = mbist_kind ? "read-only" : "full";
    nominal = mbist_kind ? READ_ONLY_RUN_EDGES : FULL_RUN_EDGES;
    cut = run_high[mbist_kind] - run_low[mbist_kind] < 3 ? (run_low[mbist_kind] + run_high[mbist_kind] + 1) / 2 : nominal;
    offset = cut - 12;
    while (u_master.edge_count > mbist_b + offset - 2) offset += 3;
    last_busy = 0;
    first_done = -1;
    status = '0;
    while (first_done < 0 && offset <= nominal + 300) begin
      while (u_master.edge_count < mbist_b + offset - 2) u_master.idle(1);
      read_register(ADDR_MBIST_STATUS, status);
      offset = u_master.read_sample_edge - mbist_b;
      if ((status & (MBIST_BUSY | MBIST_DONE)) == MBIST_BUSY) begin
        last_busy = offset;
      end else if ((status & (MBIST_BUSY | MBIST_DONE)) == MBIST_DONE) begin
        first_done = offset;
      end else begin
        fail($sformatf("MBIST_STATUS %08h at B+%0d of a %s run", status, offset, kind));
        return;
      end
      offset += 3;
    end
    if (first_done < 0) begin
      fail($sformatf("%s run still busy at B+%0d", kind, offset - 3));
      return;
    end
    if (nominal < last_busy || nominal > first_done - 1) begin
      fail($sformatf("%s run ended between B+%0d and B+%0d, expected D = B+%0d", kind, last_busy, first_done - 1, nominal));
    end
    if (last_busy > run_low[mbist_kind]) run_low[mbist_kind] = last_busy;
    if (first_done - 1 < run_high[mbist_kind]) run_high[mbist_kind] = first_done - 1;
    if (run_low[mbist_kind] > run_high[mbist_kind]) begin
      fail($sformatf("%s runs differ in length: one busy at B+%0d, one done before B+%0d", kind, run_low[mbist_kind],
                     run_high[mbist_kind] + 1));
    end
    if (mbist_kind == 0 && report_run_length && !run_length_reported && run_low[0] == run_high[0]) begin
      run_length_reported = 1;
      $display("full run: busy at B+%0d, done at B+%0d", run_low[0], run_low[0] + 1);
      $display("FIGURE mbist_cycles %0d", run_low[0]);
    end
  endtask

  task automatic mbist_finish(input logic [31:0] expected, input string label);
    logic [31:0] status;
    mbist_wait(status);
    if (status !== expected) fail($sformatf("%s: MBIST_STATUS %08h, expected %08h", label, status, expected));

    // After the start the status shows busy alone, and no result of the run before. Compares of
    // SRAMs 0 to 6 begin at B+2, so a run that fails at its first address may show that already.
    if ((start_status & ~32'h007FFFF0) !== MBIST_BUSY || (start_status[22:4] & ~expected[22:4]) != 0) begin
      fail($sformatf("%s: MBIST_STATUS %08h after the start", label, start_status));
    end
  endtask

  task automatic mbist_run(input logic [31:0] fields, input logic [31:0] expected, input string label);
    mbist_start(fields);
    mbist_finish(expected, label);
  endtask

  // refused starts
  task automatic expect_refused(input logic [31:0] previous, input logic [31:0] fields, input string label);
    expect_register(ADDR_MBIST_STATUS, previous | MBIST_REFUSED, 32'hFFFFFFFF, label);
    expect_register(ADDR_MBIST_CTRL, fields & MBIST_CTRL_FIELDS, 32'hFFFFFFFF, {label, ", fields taken"});
    u_master.idle(20);
    expect_register(ADDR_MBIST_STATUS, previous | MBIST_REFUSED, 32'hFFFFFFFF, {label, ", nothing started"});
  endtask

  task automatic refused_start(input logic [31:0] fields, input string label);
    logic [31:0] previous;
    read_register(ADDR_MBIST_STATUS, previous);
    write_register(ADDR_MBIST_CTRL, fields | MBIST_START);
    expect_refused(previous, fields, label);
  endtask

  // the start's edge B samples coef_loading, which the COEF_SEL write set three edges earlier
  task automatic refused_in_load(input logic [31:0] coef_sel, input logic [31:0] fields);
    logic [31:0] previous;
    logic [31:0] status;
    logic [1:0] response;
    bit aborted;
    read_register(ADDR_MBIST_STATUS, previous);
    write_register(ADDR_COEF_SEL, coef_sel);
    fork
      write_register(ADDR_MBIST_CTRL, fields | MBIST_START);
      u_master.read(ADDR_STATUS, status, response, aborted);
    join
    if (u_master.read_sample_edge != u_master.write_effect_edge) fail("STATUS read not sampled at the start's edge B");
    if (aborted || !(status & COEF_LOADING)) fail($sformatf("STATUS %08h at the start's edge B, expected coef_loading", status));
    expect_refused(previous, fields, "start during a set load");
    wait_status_clear(COEF_LOADING, 200, "set load beside a refused start");
  endtask

  // a coefficient read whose rvalid is held over the start's edge B
  task automatic refused_beside_held_read(input int carrier, input int index, input logic [31:0] word,
                                          input logic [31:0] fields);
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    read_register(ADDR_MBIST_STATUS, previous);
    u_master.rready = 1'b0;
    fork
      u_master.read(coefficient_address(carrier, index), data, response, aborted);
      begin
        u_master.idle(3);
        write_register(ADDR_MBIST_CTRL, fields | MBIST_START);
        u_master.rready = 1'b1;
      end
    join
    if (aborted || response !== 2'b00 || data !== word) begin
      fail($sformatf("held coefficient read beside a start gave %08h, response %b", data, response));
    end
    expect_refused(previous, fields, "start while a coefficient read waits for its rvalid handshake");
  endtask

  // a coefficient read handshaken with the start, one edge before B, is still open at B
  task automatic refused_beside_read(input int carrier, input int index, input logic [31:0] word,
                                     input logic [31:0] fields);
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    read_register(ADDR_MBIST_STATUS, previous);
    fork
      write_register(ADDR_MBIST_CTRL, fields | MBIST_START);
      u_master.read(coefficient_address(carrier, index), data, response, aborted);
    join
    if (u_master.read_address_edge != u_master.write_handshake_edge) fail("coefficient read not handshaken with the start");
    if (aborted || response !== 2'b00 || data !== word) begin
      fail($sformatf("coefficient read handshaken with a start gave %08h, response %b", data, response));
    end
    expect_refused(previous, fields, "start with a coefficient read handshaken one edge before B");
  endtask

  // a coefficient read handshaken at the start's edge B goes ahead of the run
  task automatic start_beside_read(input logic [31:0] fields, input int carrier, input int index, input logic [31:0] word);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    fork
      write_register(ADDR_MBIST_CTRL, fields | MBIST_START);
      begin
        u_master.idle(1);
        u_master.read(coefficient_address(carrier, index), data, response, aborted);
      end
    join
    if (u_master.read_address_edge != u_master.write_effect_edge) fail("coefficient read not handshaken at the start's edge B");
    if (aborted || response !== 2'b00 || data !== word) begin
      fail($sformatf("coefficient read at the start's edge B gave %08h, response %b", data, response));
    end
    mbist_started(fields);
  endtask

  // accesses in a run
  task automatic coefficient_refused_in_run(input int carrier, input int index);
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    address = coefficient_address(carrier, index);
    for (int half = 0; half < 2; half++) begin
      u_master.read(address + 12'(4 * half), data, response, aborted);
      if (aborted || response !== 2'b10 || data !== 32'h0) begin
        fail($sformatf("coefficient read of %03h in a run gave %08h, response %b", address + 12'(4 * half), data, response));
      end
    end
    u_master.write(address, 32'hFFFFFFFF, 4'hF, 0, 0, response, aborted);
    if (aborted || response !== 2'b10) fail($sformatf("coefficient write to %03h in a run answered %b", address, response));
    u_master.write(address + 12'h4, 32'h00003FFF, 4'hF, 1, 1, response, aborted);
    if (aborted || response !== 2'b10) fail($sformatf("coefficient write to %03h in a run answered %b", address + 12'h4, response));
  endtask

  task automatic coef_sel_refused_in_run(input logic [31:0] kept);
    logic [1:0] response;
    bit aborted;
    u_master.write(ADDR_COEF_SEL, kept ^ 32'h00000033, 4'hF, 2, 1, response, aborted);
    if (aborted || response !== 2'b10) fail($sformatf("COEF_SEL write in a run answered %b", response));
    expect_register(ADDR_STATUS, 32'h0, COEF_LOADING, "COEF_SEL write in a run");
    expect_register(ADDR_COEF_SEL, kept, 32'hFFFFFFFF, "COEF_SEL written in a run");
    u_master.idle(10);
    expect_register(ADDR_STATUS, 32'h0, COEF_LOADING, "COEF_SEL write in a run, later");
  endtask

  task automatic second_start_in_run(input logic [31:0] fields);
    write_register(ADDR_MBIST_CTRL, MBIST_START | READ_ONLY | INVERT | 32'h00000001);
    write_register(ADDR_MBIST_CTRL, 32'h0);
    expect_register(ADDR_MBIST_CTRL, fields & MBIST_CTRL_FIELDS, 32'hFFFFFFFF, "MBIST_CTRL written in a run");
    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY, 32'hFFFFFFFF, "second start in a run");
  endtask

  // clk_bb edges from a release of the baseband reset to the first read that shows the table
  task automatic twiddle_reload(input longint release_at, output longint edges);
    logic [31:0] status;
    edges = -1;
    for (int polls = 0; polls < 400 && edges < 0; polls++) begin
      read_register(ADDR_STATUS, status);
      if (status & TWIDDLE_READY) edges = u_master.read_sample_edge - release_at;
    end
    if (edges < 0) fail("twiddle table not loaded within 400 polls");
  endtask

  // read-only backgrounds: bit i of checkerboard word a is 1 where i + a is odd
  function automatic logic [45:0] background_word(input int address, input bit checkerboard, input bit inverse);
    logic [45:0] word;
    for (int i = 0; i < 46; i++) word[i] = (checkerboard && (i + address) % 2 == 1) ^ inverse;
    return word;
  endfunction

  task automatic write_background(input int carrier, input bit checkerboard, input bit inverse);
    for (int w = 0; w < 32; w++) write_coefficient(carrier, w, background_word(w, checkerboard, inverse));
  endtask

  // Read-only runs over words planted in the coefficient SRAMs after a full run. The collar
  // reduces the even and the odd bits of a word by AND where it expects 1 and by OR where it
  // expects 0, and each flipped bit below leans on one of these four reductions. On a written
  // background only the coefficient SRAMs are selected, since the others still hold zeros.
  task automatic planted_words();
    logic [1:0] response;
    bit aborted;

    // solid zeros on all nine, one even bit set, written again in the run
    write_coefficient(1, 17, 46'h10);
    mbist_start(SELECT_ALL | READ_ONLY);
    coefficient_refused_in_run(1, 17);
    mbist_finish(mbist_result(9'h040, 0, 1, 17), "carrier 1 word 17 with bit 4 set");
    expect_coefficient(1, 17, 46'h10, "word written in a read-only run");

    // the low staging register kept the last low half taken
    u_master.write(coefficient_address(1, 17) + 12'h4, 32'h0, 4'hF, 0, 0, response, aborted);
    if (aborted || response !== 2'b00) fail($sformatf("high-half write after a run answered %b", response));
    expect_coefficient(1, 17, 46'h10, "low staging register after a run");

    // one odd bit set, then that SRAM left out of the select
    write_coefficient(1, 17, 46'h0);
    write_coefficient(0, 6, 46'h2_0000_0000);
    mbist_run(SELECT_ALL | READ_ONLY, mbist_result(9'h020, 0, 1, 6), "carrier 0 word 6 with bit 33 set");
    mbist_run((SELECT_ALL & ~32'h020) | READ_ONLY, MBIST_DONE, "carrier 0 word 6 with bit 33 set, not selected");
    write_coefficient(0, 6, 46'h0);

    // solid ones, an even bit cleared in carrier 0 and an odd one in carrier 1
    write_background(0, 0, 1);
    write_background(1, 0, 1);
    write_coefficient(0, 9, background_word(9, 0, 1) ^ (46'd1 << 12));
    write_coefficient(1, 22, background_word(22, 0, 1) ^ (46'd1 << 45));
    mbist_run(SELECT_COEFFICIENTS | READ_ONLY | INVERSE, mbist_result(9'h060, 0, 1, 9), "solid ones with a bit cleared");

    // checkerboard: even bit 2 set in even word 4, even bit 40 cleared in odd word 7
    write_background(0, 1, 0);
    write_background(1, 1, 0);
    write_coefficient(0, 4, background_word(4, 1, 0) ^ (46'd1 << 2));
    write_coefficient(1, 7, background_word(7, 1, 0) ^ (46'd1 << 40));
    mbist_run(SELECT_COEFFICIENTS | READ_ONLY | CHECKERBOARD, mbist_result(9'h060, 0, 0, 4), "checkerboard with a bit flipped");

    // inverse checkerboard: odd bit 13 set in even word 10, odd bit 31 cleared in odd word 21
    write_background(0, 1, 1);
    write_background(1, 1, 1);
    write_coefficient(0, 10, background_word(10, 1, 1) ^ (46'd1 << 13));
    write_coefficient(1, 21, background_word(21, 1, 1) ^ (46'd1 << 31));
    mbist_run(SELECT_COEFFICIENTS | READ_ONLY | CHECKERBOARD | INVERSE, mbist_result(9'h060, 0, 0, 10),
              "inverse checkerboard with a bit flipped");
    write_coefficient(0, 10, background_word(10, 1, 1));
    write_coefficient(1, 21, background_word(21, 1, 1));
    mbist_run(SELECT_COEFFICIENTS | READ_ONLY | CHECKERBOARD | INVERSE, MBIST_DONE, "inverse checkerboard");
    mbist_run(32'h020 | READ_ONLY | CHECKERBOARD, mbist_result(9'h020, 0, 0, 0), "checkerboard against its inverse");

    // the other seven still hold zeros: invert fails them whatever element it names, and undoes inverse
    mbist_run(32'h19F | READ_ONLY | INVERT | (32'd3 << 24), mbist_result(9'h19F, 0, 1, 0), "inverted read-only run");
    mbist_run(32'h19F | READ_ONLY | INVERSE | INVERT, MBIST_DONE, "read-only run with inverse and invert");
  endtask

  // Runs in the coefficient case, whose second set is in use: refused starts, each after a run
  // that clears refused, a full run beside refused coefficient accesses, the planted words, and a
  // read-only run in which soft_rst_bb is cleared. The datapath must then start at its D with the
  // set staged before the runs, so pair 0 of the case meets the second core edge after D, and the
  // sets written after the runs must give the model's outputs.
  task automatic coefficient_runs();
    logic [31:0] before_sel;
    before_sel = 32'(parameter_of("before_coef_sel"));

    refused_start(SELECT_ALL | INVERT, "start with soft_rst_bb at 0");
    write_register(ADDR_CTRL, ctrl_value | SOFT_RST_BB);
    u_lane0.quiet(12.0 * period_ns);
    u_lane1.quiet(12.0 * period_ns);
    mbist_run(READ_ONLY, MBIST_DONE, "read-only run with nothing selected");
    refused_in_load(before_sel, SELECT_ALL | CHECKERBOARD);
    mbist_run(READ_ONLY | INVERT, MBIST_DONE, "inverted read-only run with nothing selected");
    refused_beside_held_read(0, 3, coefficient_words[3][31:0], 32'h00000060);
    mbist_run(READ_ONLY, MBIST_DONE, "read-only run with nothing selected");
    refused_beside_read(1, 14, coefficient_words[14][31:0], 32'h00000003);
    expect_coefficient(0, 3, coefficient_words[3][45:0], "after refused starts");
    expect_coefficient(1, 14, coefficient_words[14][45:0], "after refused starts");

    start_beside_read(SELECT_ALL, 0, 3, coefficient_words[3][31:0]);
    coefficient_refused_in_run(0, 5);
    coefficient_refused_in_run(1, 12);
    coef_sel_refused_in_run(before_sel);
    second_start_in_run(SELECT_ALL);
    expect_register(ADDR_STATUS, 32'h0, TWIDDLE_READY | COEF_LOADING, "STATUS in a run");
    mbist_finish(MBIST_DONE, "full run beside coefficient accesses");
    expect_coefficients_zero("after a full run");
    planted_words();

    // soft_rst_bb cleared in a read-only run
    u_lane0.load(lane_file("before_", 0), lane_outputs(), "", 0);
    u_lane1.load(lane_file("before_", 1), lane_outputs(), "", 0);
    mbist_start(32'h19F | READ_ONLY);
    next_start = mbist_b_core + 2 * READ_ONLY_RUN_EDGES + 2;
    write_register(ADDR_CTRL, ctrl_value);
    expect_register(ADDR_CTRL, ctrl_value, 32'h00000373, "CTRL written in a run");
    u_lane0.restart(u_lane0.EXACT);
    u_lane1.restart(u_lane1.EXACT);
    mbist_finish(MBIST_DONE, "read-only run with soft_rst_bb cleared");
    wait_outputs(100, 3000);

    // sets written after the runs
    write_coefficient_sets();
    u_lane0.load(lane_file("before_", 0), lane_outputs(), lane_file("after_", 0), lane_outputs());
    u_lane1.load(lane_file("before_", 1), lane_outputs(), lane_file("after_", 1), lane_outputs());
    u_lane0.mode = u_lane0.EITHER;
    u_lane1.mode = u_lane1.EITHER;
    u_lane0.switch_deadline = 0;
    u_lane1.switch_deadline = 0;
    load_set(32'(parameter_of("after_coef_sel")));
    wait_outputs(u_lane0.index + 20, 4000);
    if (!u_lane0.switched || !u_lane1.switched) fail("a lane never switched to the sets written after the runs");
    $display("sets written after the runs from output %0d on lane 0 and %0d on lane 1", u_lane0.first_new_index,
             u_lane1.first_new_index);
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
  endtask

  // the main full run, before the pilot search of the pin reset run
  task automatic full_run_before_pilot();
    longint reload;
    report_run_length = 1;
    write_register(ADDR_CTRL, ctrl_value | SOFT_RST_BB);
    u_lane0.quiet(12.0 * period_ns);
    u_lane1.quiet(12.0 * period_ns);
    wait_status_clear(COEF_LOADING, 200, "set load before the run");
    mbist_run(SELECT_ALL, MBIST_DONE, "full run on all nine");
    expect_coefficients_zero("after a full run");
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    write_register(ADDR_CTRL, ctrl_value);
    twiddle_reload(u_master.write_effect_edge, reload);
    $display("twiddle table loaded by edge B'+%0d after the full run", reload);
  endtask

  // a pin reset in a run, then the test program's full and inverted runs, a passing run after the
  // inverted one, and a refused start that keeps the result of a failing run
  task automatic pin_reset_in_run();
    write_register(ADDR_CTRL, CTRL_RESET | SOFT_RST_BB);
    mbist_start(SELECT_ALL);
    u_master.idle(1500);
    expect_register(ADDR_MBIST_STATUS, MBIST_BUSY, 32'hFFFFFFFF, "run before the pin reset");
    pin_reset(3, 0.6, 10);
    u_lane0.restart(u_lane0.ZERO);
    u_lane1.restart(u_lane1.ZERO);
    first_access_after_pin_reset(ADDR_PILOT_WORD, 32'h0, ADDR_MBIST_STATUS, 32'h0);
    expect_register(ADDR_MBIST_CTRL, MBIST_CTRL_RESET, 32'hFFFFFFFF, "MBIST_CTRL after a pin reset in a run");
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFFFFFF, "MBIST_STATUS after a pin reset in a run");
    expect_register(ADDR_CTRL, CTRL_RESET, 32'hFFFFFFFF, "CTRL after a pin reset in a run");

    write_register(ADDR_CTRL, CTRL_RESET | SOFT_RST_BB);
    mbist_run(SELECT_ALL, 32'h00000002, "test program, full run");
    mbist_run(SELECT_ALL | INVERT, 32'h01FF0012, "test program, inverted run");
    mbist_run(SELECT_ALL | READ_ONLY, MBIST_DONE, "read-only run after the inverted run");
    mbist_run(SELECT_ALL | READ_ONLY | INVERT, mbist_result(9'h1FF, 0, 1, 0), "inverted read-only run");
    write_register(ADDR_CTRL, CTRL_RESET);
    refused_start(SELECT_ALL, "start after a failing run with soft_rst_bb at 0");
    if (!run_length_reported) begin
      fail($sformatf("full run length not pinned down: busy at B+%0d, done before B+%0d", run_low[0], run_high[0] + 1));
    end
  endtask

  // soft_rst_bb cleared in a full run with track_enable at 1: the search starts at the edge after D, the table
  // loads as long after D as after a plain release, and the pilot is found again
  task automatic release_in_run();
    longint reload;
    longint reload_after_run;
    write_register(ADDR_STATUS, START_IGNORED);
    write_register(ADDR_CTRL, ctrl_value | SOFT_RST_BB);
    write_register(ADDR_CTRL, ctrl_value);
    twiddle_reload(u_master.write_effect_edge, reload);
    write_register(ADDR_CTRL, ctrl_value | SOFT_RST_BB);
    wait_status_clear(COEF_LOADING, 200, "set load before the run");
    mbist_start(SELECT_ALL);
    u_master.idle(100);
    write_register(ADDR_CTRL, ctrl_value);
    expect_register(ADDR_CTRL, ctrl_value, 32'h00000373, "CTRL written in a run");
    write_register(ADDR_CTRL, ctrl_value | SEARCH_START);
    for (int i = 0; i < 3; i++) begin
      expect_register(ADDR_STATUS, 32'h0, TRACKING | SEARCHING | TWIDDLE_READY | START_IGNORED,
                      "soft_rst_bb cleared in a run");
      expect_power(32'h0, "soft_rst_bb cleared in a run");
      u_master.idle(1500);
    end
    stream_offset = 0;
    next_start = mbist_b_core + 2 * FULL_RUN_EDGES + 2;
    mbist_finish(MBIST_DONE, "full run with soft_rst_bb cleared");
    expect_register(ADDR_STATUS, SEARCHING, TRACKING | SEARCHING | TWIDDLE_READY | START_IGNORED, "search started at D");
    twiddle_reload(mbist_b + FULL_RUN_EDGES, reload_after_run);
    $display("twiddle table loaded by edge B'+%0d after a release, by D+%0d after a release in a run", reload,
             reload_after_run);
    if (reload_after_run < reload - 3 || reload_after_run > reload + 3) begin
      fail($sformatf("twiddle table loaded by D+%0d after a release in a run, by B'+%0d after a plain release",
                     reload_after_run, reload));
    end
    wait_status_set(TRACKING, 3000, "handover after a run");
  endtask

  // one element inverted; the record names the first failing compare of SRAMs 0 to 6, at the
  // element's first address, which is 31 for M3 and M4 in the coefficient SRAMs alone
  task automatic inverted_element_run(input int element, input logic [8:0] select);
    int address;
    logic [31:0] expected;
    write_register(ADDR_CTRL, ctrl_value | SOFT_RST_BB);
    u_lane0.quiet(12.0 * period_ns);
    u_lane1.quiet(12.0 * period_ns);
    wait_status_clear(COEF_LOADING, 200, "set load before the run");
    address = (element == 3 || element == 4) ? (select[4:0] != 0 ? 255 : 31) : 0;
    expected = select[6:0] != 0 ? mbist_result(select, element, 0, address) : mbist_result(select, 0, 0, 0);
    mbist_run({23'd0, select} | INVERT | (32'(element) << 24), expected,
              $sformatf("M%0d inverted with select %03h", element, select));
  endtask

  // register behaviour: fields, strobes, the start's byte, refusal with soft_rst_bb at 0, and runs
  // with nothing selected
  task automatic mbist_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    write_register(ADDR_MBIST_CTRL, 32'h0);
    expect_register(ADDR_MBIST_CTRL, 32'h0, 32'hFFFFFFFF, "MBIST_CTRL written 0");
    u_master.write(ADDR_MBIST_CTRL, 32'hFFFFFFFF, 4'b0111, 0, 0, response, aborted);
    if (aborted || response !== 2'b00) fail($sformatf("strobed MBIST_CTRL write answered %b", response));
    expect_register(ADDR_MBIST_CTRL, 32'h001701FF, 32'hFFFFFFFF, "MBIST_CTRL without byte 3");
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFFFFFF, "start without byte 3");
    u_master.write(ADDR_MBIST_CTRL, 32'h7F000000, 4'b1000, 1, 1, response, aborted);
    if (aborted || response !== 2'b00) fail($sformatf("strobed MBIST_CTRL write answered %b", response));
    expect_register(ADDR_MBIST_CTRL, 32'h071701FF, 32'hFFFFFFFF, "MBIST_CTRL byte 3");
    expect_register(ADDR_MBIST_STATUS, 32'h0, 32'hFFFFFFFF, "MBIST_CTRL byte 3 without start");
    refused_start(32'h000100AA, "start with soft_rst_bb at 0");
    write_register(ADDR_MBIST_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_MBIST_STATUS, MBIST_REFUSED, 32'hFFFFFFFF, "MBIST_STATUS written");
    u_master.read(12'h04C, data, response, aborted);
    if (aborted || response !== 2'b10 || data !== 32'h0) fail($sformatf("read of unmapped 04C gave %08h, response %b", data, response));
    u_master.write(12'h04C, 32'hFFFFFFFF, 4'hF, 0, 0, response, aborted);
    if (aborted || response !== 2'b10) fail($sformatf("write to unmapped 04C answered %b", response));

    write_register(ADDR_CTRL, CTRL_RESET | SOFT_RST_BB);
    mbist_run(READ_ONLY, MBIST_DONE, "read-only run with nothing selected");
    mbist_run(READ_ONLY | INVERT, MBIST_DONE, "inverted read-only run with nothing selected");
    write_register(ADDR_CTRL, CTRL_RESET);
  endtask

  // SRAM words through test mode
  // Every SRAM holds the zeros of a full run. In test mode the bus, which runs on scan_clk, clears
  // soft_rst_bb with track_enable set, so the datapath writes history, loads the twiddle table and
  // captures a search there. The macro gates must keep all of it from the SRAMs, and a read-only run
  // after the exit finds every word still 0. The twiddle table is left out, since its reload
  // starts at e7 of the exit's release, before a write can set soft_rst_bb.
  localparam realtime SCAN_HALF_NS = 5.0;

  task automatic words_through_test_mode();
    bit scanning;
    mbist_run(SELECT_ALL, MBIST_DONE, "full run before test mode");
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    // the tone lasts through test mode, where the ADC pairs come at the rate of clk_core
    stimulus_pairs = 30000;
    write_tone(0, 30000, 24'h123456, 200.0);
    stream_offset = 0;
    next_start = core_edge + 2;
    u_master.idle(2);
    @(negedge clk_core);
    u_clocks.enable = 0;
    test_mode = 1'b1;
    scanning = 1;
    fork
      while (scanning) begin
        #(SCAN_HALF_NS) scan_clk = 1'b1;
        #(SCAN_HALF_NS) scan_clk = 1'b0;
      end
      begin
        u_master.idle(4);
        write_register(ADDR_CTRL, CTRL_RESET | TRACK_ENABLE);
        u_master.idle(1500);

        // exit: rst_n with four scan_clk edges, then test_mode with scan_clk low, then rst_n
        rst_n = 1'b0;
        stream_on = 0;
        next_start = -1;
        repeat (4) @(posedge scan_clk);
        scanning = 0;
      end
    join
    @(posedge clk_core);
    #(period_ns / 4.0);
    test_mode = 1'b0;
    repeat (8) @(negedge clk_core);
    u_clocks.enable = 1;
    rst_n = 1'b1;
    release_edge = core_edge;
    fork
      check_release();
    join_none
    first_access_after_pin_reset(ADDR_CTRL, CTRL_RESET | SOFT_RST_BB, ADDR_MBIST_STATUS, 32'h0);
    mbist_run((SELECT_ALL & ~32'h001) | READ_ONLY, MBIST_DONE, "SRAM words through test mode");
  endtask

  // pilot loop tests
  localparam logic [23:0] WORD_LOW = 24'h25F555;
  localparam logic [23:0] WORD_HIGH = 24'h5A0AAB;
  localparam logic [23:0] PILOT_TEN_BINS = 24'h40A000;

  // uniform noise of at most spread LSB on pairs first to end - 1
  task automatic add_noise(input int first, input int end_pair, input int spread);
    int sample;
    for (int k = first; k < end_pair; k++) begin
      for (int half = 0; half < 2; half++) begin
        sample = $signed(stimulus[k][10 * half +: 10]) + $urandom_range(2 * spread) - spread;
        stimulus[k][10 * half +: 10] = 10'(sample);
      end
    end
  endtask

  // the pilot at 96 LSB, ten bins above the reset IF_WORD
  task automatic make_pilot(input int pairs, input int spread);
    stimulus_pairs = pairs;
    stream_offset = 0;
    write_tone(0, pairs, PILOT_TEN_BINS, 96.0);
    add_noise(0, pairs, spread);
  endtask

  // traffic from a pin reset with the loop enabled once the twiddle table is loaded; the checks of
  // the last release end by its e11
  task automatic track_from_pin_reset(input logic [11:0] address, input logic [31:0] data,
                                      input logic [31:0] loss_threshold, input string label);
    wait (core_edge >= release_edge + 12);
    pin_reset(1, 0.3, 8);
    u_lane0.restart(u_lane0.IGNORE);
    u_lane1.restart(u_lane1.IGNORE);
    first_access_after_pin_reset(address, data, ADDR_CTRL, CTRL_RESET);
    write_register(ADDR_LOSS_THRESHOLD, loss_threshold);
    wait_status_set(TWIDDLE_READY, 400, {label, ", twiddle load"});
    write_register(ADDR_CTRL, CTRL_RESET | TRACK_ENABLE);
  endtask

  // a dump of M samples of the 96 LSB pilot gives (48 M)^2, here within 6%, which parts 16 samples from 15
  function automatic bit window_power(input logic [31:0] value, input int window);
    longint expected;
    longint difference;
    expected = 2304 * window * window;
    difference = longint'(value) - expected;
    if (difference < 0) difference = -difference;
    return difference <= expected * 6 / 100;
  endfunction

  // Reads of PILOT_POWER, each a dump of 16, until one phase of the grid of 16 edges explains every
  // change, with an update edge u at e(i-1) <= u < e(i). Equal reads rule out no phase, because two
  // dumps of the pilot often give equal powers after the shift by 4.
  task automatic find_grid(input string label, output int phase);
    bit fits [16];
    int count;
    int reads;
    logic [31:0] previous;
    longint previous_edge;
    longint first_update;

    foreach (fits[p]) fits[p] = 1;
    count = 16;
    read_power();
    for (reads = 1; reads < 120 && count > 1; reads++) begin
      previous = power_read;
      previous_edge = power_read_edge;
      read_power();
      if (!window_power(power_read, 16)) fail($sformatf("%s: PILOT_POWER %0d is no dump of 16 samples", label, power_read));
      if (power_read == previous) continue;
      count = 0;
      foreach (fits[p]) begin
        first_update = previous_edge + ((longint'(p) - previous_edge) % 16 + 16) % 16;
        if (first_update >= power_read_edge) fits[p] = 0;
        count += int'(fits[p]);
      end
    end
    phase = 0;
    foreach (fits[p]) if (fits[p]) phase = p;
    if (count != 1) fail($sformatf("%s: %0d phases of the update grid fit the reads of PILOT_POWER, expected one", label, count));
    $display("%s: update grid at phase %0d after %0d reads of PILOT_POWER", label, phase, reads);
  endtask

  // an edge counted from edge I, as I+n or I-n
  function automatic string from_dump(input longint offset);
    return offset < 0 ? $sformatf("I-%0d", -offset) : $sformatf("I+%0d", offset);
  endfunction

  // edge I of the next window of 16 whose last sample is integrated at least `margin` edges ahead,
  // two edges before its grid edge
  function automatic longint next_dump_edge(input int phase, input int margin);
    longint update_edge;
    update_edge = u_master.edge_count + margin + 2;
    update_edge += ((longint'(phase) - update_edge) % 16 + 16) % 16;
    return update_edge - 2;
  endfunction

  // A handover whose coarse word lies below the drift range. The word in use reads IF_WORD until the
  // handover and the lower limit from then on, through the first dumps.
  task automatic handover_below_range(input logic [23:0] if_value, input logic [31:0] loss_threshold, input int bin,
                                      input int first_pair, input string label);
    logic [31:0] data;
    longint handover_edge;
    int early;
    int clamped;
    int wrong;

    stream_offset = first_pair;
    track_from_pin_reset(ADDR_IF_WORD, {8'd0, if_value}, loss_threshold, label);
    handover_edge = -1;
    early = 0;
    clamped = 0;
    wrong = 0;
    while (clamped + wrong < 60 && u_master.edge_count < u_master.write_effect_edge + 8000) begin
      read_register(ADDR_IF_WORD_IN_USE, data);
      if (handover_edge < 0 && data[23:0] === if_value) continue;
      if (handover_edge < 0) handover_edge = u_master.read_sample_edge;
      if (u_master.read_sample_edge <= handover_edge + 16) early++;
      if (data[23:0] === WORD_LOW) begin
        clamped++;
      end else begin
        if (wrong == 0) begin
          fail($sformatf("%s: IF_WORD_IN_USE %06h at edge %0d after the handover, expected %06h%s", label, data[23:0],
                         u_master.read_sample_edge - handover_edge, WORD_LOW,
                         (data[23:0] < WORD_LOW || data[23:0] > WORD_HIGH) ? ", outside the drift range" : ""));
        end
        wrong++;
      end
    end
    read_register(ADDR_SEARCH_RESULT, data);
    $display("%s: bin %0d, %0d reads at the lower limit and %0d not, %0d of them within 16 edges of the handover",
             label, $signed(data[9:0]), clamped, wrong, early);
    if ($signed(data[9:0]) != bin) fail($sformatf("%s: search found bin %0d, expected %0d", label, $signed(data[9:0]), bin));
    if (handover_edge < 0) fail($sformatf("%s: no handover", label));
    if (early < 3) fail($sformatf("%s: %0d reads within 16 edges of the handover", label, early));
    expect_register(ADDR_STATUS, TRACKING, TRACKING | SEARCHING, {label, ", tracking"});
  endtask

  task automatic test_handover_clamp();
    stimulus_pairs = 24000;

    // a beat 60.2 bins below IF_WORD, then a real tone whose image below IF_WORD falls on bin -30;
    // LOSS_THRESHOLD is 0 for the tone, which no longer reaches the dumps at the lower limit
    write_tone(0, 12000, 24'h287555 - 24'd246579, 120.0);
    add_noise(0, 12000, 7);
    write_tone(12000, 24000, 24'h01DC00, 120.0);
    add_noise(12000, 24000, 3);
    for (int side = 0; side < 2; side++) begin
      if (side == 0) handover_below_range(24'h287555, 32'h00004000, -60, 0, "Fc 20 bins below the range");
      else handover_below_range(24'h000400, 32'h0, -30, 12000, "Fc below 0");
    end
  endtask

  // A new window length written with its edge B at the edge that integrates the n-th sample of a
  // window of 16, which starts after edge I. From n = 1 on, that window still dumps 16 samples at
  // I + 16 and the later ones take the new length. At n = 0 the new length starts at I + 1. The power
  // register follows each dump by two edges, so a read sampled after the boundary below shows the
  // first dump of M samples and no earlier read shows anything but dumps of 16.
  task automatic window_change_at(input int window, input int samples_in, input string label);
    int phase;
    longint dump_edge;
    longint boundary;
    logic [31:0] values [$];
    longint edges [$];
    int later;

    find_grid(label, phase);
    dump_edge = next_dump_edge(phase, 12);
    values.delete();
    edges.delete();
    fork
      write_at_edge(ADDR_LOOP_CONFIG, 32'h00060200 | 32'(window), dump_edge + samples_in);
      for (int i = 0; i < 30; i++) begin
        read_power();
        values.push_back(power_read);
        edges.push_back(power_read_edge);
      end
    join
    boundary = dump_edge + (samples_in == 0 ? 2 : 18) + window;
    later = 0;
    foreach (values[i]) begin
      if (edges[i] > boundary) later++;
      if (!window_power(values[i], edges[i] > boundary ? window : 16)) begin
        fail($sformatf("%s: PILOT_POWER %0d read at %s, expected a dump of %0d samples near %0d", label, values[i],
                       from_dump(edges[i] - dump_edge), edges[i] > boundary ? window : 16,
                       2304 * (edges[i] > boundary ? window : 16) * (edges[i] > boundary ? window : 16)));
      end
    end
    if (later < 3) fail($sformatf("%s: %0d reads after the first dump of %0d samples", label, later, window));
    $display("%s: edge B at I+%0d, reads from %s to %s, last %0d", label, samples_in, from_dump(edges[0] - dump_edge),
             from_dump(edges[edges.size() - 1] - dump_edge), values[values.size() - 1]);

    // back to 16, which the windows take within one window of the new length
    write_register(ADDR_LOOP_CONFIG, 32'h00060210);
    u_master.idle(40);
  endtask

  // the new length and the sample of edge B, 0 for the last sample of the window before
  localparam int CHANGE_WINDOWS [4] = '{4, 4, 4, 12};
  localparam int CHANGE_SAMPLES [4] = '{6, 1, 0, 14};

  task automatic test_window_change();
    make_pilot(20000, 0);
    track_from_pin_reset(ADDR_IF_WORD, 32'h00400000, 32'h0, "window change");
    wait_status_set(TRACKING, 3000, "handover before the window change");
    u_master.idle(600);
    foreach (CHANGE_WINDOWS[i]) begin
      window_change_at(CHANGE_WINDOWS[i], CHANGE_SAMPLES[i],
                       $sformatf("window 16 to %0d at sample %0d", CHANGE_WINDOWS[i], CHANGE_SAMPLES[i]));
    end
    expect_register(ADDR_STATUS, TRACKING, TRACKING | SEARCHING | LOSS_EVENT, "tracking after the window changes");
  endtask

  // Both shifts of a dump whose last sample is integrated at edge I are taken after edge I + 1. So
  // from one pin reset and one stimulus, a LOOP_CONFIG write at I + 2 must leave every word up to
  // I + 16 as a run without the write gives it, and a write at I + 1 must change the word of that
  // dump. The write at I + 2 must change the word of the next dump.
  localparam int SHIFT_RUNS = 3;
  localparam int SHIFT_READS = 30;
  localparam longint SHIFT_TRACK_EDGES = 4600;

  logic [23:0] shift_words [SHIFT_RUNS][SHIFT_READS];
  longint shift_edges [SHIFT_RUNS][SHIFT_READS];
  longint shift_dumps [SHIFT_RUNS];

  task automatic shift_run(input int run, input int write_offset);
    logic [31:0] data;
    int phase;
    longint origin;
    longint dump_edge;
    string label;

    label = write_offset < 0 ? "shifts kept" : $sformatf("shifts written at I+%0d", write_offset);
    track_from_pin_reset(ADDR_IF_WORD, 32'h00400000, 32'h0, label);
    origin = u_master.write_effect_edge;
    wait_status_set(TRACKING, 3000, {label, ", handover"});
    while (u_master.edge_count < origin + SHIFT_TRACK_EDGES) u_master.idle(1);
    find_grid(label, phase);
    dump_edge = next_dump_edge(phase, 40);
    shift_dumps[run] = dump_edge - origin;
    fork
      if (write_offset >= 0) write_at_edge(ADDR_LOOP_CONFIG, 32'h00030510, dump_edge + write_offset);
      for (int i = 0; i < SHIFT_READS; i++) begin
        read_register(ADDR_IF_WORD_IN_USE, data);
        shift_words[run][i] = data[23:0];
        shift_edges[run][i] = u_master.read_sample_edge - dump_edge;
      end
    join
    expect_register(ADDR_STATUS, TRACKING, TRACKING | SEARCHING | LOSS_EVENT, {label, ", tracking"});
  endtask

  // reads of one run against the run without the write: equal up to `same_to`, and unequal in some
  // read after it up to `differ_to`
  task automatic compare_shift_runs(input int run, input longint same_to, input longint differ_to, input string label);
    int differ;
    differ = 0;
    if (shift_dumps[run] != shift_dumps[0]) begin
      fail($sformatf("%s: edge I at %0d after the start, %0d in the run without the write", label, shift_dumps[run],
                     shift_dumps[0]));
    end
    for (int i = 0; i < SHIFT_READS; i++) begin
      if (shift_edges[run][i] != shift_edges[0][i]) begin
        fail($sformatf("%s: read %0d sampled at %s, at %s in the run without the write", label, i,
                       from_dump(shift_edges[run][i]), from_dump(shift_edges[0][i])));
        return;
      end
      if (shift_edges[run][i] <= same_to && shift_words[run][i] !== shift_words[0][i]) begin
        fail($sformatf("%s: IF_WORD_IN_USE %06h at %s, %06h without the write", label, shift_words[run][i],
                       from_dump(shift_edges[run][i]), shift_words[0][i]));
      end
      if (shift_edges[run][i] > same_to && shift_edges[run][i] <= differ_to && shift_words[run][i] !== shift_words[0][i]) begin
        differ++;
      end
    end
    if (differ == 0) fail($sformatf("%s: no word from %s to %s differs from the run without the write", label,
                                    from_dump(same_to + 1), from_dump(differ_to)));
  endtask

  task automatic test_shift_change();
    make_pilot(16000, 5);
    for (int run = 0; run < SHIFT_RUNS; run++) shift_run(run, run == 0 ? -1 : 3 - run);
    for (int i = 0; i < SHIFT_READS; i++) begin
      if (shift_edges[0][i] > 0 && shift_edges[0][i] <= 40) begin
        $display("%s: %06h without the write, %06h written at I+2, %06h at I+1", from_dump(shift_edges[0][i]),
                 shift_words[0][i], shift_words[1][i], shift_words[2][i]);
      end
    end
    for (int run = 1; run < SHIFT_RUNS; run++) begin
      compare_shift_runs(run, run == 1 ? 16 : 1, run == 1 ? 48 : 16, $sformatf("shifts written at I+%0d", 3 - run));
    end
  endtask

  // edges from a write's edge B to the first STATUS read that shows searching at 0, with the
  // twiddle table's state at the first read
  task automatic search_length(input longint start_edge, input string label, output longint edges,
                               output bit table_ready);
    logic [31:0] status;
    int polls;
    polls = 0;
    edges = -1;
    do begin
      read_register(ADDR_STATUS, status);
      if (polls == 0) begin
        table_ready = (status & TWIDDLE_READY) != 0;
        if (!(status & SEARCHING)) fail($sformatf("%s: no search running at the first read", label));
      end
      polls++;
    end while ((status & SEARCHING) && polls < 2000);
    if (status & SEARCHING) fail($sformatf("%s: still searching after %0d polls", label, polls));
    else edges = u_master.read_sample_edge - start_edge;
    if (status & START_IGNORED) fail($sformatf("%s: STATUS %08h shows an ignored start", label, status));
    $display("%s: searching fell by edge B+%0d", label, edges);
  endtask

  // The search that the release of soft_rst_bb starts with track_enable at 1, and a software start
  // soon after the release, are as long as a software start in TRACK long after the reset. Both start
  // while the twiddle table still loads.
  localparam int SEARCH_LENGTH_TOLERANCE = 4;
  string search_labels [3] = '{"search at the release of soft_rst_bb", "search started in TRACK",
                               "search started 16 edges after soft_rst_bb"};

  task automatic test_search_after_reset();
    longint lengths [3];
    logic [31:0] release_ctrl;
    bit table_ready;

    make_pilot(60000, 0);
    track_from_pin_reset(ADDR_IF_WORD, 32'h00400000, 32'h0, "search after a reset");
    wait_status_set(TRACKING, 3000, "handover on the pilot");
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 1) begin
        u_master.idle(100);
        write_register(ADDR_STATUS, START_IGNORED);
        write_register(ADDR_CTRL, CTRL_RESET | TRACK_ENABLE | SEARCH_START);
      end else begin
        release_ctrl = kind == 0 ? CTRL_RESET | TRACK_ENABLE : CTRL_RESET;
        write_register(ADDR_CTRL, release_ctrl | SOFT_RST_BB);
        u_master.idle(20);
        write_register(ADDR_CTRL, release_ctrl);
        if (kind == 2) write_at_edge(ADDR_CTRL, CTRL_RESET | SEARCH_START, u_master.write_effect_edge + 16);
      end
      search_length(u_master.write_effect_edge, search_labels[kind], lengths[kind], table_ready);
      if (table_ready != (kind == 1)) begin
        fail($sformatf("%s: twiddle_ready %0d at the first read", search_labels[kind], table_ready));
      end
    end
    for (int kind = 0; kind < 3; kind += 2) begin
      if (lengths[kind] < 0 || lengths[1] < 0) continue;
      if (lengths[kind] > lengths[1] + SEARCH_LENGTH_TOLERANCE || lengths[kind] < lengths[1] - SEARCH_LENGTH_TOLERANCE) begin
        fail($sformatf("%s lasted %0d edges, one started in TRACK %0d", search_labels[kind], lengths[kind], lengths[1]));
      end
    end
  endtask

  // A run may name several tests, separated by commas, and each test after the first starts with a
  // pin reset of its own. The pilot loop tests run in a process of their own, because the C++ build
  // of the sign-off bench slows steeply with the length of one process.
  string test_name;
  string test_names [$];
  string loop_test = "";

  initial begin
    forever begin
      wait (loop_test != "");
      case (loop_test)
        "handover_clamp": test_handover_clamp();
        "window_change": test_window_change();
        "shift_change": test_shift_change();
        "search_after_reset": test_search_after_reset();
        default: fail($sformatf("unknown test %s", loop_test));
      endcase
      loop_test = "";
    end
  end

  task automatic run_loop_test(input string name);
    loop_test = name;
    wait (loop_test == "");
  endtask

  initial begin
    int first;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, core period %0.4f ns", test_name, period_ns);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    repeat (8) @(negedge clk_core);
    u_clocks.enable = 1;
    rst_n = 1'b1;
    release_edge = core_edge;
    next_start = release_edge + 9;
    fork
      check_release();
    join_none
    case (test_names[0])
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
      default: run_loop_test(test_names[0]);
    endcase
    for (int i = 1; i < test_names.size(); i++) begin
      $display("test %s from %0t", test_names[i], $time);
      run_loop_test(test_names[i]);
    end
    repeat (40) @(negedge clk_core);
    finish_run();
  end

endmodule
