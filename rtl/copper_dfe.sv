module copper_dfe #(
  parameter int FIR_TAPS = 69
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  adc_sample0,
  input  logic [9:0]  adc_sample1,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        axi_awvalid,
  input  logic [11:0] axi_awaddr,
  output logic        axi_awready,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_wready,
  output logic        axi_bvalid,
  output logic [1:0]  axi_bresp,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [11:0] axi_araddr,
  output logic        axi_arready,
  output logic        axi_rvalid,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        axi_rready,

  output logic        axi_aclk,
  output logic        frm_clk,
  output logic [31:0] frm_data0,
  output logic [31:0] frm_data1,
  output logic        frm_valid0,
  output logic        frm_valid1
);

  // clocks and resets
  logic clk_root;
  logic clk_bb;
  logic clk_out;
  logic sync_bb;
  logic core_dp_rst;
  logic bb_dp_rst;
  logic bb_track_rst;
  logic out_rst;

  // register fields
  logic        track_enable;
  logic        search_request;
  logic        soft_rst_core;
  logic        soft_rst_bb;
  logic        soft_rst_out;
  logic        lane0_enable;
  logic        lane1_enable;
  logic [23:0] if_word;
  logic [31:0] search_threshold;
  logic [4:0]  loop_window;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [31:0] loss_threshold;
  logic [7:0]  loss_count;
  logic [23:0] pilot_word;
  logic [23:0] carrier0_word;
  logic [23:0] carrier1_word;
  logic [1:0]  coef_set0;
  logic [1:0]  coef_set1;
  logic        coef_load;

  // status
  logic        tracking;
  logic        searching;
  logic        twiddle_ready;
  logic        start_ignored;
  logic        loss_event;
  logic        search_miss;
  logic        coef_loading0;
  logic        coef_loading1;
  logic        saturation0;
  logic        saturation1;
  logic        saturation0_clear;
  logic        saturation1_clear;

  // coefficient ports
  logic        coef0_request;
  logic        coef0_write;
  logic [4:0]  coef0_address;
  logic [45:0] coef0_write_data;
  logic [45:0] coef0_read_data;
  logic        coef1_request;
  logic        coef1_write;
  logic [4:0]  coef1_address;
  logic [45:0] coef1_write_data;
  logic [45:0] coef1_read_data;

  // datapath
  logic signed [9:0]  sample0;
  logic signed [9:0]  sample1;
  logic               sample_valid;
  logic [23:0]        frequency_word;
  logic signed [15:0] mix_i0;
  logic signed [15:0] mix_q0;
  logic signed [15:0] mix_i1;
  logic signed [15:0] mix_q1;
  logic               mix_valid;
  logic signed [15:0] pair_i0;
  logic signed [15:0] pair_q0;
  logic signed [15:0] pair_i1;
  logic signed [15:0] pair_q1;
  logic               pair_valid;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic               z_valid;

  // acquisition
  logic        search_start;
  logic        search_busy;
  logic        search_done;
  logic        search_found;
  logic [9:0]  search_bin;
  logic [31:0] peak_power;
  logic [31:0] pilot_power;

  // carrier results
  logic [31:0] result0_data;
  logic        result0_toggle;
  logic [31:0] result1_data;
  logic        result1_toggle;

  // memory BIST
  logic        mbist_start;
  logic [6:0]  mbist_start_select;
  logic        mbist_start_read_only;
  logic        mbist_start_checkerboard;
  logic        mbist_start_inverse;
  logic        mbist_start_invert;
  logic [2:0]  mbist_start_invert_element;
  logic [1:0]  mbist_history_select;
  logic        mbist_read_only;
  logic        mbist_checkerboard;
  logic        mbist_inverse;
  logic        mbist_invert;
  logic [2:0]  mbist_invert_element;
  logic        mbist_busy;
  logic        mbist_done;
  logic [11:0] mbist_fail_record;
  logic        mbist_core_rst;
  logic        mbist_core_done;
  logic [1:0]  mbist_core_fail;

  // baseband BIST bus
  logic [6:0]  bb_mbist_owned;
  logic        bb_mbist_clear;
  logic        bb_mbist_enable;
  logic        bb_mbist_write;
  logic [7:0]  bb_mbist_address;
  logic        bb_mbist_data_even;
  logic        bb_mbist_data_odd;
  logic        bb_mbist_compare;
  logic        bb_mbist_expect_even;
  logic        bb_mbist_expect_odd;
  logic [6:0]  bb_mbist_fail;

  // core BIST bus
  logic [1:0]  core_mbist_owned;
  logic        core_mbist_clear;
  logic        core_mbist_enable;
  logic        core_mbist_write;
  logic [5:0]  core_mbist_address;
  logic        core_mbist_data_even;
  logic        core_mbist_data_odd;
  logic        core_mbist_compare;
  logic        core_mbist_expect_even;
  logic        core_mbist_expect_odd;

  // scan chains are stitched in the layout
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .soft_rst_core(soft_rst_core),
    .soft_rst_bb(soft_rst_bb),
    .soft_rst_out(soft_rst_out),
    .mbist_busy(mbist_busy),
    .clk_root(clk_root),
    .clk_bb(clk_bb),
    .clk_out(clk_out),
    .axi_aclk(axi_aclk),
    .frm_clk(frm_clk),
    .sync_bb(sync_bb),
    .core_dp_rst(core_dp_rst),
    .bb_dp_rst(bb_dp_rst),
    .bb_track_rst(bb_track_rst),
    .out_rst(out_rst),
    .mbist_core_rst(mbist_core_rst)
  );

  // core front end
  adc_capture u_adc_capture (
    .clk(clk_root),
    .rst(core_dp_rst),
    .adc_sample0(adc_sample0),
    .adc_sample1(adc_sample1),
    .sample0(sample0),
    .sample1(sample1),
    .sample_valid(sample_valid)
  );

  if_mixer u_if_mixer (
    .clk(clk_root),
    .rst(core_dp_rst),
    .frequency_word(frequency_word),
    .sample0(sample0),
    .sample1(sample1),
    .sample_valid(sample_valid),
    .i0(mix_i0),
    .q0(mix_q0),
    .i1(mix_i1),
    .q1(mix_q1),
    .mix_valid(mix_valid)
  );

  halfband1 u_halfband1 (
    .clk(clk_root),
    .rst(core_dp_rst),
    .i0(mix_i0),
    .q0(mix_q0),
    .i1(mix_i1),
    .q1(mix_q1),
    .mix_valid(mix_valid),
    .pair_i0(pair_i0),
    .pair_q0(pair_q0),
    .pair_i1(pair_i1),
    .pair_q1(pair_q1),
    .pair_valid(pair_valid)
  );

  // baseband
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

  search u_search (
    .clk(clk_bb),
    .rst(bb_track_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .start(search_start),
    .threshold(search_threshold),
    .z_valid(z_valid),
    .z_i(z_i),
    .z_q(z_q),
    .busy(search_busy),
    .done(search_done),
    .found(search_found),
    .bin(search_bin),
    .peak_power(peak_power),
    .twiddle_ready(twiddle_ready),
    .mbist_reset(sync_bb),
    .mbist_owned(bb_mbist_owned[4:0]),
    .mbist_clear(bb_mbist_clear),
    .mbist_enable(bb_mbist_enable),
    .mbist_write(bb_mbist_write),
    .mbist_address(bb_mbist_address),
    .mbist_data_even(bb_mbist_data_even),
    .mbist_data_odd(bb_mbist_data_odd),
    .mbist_compare(bb_mbist_compare),
    .mbist_expect_even(bb_mbist_expect_even),
    .mbist_expect_odd(bb_mbist_expect_odd),
    .mbist_fail(bb_mbist_fail[4:0])
  );

  pilot_loop u_pilot_loop (
    .clk(clk_bb),
    .rst(bb_track_rst),
    .scan_en(scan_en),
    .track_enable(track_enable),
    .search_request(search_request),
    .if_word(if_word),
    .pilot_word(pilot_word),
    .window(loop_window),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .loss_threshold(loss_threshold),
    .loss_count(loss_count),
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
    .search_miss(search_miss),
    .pilot_power(pilot_power)
  );

  // carriers
  carrier_decimator #(
    .FIR_TAPS(FIR_TAPS)
  ) u_carrier0 (
    .clk_core(clk_root),
    .clk_bb(clk_bb),
    .core_rst(core_dp_rst),
    .bb_rst(bb_dp_rst),
    .coef_rst(sync_bb),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .z_valid(z_valid),
    .z_i(z_i),
    .z_q(z_q),
    .carrier_word(carrier0_word),
    .coef_select(coef_set0),
    .coef_load(coef_load),
    .coef_request(coef0_request),
    .coef_write(coef0_write),
    .coef_address(coef0_address),
    .coef_write_data(coef0_write_data),
    .coef_read_data(coef0_read_data),
    .coef_done(),
    .coef_loading(coef_loading0),
    .saturation_clear(saturation0_clear),
    .result_data(result0_data),
    .result_toggle(result0_toggle),
    .saturation(saturation0),
    .coef_mbist_owned(bb_mbist_owned[5]),
    .coef_mbist_clear(bb_mbist_clear),
    .coef_mbist_enable(bb_mbist_enable),
    .coef_mbist_write(bb_mbist_write),
    .coef_mbist_address(bb_mbist_address),
    .coef_mbist_data_even(bb_mbist_data_even),
    .coef_mbist_data_odd(bb_mbist_data_odd),
    .coef_mbist_compare(bb_mbist_compare),
    .coef_mbist_expect_even(bb_mbist_expect_even),
    .coef_mbist_expect_odd(bb_mbist_expect_odd),
    .coef_mbist_fail(bb_mbist_fail[5]),
    .history_mbist_reset(mbist_core_rst),
    .history_mbist_owned(core_mbist_owned[0]),
    .history_mbist_clear(core_mbist_clear),
    .history_mbist_enable(core_mbist_enable),
    .history_mbist_write(core_mbist_write),
    .history_mbist_address(core_mbist_address),
    .history_mbist_data_even(core_mbist_data_even),
    .history_mbist_data_odd(core_mbist_data_odd),
    .history_mbist_compare(core_mbist_compare),
    .history_mbist_expect_even(core_mbist_expect_even),
    .history_mbist_expect_odd(core_mbist_expect_odd),
    .history_mbist_fail(mbist_core_fail[0])
  );

  carrier_decimator #(
    .FIR_TAPS(FIR_TAPS)
  ) u_carrier1 (
    .clk_core(clk_root),
    .clk_bb(clk_bb),
    .core_rst(core_dp_rst),
    .bb_rst(bb_dp_rst),
    .coef_rst(sync_bb),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .z_valid(z_valid),
    .z_i(z_i),
    .z_q(z_q),
    .carrier_word(carrier1_word),
    .coef_select(coef_set1),
    .coef_load(coef_load),
    .coef_request(coef1_request),
    .coef_write(coef1_write),
    .coef_address(coef1_address),
    .coef_write_data(coef1_write_data),
    .coef_read_data(coef1_read_data),
    .coef_done(),
    .coef_loading(coef_loading1),
    .saturation_clear(saturation1_clear),
    .result_data(result1_data),
    .result_toggle(result1_toggle),
    .saturation(saturation1),
    .coef_mbist_owned(bb_mbist_owned[6]),
    .coef_mbist_clear(bb_mbist_clear),
    .coef_mbist_enable(bb_mbist_enable),
    .coef_mbist_write(bb_mbist_write),
    .coef_mbist_address(bb_mbist_address),
    .coef_mbist_data_even(bb_mbist_data_even),
    .coef_mbist_data_odd(bb_mbist_data_odd),
    .coef_mbist_compare(bb_mbist_compare),
    .coef_mbist_expect_even(bb_mbist_expect_even),
    .coef_mbist_expect_odd(bb_mbist_expect_odd),
    .coef_mbist_fail(bb_mbist_fail[6]),
    .history_mbist_reset(mbist_core_rst),
    .history_mbist_owned(core_mbist_owned[1]),
    .history_mbist_clear(core_mbist_clear),
    .history_mbist_enable(core_mbist_enable),
    .history_mbist_write(core_mbist_write),
    .history_mbist_address(core_mbist_address),
    .history_mbist_data_even(core_mbist_data_even),
    .history_mbist_data_odd(core_mbist_data_odd),
    .history_mbist_compare(core_mbist_compare),
    .history_mbist_expect_even(core_mbist_expect_even),
    .history_mbist_expect_odd(core_mbist_expect_odd),
    .history_mbist_fail(mbist_core_fail[1])
  );

  // registers
  axi_regs u_axi_regs (
    .clock(clk_bb),
    .reset(sync_bb),
    .scan_en(scan_en),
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
    .track_enable(track_enable),
    .search_start(search_request),
    .soft_rst_core(soft_rst_core),
    .soft_rst_bb(soft_rst_bb),
    .soft_rst_out(soft_rst_out),
    .lane0_enable(lane0_enable),
    .lane1_enable(lane1_enable),
    .if_word(if_word),
    .search_threshold(search_threshold),
    .loop_window(loop_window),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .loss_threshold(loss_threshold),
    .loss_count(loss_count),
    .pilot_word(pilot_word),
    .carrier0_word(carrier0_word),
    .carrier1_word(carrier1_word),
    .coef_set0(coef_set0),
    .coef_set1(coef_set1),
    .coef_load(coef_load),
    .tracking(tracking),
    .searching(searching),
    .twiddle_ready(twiddle_ready),
    .coef_loading0(coef_loading0),
    .coef_loading1(coef_loading1),
    .start_ignored_set(start_ignored),
    .loss_event_set(loss_event),
    .search_miss(search_miss),
    .saturation0(saturation0),
    .saturation1(saturation1),
    .saturation0_clear(saturation0_clear),
    .saturation1_clear(saturation1_clear),
    .if_word_in_use(frequency_word),
    .search_bin(search_bin),
    .peak_power(peak_power),
    .pilot_power(pilot_power),
    .coef0_request(coef0_request),
    .coef0_write(coef0_write),
    .coef0_address(coef0_address),
    .coef0_write_data(coef0_write_data),
    .coef0_read_data(coef0_read_data),
    .coef1_request(coef1_request),
    .coef1_write(coef1_write),
    .coef1_address(coef1_address),
    .coef1_write_data(coef1_write_data),
    .coef1_read_data(coef1_read_data),
    .mbist_start(mbist_start),
    .mbist_start_select(mbist_start_select),
    .mbist_start_read_only(mbist_start_read_only),
    .mbist_start_checkerboard(mbist_start_checkerboard),
    .mbist_start_inverse(mbist_start_inverse),
    .mbist_start_invert(mbist_start_invert),
    .mbist_start_invert_element(mbist_start_invert_element),
    .mbist_history_select(mbist_history_select),
    .mbist_read_only(mbist_read_only),
    .mbist_checkerboard(mbist_checkerboard),
    .mbist_inverse(mbist_inverse),
    .mbist_invert(mbist_invert),
    .mbist_invert_element(mbist_invert_element),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(bb_mbist_fail),
    .mbist_fail_record(mbist_fail_record),
    .mbist_core_done(mbist_core_done),
    .mbist_core_fail(mbist_core_fail)
  );

  // BIST controllers, one in each SRAM clock domain
  mbist_controller #(
    .ADDRESS_BITS(8),
    .SRAMS(7),
    .DRAIN_CYCLES(2)
  ) u_mbist_bb (
    .clock(clk_bb),
    .reset(sync_bb),
    .scan_en(scan_en),
    .request(mbist_start),
    .select(mbist_start_select),
    .read_only(mbist_start_read_only),
    .checkerboard(mbist_start_checkerboard),
    .inverse(mbist_start_inverse),
    .invert(mbist_start_invert),
    .invert_element(mbist_start_invert_element),
    .fail(bb_mbist_fail),
    .busy(mbist_busy),
    .done(mbist_done),
    .clear(bb_mbist_clear),
    .owned(bb_mbist_owned),
    .enable(bb_mbist_enable),
    .write(bb_mbist_write),
    .address(bb_mbist_address),
    .data_even(bb_mbist_data_even),
    .data_odd(bb_mbist_data_odd),
    .compare(bb_mbist_compare),
    .expect_even(bb_mbist_expect_even),
    .expect_odd(bb_mbist_expect_odd),
    .fail_record(mbist_fail_record)
  );

  // the core part starts on the rising baseband busy and takes its settings from MBIST_CTRL
  mbist_controller #(
    .ADDRESS_BITS(6),
    .SRAMS(2),
    .DRAIN_CYCLES(3)
  ) u_mbist_core (
    .clock(clk_root),
    .reset(mbist_core_rst),
    .scan_en(scan_en),
    .request(mbist_busy),
    .select(mbist_history_select),
    .read_only(mbist_read_only),
    .checkerboard(mbist_checkerboard),
    .inverse(mbist_inverse),
    .invert(mbist_invert),
    .invert_element(mbist_invert_element),
    .fail(mbist_core_fail),
    .busy(),
    .done(mbist_core_done),
    .clear(core_mbist_clear),
    .owned(core_mbist_owned),
    .enable(core_mbist_enable),
    .write(core_mbist_write),
    .address(core_mbist_address),
    .data_even(core_mbist_data_even),
    .data_odd(core_mbist_data_odd),
    .compare(core_mbist_compare),
    .expect_even(core_mbist_expect_even),
    .expect_odd(core_mbist_expect_odd),
    .fail_record()
  );

  // framer
  output_lanes u_output_lanes (
    .clk(clk_out),
    .rst(out_rst),
    .lane0_enable(lane0_enable),
    .lane1_enable(lane1_enable),
    .result0_data(result0_data),
    .result0_toggle(result0_toggle),
    .result1_data(result1_data),
    .result1_toggle(result1_toggle),
    .frm_data0(frm_data0),
    .frm_valid0(frm_valid0),
    .frm_data1(frm_data1),
    .frm_valid1(frm_valid1)
  );

endmodule
