`timescale 1ns/1ps

module axi_regs_tb;

  localparam real HALF = 0.8138;

  logic clock_free = 1'b0;
  logic clock_enable = 1'b1;
  logic clock;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awready;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_bready = 1'b1;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rready = 1'b1;

  logic        track_enable;
  logic        search_start;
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

  logic        tracking = 1'b0;
  logic        searching = 1'b0;
  logic        twiddle_ready = 1'b0;
  logic        coef_loading0 = 1'b0;
  logic        coef_loading1 = 1'b0;
  logic        start_ignored_set = 1'b0;
  logic        loss_event_set = 1'b0;
  logic        search_miss = 1'b0;
  logic        saturation0 = 1'b0;
  logic        saturation1 = 1'b0;
  logic        saturation0_clear;
  logic        saturation1_clear;
  logic        saturation0_event = 1'b0;
  logic        saturation1_event = 1'b0;
  logic [23:0] if_word_in_use = 24'h3FF00F;
  logic [9:0]  search_bin = 10'h3A5;
  logic [31:0] peak_power = 32'h89ABCDEF;
  logic [31:0] pilot_power = 32'h5A3C96E1;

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
  logic        mbist_busy = 1'b0;
  logic        mbist_done = 1'b0;
  logic [6:0]  mbist_fail = '0;
  logic [11:0] mbist_fail_record = '0;
  logic        mbist_core_done = 1'b0;
  logic [1:0]  mbist_core_fail = '0;

  integer errors = 0;
  integer cycle = 0;

  axi_regs #(
    .KP_SHIFT_RESET(5'd3),
    .KI_SHIFT_RESET(5'd9)
  ) dut (.*);

  always #(HALF) clock_free = ~clock_free;
  assign clock = clock_free & clock_enable;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%0t cycle %0d: %s", $time, cycle, message);
  endtask

  // output history, sampled mid-cycle
  logic [23:0] if_word_seen [0:4095];
  logic [6:0]  pulses_seen [0:4095];

  // pilot power as the loop drives it, from a register that steps every fifth edge while enabled
  logic [31:0] power_seen [0:4095];
  bit power_stepping = 0;
  integer power_steps = 0;

  always @(posedge clock) begin
    if (power_stepping && cycle % 5 == 0) begin
      pilot_power <= {pilot_power[30:0], pilot_power[31]} ^ 32'h00FF0F00;
      power_steps <= power_steps + 1;
    end
  end

  always @(negedge clock_free) begin
    if_word_seen[cycle % 4096] = if_word;
    power_seen[cycle % 4096] = pilot_power;
    pulses_seen[cycle % 4096] = {coef_load, search_start, soft_rst_out, soft_rst_bb, soft_rst_core, track_enable, axi_bvalid};
  end

  // engine saturation flags, where a set has priority over the clear
  always @(posedge clock) begin
    if (saturation0_event) begin
      saturation0 <= 1'b1;
    end else if (saturation0_clear) begin
      saturation0 <= 1'b0;
    end
    if (saturation1_event) begin
      saturation1 <= 1'b1;
    end else if (saturation1_clear) begin
      saturation1 <= 1'b0;
    end
  end

  // carrier coefficient stores
  // Each follows the carrier's port: an access starts in any cycle with the request high and no
  // load, also right after another, and the read data is registered two edges later.
  logic [45:0] store0 [0:31];
  logic [45:0] store1 [0:31];
  logic        access_wait0 = 1'b0;
  logic        access_wait1 = 1'b0;
  logic [45:0] memory_out0;
  logic [45:0] memory_out1;
  logic        access_start0;
  logic        access_start1;

  assign access_start0 = coef0_request && !coef_loading0;
  assign access_start1 = coef1_request && !coef_loading1;

  always @(posedge clock) begin
    access_wait0 <= access_start0;
    if (access_wait0) begin
      coef0_read_data <= memory_out0;
    end
    if (access_start0) begin
      memory_out0 <= store0[coef0_address];
      if (coef0_write) begin
        store0[coef0_address] <= coef0_write_data;
      end
    end
    access_wait1 <= access_start1;
    if (access_wait1) begin
      coef1_read_data <= memory_out1;
    end
    if (access_start1) begin
      memory_out1 <= store1[coef1_address];
      if (coef1_write) begin
        store1[coef1_address] <= coef1_write_data;
      end
    end
  end

  // every request must be one that the carrier takes at once
  // The cycle of the last write and read request of each carrier is kept for the
  // back-to-back cases, where the edge that ends the cycle is given.
  integer write_request_edge [2] = '{-1, -1};
  integer read_request_edge [2] = '{-1, -1};
  integer back_to_back = 0;
  logic [1:0] request_seen = 2'b00;

  always @(negedge clock_free) begin
    #0.05;
    if ((coef0_request && !access_start0) || (coef1_request && !access_start1)) begin
      fail("request that the carrier cannot take");
    end
    if (clock_enable && !reset) begin
      back_to_back += (request_seen[0] && coef0_request) + (request_seen[1] && coef1_request);
      request_seen = {coef1_request, coef0_request};
      if (coef0_request) begin
        if (coef0_write) write_request_edge[0] = cycle + 1;
        else read_request_edge[0] = cycle + 1;
      end
      if (coef1_request) begin
        if (coef1_write) write_request_edge[1] = cycle + 1;
        else read_request_edge[1] = cycle + 1;
      end
    end
  end

  bit slow_access_allowed = 0;
  integer writes_open = 0;
  integer reads_open = 0;

  // an idle master sees every ready high
  always @(negedge clock_free) begin
    #0.02;
    if (!reset && clock_enable && writes_open == 0 && (axi_awready !== 1'b1 || axi_wready !== 1'b1)) begin
      fail("write readies low with no write open");
    end
    if (!reset && clock_enable && reads_open == 0 && axi_arready !== 1'b1) begin
      fail("ARREADY low with no read open");
    end
  end

  // write with its own address and data delays, which returns the response and edge B
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       input integer address_delay, input integer data_delay,
                       output logic [1:0] response, output integer effect_edge);
    integer address_edge;
    integer data_edge;
    integer handshake_edge;
    writes_open++;
    fork
      begin
        repeat (address_delay) @(negedge clock_free);
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        while (!axi_awready) begin
          @(negedge clock_free);
        end
        address_edge = cycle + 1;
        @(negedge clock_free);
        axi_awvalid = 1'b0;
        axi_awaddr = $urandom;
      end
      begin
        repeat (data_delay) @(negedge clock_free);
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobes;
        while (!axi_wready) begin
          @(negedge clock_free);
        end
        data_edge = cycle + 1;
        @(negedge clock_free);
        axi_wvalid = 1'b0;
        axi_wdata = $urandom;
        axi_wstrb = $urandom;
      end
    join
    handshake_edge = (address_edge > data_edge) ? address_edge : data_edge;
    while (!axi_bvalid) begin
      if (axi_awready || axi_wready) begin
        fail("ready high while a write is pending");
      end
      @(negedge clock_free);
    end
    effect_edge = cycle;
    response = axi_bresp;
    if (effect_edge <= handshake_edge) begin
      fail("BVALID before the write handshakes completed");
    end
    while (!axi_bready) begin
      @(negedge clock_free);
    end
    @(negedge clock_free);
    #0.01;
    if (axi_bvalid) begin
      fail("BVALID held after its handshake");
    end
    if (effect_edge != handshake_edge + 1 && !slow_access_allowed) begin
      fail($sformatf("register write at edge %0d, handshake at %0d", effect_edge, handshake_edge));
    end
    writes_open--;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [1:0] response;
    integer effect_edge;
    write(address, data, strobes, 0, 0, response, effect_edge);
    if (response !== 2'b00) begin
      fail($sformatf("write to %h answered %b", address, response));
    end
  endtask

  // read, which returns the data and the edges of AR and R
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output integer address_edge, output integer data_edge);
    reads_open++;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!axi_arready) begin
      @(negedge clock_free);
    end
    address_edge = cycle + 1;
    @(negedge clock_free);
    axi_arvalid = 1'b0;
    axi_araddr = $urandom;
    while (!axi_rvalid) begin
      if (axi_arready) begin
        fail("ARREADY high while a read is pending");
      end
      @(negedge clock_free);
    end
    data_edge = cycle;
    data = axi_rdata;
    response = axi_rresp;
    while (!axi_rready) begin
      @(negedge clock_free);
      if (!reset && (axi_rvalid !== 1'b1 || axi_rdata !== data || axi_rresp !== response)) begin
        fail("read response changed while RVALID waited for RREADY");
      end
    end
    @(negedge clock_free);
    if (axi_rvalid) begin
      fail("RVALID held after its handshake");
    end
    if (data_edge != address_edge + 1 && !slow_access_allowed) begin
      fail($sformatf("read data at edge %0d, AR at %0d", data_edge, address_edge));
    end
    reads_open--;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    integer address_edge;
    integer data_edge;
    read(address, data, response, address_edge, data_edge);
    if (data !== expected || response !== expected_response) begin
      fail($sformatf("read %h gave %h/%b, expected %h/%b", address, data, response, expected, expected_response));
    end
  endtask

  // register table
  logic [11:0] rw_address [0:10];
  logic [31:0] rw_mask [0:10];
  logic [31:0] rw_reset [0:10];
  logic [31:0] rw_model [0:10];

  initial begin
    rw_address = '{12'h004, 12'h00C, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h400};
    rw_mask = '{32'h00000371, 32'h00FFFFFF, 32'hFFFFFFFF, 32'h001F1F1F, 32'hFFFFFFFF, 32'h000000FF,
                32'h00FFFFFF, 32'h00FFFFFF, 32'h00FFFFFF, 32'h00000033, 32'h00000000};
    rw_reset = '{32'h00000300, 32'h00400000, 32'h00010000, 32'h00090310, 32'h00004000, 32'h00000008,
                 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  end

  task automatic pulse_reset_in_traffic();
    // a write with its response stalled and a read with its data stalled
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    fork
      write_ok(12'h02C, 32'h00ABCDEF, 4'hF);
      begin
        logic [31:0] stalled_data;
        logic [1:0] stalled_response;
        integer stalled_address_edge;
        integer stalled_data_edge;
        read(12'h000, stalled_data, stalled_response, stalled_address_edge, stalled_data_edge);
      end
    join_none
    repeat (6) @(negedge clock_free);
    if (!axi_bvalid || !axi_rvalid) begin
      fail("stalled responses not pending before reset");
    end
    #0.3;
    reset = 1'b1;
    #0.01;
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
      fail("handshake output not forced low by reset without a clock");
    end
    clock_enable = 1'b0;
    repeat (4) begin
      #0.7;
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail("handshake output high during reset");
      end
    end
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    repeat (4) @(negedge clock_free);
    disable fork;
    writes_open = 0;
    reads_open = 0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;

    // clock restarts in reset, as the divided clocks do
    clock_enable = 1'b1;
    @(posedge clock_free);
    #0.1;
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
      fail("handshake output high on the reset edge");
    end
    @(posedge clock_free);
    #0.1;
    reset = 1'b0;
    @(negedge clock_free);
  endtask

  logic [1:0] response;
  integer effect_edge;
  logic [31:0] data;
  integer address_edge;
  integer data_edge;
  logic [31:0] value;
  logic [3:0] strobes;
  logic [45:0] word;

  initial begin
    void'($urandom(7));
    repeat (3) @(posedge clock_free);
    #0.1;
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
      fail("handshake output high in reset");
    end
    reset = 1'b0;

    // first cycle after reset
    @(negedge clock_free);
    if (!axi_awready || !axi_wready || !axi_arready) begin
      fail("readies low in the first cycle after reset");
    end
    write(12'h00C, 32'h00123456, 4'hF, 0, 0, response, effect_edge);
    if (if_word_seen[(effect_edge - 1) % 4096] !== 24'h400000 || if_word_seen[effect_edge % 4096] !== 24'h123456) begin
      fail("IF_WORD not written at edge B");
    end
    write_ok(12'h00C, 32'h00400000, 4'hF);

    // reset values
    expect_read(12'h000, 32'hC0DFE001, 2'b00);
    for (int k = 0; k < 10; k++) begin
      expect_read(rw_address[k], rw_reset[k], 2'b00);
      rw_model[k] = rw_reset[k];
    end
    expect_read(12'h008, 32'h0, 2'b00);
    expect_read(12'h010, 32'h003FF00F, 2'b00);
    expect_read(12'h018, 32'h000003A5, 2'b00);
    expect_read(12'h01C, 32'h89ABCDEF, 2'b00);
    expect_read(12'h03C, 32'h5A3C96E1, 2'b00);
    if (loop_window !== 5'd16 || kp_shift !== 5'd3 || ki_shift !== 5'd9 || loss_count !== 8'd8 || !lane0_enable || !lane1_enable) begin
      fail("reset field outputs");
    end

    // read and write every rw register with random strobes and channel order
    for (int pass = 0; pass < 120; pass++) begin
      int k;
      k = $urandom_range(9, 0);
      value = $urandom;
      strobes = $urandom;
      if (k == 0) begin
        value[6:4] = 3'b000;
        value[1] = 1'b0;
      end
      write(rw_address[k], value, strobes, $urandom_range(3, 0), $urandom_range(3, 0), response, effect_edge);
      if (response !== 2'b00) begin
        fail("rw write not OKAY");
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (strobes[lane]) begin
          rw_model[k][8 * lane +: 8] = value[8 * lane +: 8] & rw_mask[k][8 * lane +: 8];
        end
      end
      expect_read(rw_address[k], rw_model[k], 2'b00);
    end

    // field outputs
    if (if_word !== rw_model[1][23:0] || search_threshold !== rw_model[2] || loss_threshold !== rw_model[4]
        || pilot_word !== rw_model[6][23:0] || carrier0_word !== rw_model[7][23:0] || carrier1_word !== rw_model[8][23:0]
        || kp_shift !== rw_model[3][12:8] || ki_shift !== rw_model[3][20:16]
        || track_enable !== rw_model[0][0] || lane0_enable !== rw_model[0][8] || lane1_enable !== rw_model[0][9]) begin
      fail("register outputs differ from the values written");
    end
    write_ok(12'h004, 32'h00000300, 4'hF);

    // window, loss count and set numbers as used
    write_ok(12'h020, 32'h00000000, 4'h1);
    if (loop_window !== 5'd16) fail("window 0 must act as 16");
    write_ok(12'h020, 32'h00000011, 4'h1);
    if (loop_window !== 5'd16) fail("window 17 must act as 16");
    expect_read(12'h020, {rw_model[3][31:8], 8'h11}, 2'b00);
    write_ok(12'h020, 32'h00000005, 4'h1);
    if (loop_window !== 5'd5) fail("window 5");
    write_ok(12'h028, 32'h00000000, 4'h1);
    if (loss_count !== 8'd1) fail("loss count 0 must act as 1");
    expect_read(12'h028, 32'h0, 2'b00);
    write_ok(12'h028, 32'h000000FF, 4'h1);
    if (loss_count !== 8'hFF) fail("loss count 255");

    // unmapped and read-only; 0x03D to 0x03F are unaligned, and 0x07C and 0x13C are outside the
    // register block, whose decode must not fold them onto PILOT_POWER
    for (int k = 0; k < 11; k++) begin
      logic [11:0] address;
      address = (k == 0) ? 12'h03D : (k == 1) ? 12'h040 : (k == 2) ? 12'h3FC : (k == 3) ? 12'h600 :
                (k == 4) ? 12'hFFC : (k == 5) ? 12'h00D : (k == 6) ? 12'h401 : (k == 7) ? 12'h03E :
                (k == 8) ? 12'h03F : (k == 9) ? 12'h07C : 12'h13C;
      expect_read(address, 32'h0, 2'b10);
      write(address, 32'hFFFFFFFF, 4'hF, 0, 0, response, effect_edge);
      if (response !== 2'b10) fail($sformatf("write to %h not SLVERR", address));
    end
    write_ok(12'h000, 32'h0, 4'hF);
    write_ok(12'h010, 32'h0, 4'hF);
    write_ok(12'h018, 32'h0, 4'hF);
    write_ok(12'h01C, 32'h0, 4'hF);
    write_ok(12'h03C, 32'hFFFFFFFF, 4'hF);
    expect_read(12'h03C, 32'h5A3C96E1, 2'b00);
    expect_read(12'h000, 32'hC0DFE001, 2'b00);
    expect_read(12'h00C, {8'd0, if_word}, 2'b00);
    expect_read(12'h004, 32'h00000300, 2'b00);
    expect_read(12'h038, rw_model[9], 2'b00);

    // pilot power changing under back-to-back reads
    // Each read must return the value held before its sample edge, which is the old one where
    // the input changes at that very edge.
    begin
      integer met;
      integer sample_edges [40];
      met = 0;
      power_stepping = 1;
      for (int k = 0; k < 40; k++) begin
        read(12'h03C, data, response, address_edge, data_edge);
        sample_edges[k] = data_edge;
        if (response !== 2'b00 || data !== power_seen[(data_edge - 1) % 4096]) begin
          fail($sformatf("PILOT_POWER read at edge %0d gave %h, expected %h", data_edge, data,
                         power_seen[(data_edge - 1) % 4096]));
        end
      end
      power_stepping = 0;
      @(negedge clock_free);
      foreach (sample_edges[k]) begin
        if (power_seen[sample_edges[k] % 4096] !== power_seen[(sample_edges[k] - 1) % 4096]) met++;
      end
      if (met < 4) fail($sformatf("only %0d PILOT_POWER reads met a change of the input", met));
      $display("axi_regs_tb: %0d of 40 PILOT_POWER reads met a change over %0d steps", met, power_steps);
    end

    // search start pulse and soft resets at edge B
    write(12'h004, 32'h00000373, 4'hF, 1, 0, response, effect_edge);
    if (pulses_seen[(effect_edge - 1) % 4096][5:1] !== 5'b00000 || pulses_seen[effect_edge % 4096][5:1] !== 5'b11111
        || pulses_seen[(effect_edge + 1) % 4096][5] !== 1'b0) begin
      fail($sformatf("CTRL soft resets and search_start not set at edge B: %b %b %b", pulses_seen[(effect_edge - 1) % 4096], pulses_seen[effect_edge % 4096], pulses_seen[(effect_edge + 1) % 4096]));
    end
    expect_read(12'h004, 32'h00000371, 2'b00);
    write(12'h004, 32'h00000302, 4'hE, 0, 2, response, effect_edge);
    if (pulses_seen[effect_edge % 4096][5] !== 1'b0 || pulses_seen[effect_edge % 4096][4:1] !== 4'b1111) begin
      fail("CTRL byte 0 changed with its strobe low");
    end
    write(12'h004, 32'h00000300, 4'hF, 0, 0, response, effect_edge);
    if (pulses_seen[(effect_edge - 1) % 4096][4:1] !== 4'b1111 || pulses_seen[effect_edge % 4096][4:1] !== 4'b0000) begin
      fail("soft resets not cleared at edge B");
    end

    // collision, a read sampled at edge B returns the value before the write
    value = {8'd0, if_word};
    fork
      write(12'h00C, 32'h00ABCDEF, 4'hF, 0, 0, response, effect_edge);
      read(12'h00C, data, response, address_edge, data_edge);
    join
    if (data_edge != effect_edge || data !== value) begin
      fail($sformatf("colliding read at %0d gave %h, write at %0d", data_edge, data, effect_edge));
    end
    expect_read(12'h00C, 32'h00ABCDEF, 2'b00);

    // status passthrough
    {tracking, searching, twiddle_ready} = 3'b101;
    expect_read(12'h008, 32'h00000005, 2'b00);
    {tracking, searching, twiddle_ready} = 3'b010;
    coef_loading1 = 1'b1;
    expect_read(12'h008, 32'h0000000A, 2'b00);
    coef_loading1 = 1'b0;
    coef_loading0 = 1'b1;
    expect_read(12'h008, 32'h0000000A, 2'b00);
    coef_loading0 = 1'b0;
    searching = 1'b0;

    // sticky status bits and write one to clear
    @(negedge clock_free);
    {saturation1_event, saturation0_event, loss_event_set, start_ignored_set} = 4'b1111;
    @(negedge clock_free);
    {saturation1_event, saturation0_event, loss_event_set, start_ignored_set} = 4'b0000;
    expect_read(12'h008, 32'h00000F00, 2'b00);
    write_ok(12'h008, 32'h00000500, 4'hD);
    expect_read(12'h008, 32'h00000F00, 2'b00);
    write(12'h008, 32'h00000500, 4'h2, 0, 0, response, effect_edge);
    expect_read(12'h008, 32'h00000A00, 2'b00);

    // set at the clearing edge wins
    fork
      write(12'h008, 32'h00000A00, 4'hF, 0, 0, response, effect_edge);
      begin
        @(negedge clock_free);
        loss_event_set = 1'b1;
        @(negedge clock_free);
        loss_event_set = 1'b0;
      end
    join
    expect_read(12'h008, 32'h00000200, 2'b00);
    fork
      write(12'h008, 32'h00000100, 4'hF, 0, 0, response, effect_edge);
      begin
        @(negedge clock_free);
        start_ignored_set = 1'b1;
        @(negedge clock_free);
        start_ignored_set = 1'b0;
      end
    join
    expect_read(12'h008, 32'h00000300, 2'b00);
    write_ok(12'h008, 32'h00000F00, 4'hF);
    expect_read(12'h008, 32'h00000000, 2'b00);

    // saturation clear pulse goes out at edge B for one cycle
    saturation1_event = 1'b1;
    @(negedge clock_free);
    saturation1_event = 1'b0;
    fork
      write(12'h008, 32'h00000800, 4'hF, 0, 0, response, effect_edge);
      begin
        integer clear_count;
        clear_count = 0;
        repeat (8) begin
          @(negedge clock_free);
          if (saturation0_clear) fail("saturation0_clear without a flag written");
          if (saturation1_clear) clear_count++;
        end
        if (clear_count != 1) fail($sformatf("saturation1_clear high for %0d cycles", clear_count));
      end
    join
    expect_read(12'h008, 32'h00000000, 2'b00);
    saturation0_event = 1'b1;
    @(negedge clock_free);
    saturation0_event = 1'b0;
    write_ok(12'h008, 32'h00000400, 4'h1);
    expect_read(12'h008, 32'h00000400, 2'b00);
    write_ok(12'h008, 32'h00000400, 4'h2);
    expect_read(12'h008, 32'h00000000, 2'b00);

    // search misses count and saturate
    search_miss = 1'b1;
    repeat (3) @(negedge clock_free);
    search_miss = 1'b0;
    expect_read(12'h018, 32'h000303A5, 2'b00);
    search_miss = 1'b1;
    repeat (65536) @(negedge clock_free);
    search_miss = 1'b0;
    expect_read(12'h018, 32'hFFFF03A5, 2'b00);

    // the baseband soft reset clears the miss count and holds it at 0
    write(12'h004, 32'h00000320, 4'hF, 0, 0, response, effect_edge);
    search_miss = 1'b1;
    repeat (4) @(negedge clock_free);
    search_miss = 1'b0;
    expect_read(12'h018, 32'h000003A5, 2'b00);
    write_ok(12'h004, 32'h00000300, 4'hF);
    expect_read(12'h018, 32'h000003A5, 2'b00);
    search_miss = 1'b1;
    repeat (2) @(negedge clock_free);
    search_miss = 1'b0;
    expect_read(12'h018, 32'h000203A5, 2'b00);

    // coefficient window
    for (int w = 0; w < 32; w++) begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        word = {$urandom, $urandom};
        write_ok(12'h400 + 12'(carrier * 256 + w * 8), word[31:0], 4'hF);
        write_ok(12'h404 + 12'(carrier * 256 + w * 8), {18'd0, word[45:32]}, 4'hF);
        if ((carrier == 0 ? store0[w] : store1[w]) !== word) begin
          fail($sformatf("coefficient word %0d of carrier %0d stored wrong", w, carrier));
        end
      end
    end
    for (int w = 0; w < 32; w++) begin
      expect_read(12'h400 + 12'(w * 8), store0[w][31:0], 2'b00);
      expect_read(12'h404 + 12'(w * 8), {18'd0, store0[w][45:32]}, 2'b00);
      expect_read(12'h500 + 12'(w * 8), store1[w][31:0], 2'b00);
      expect_read(12'h504 + 12'(w * 8), {18'd0, store1[w][45:32]}, 2'b00);
    end

    // staging obeys strobes, one staging register per carrier
    value = {18'd0, store0[31][45:32]};
    write_ok(12'h408, 32'h11223344, 4'hF);
    write_ok(12'h508, 32'h55667788, 4'hF);
    write_ok(12'h408, 32'hAABBCCDD, 4'h5);
    write_ok(12'h40C, 32'h00003FFF, 4'h2);
    if (store0[1] !== {6'h3F, value[7:0], 32'h11BB33DD}) begin
      fail($sformatf("strobed staging stored %h", store0[1]));
    end
    write_ok(12'h50C, 32'h00000123, 4'hF);
    if (store1[1] !== {14'h0123, 32'h55667788}) begin
      fail($sformatf("carrier 1 staging stored %h", store1[1]));
    end

    // a coefficient write during a set load is taken and answered after the load
    coef_loading1 = 1'b1;
    slow_access_allowed = 1;
    fork
      write(12'h514, 32'h00001234, 4'hF, 0, 0, response, effect_edge);
      begin
        repeat (12) @(negedge clock_free);
        if (axi_bvalid || store1[2][45:32] === 14'h1234) begin
          fail("coefficient write done during a set load");
        end
        @(posedge clock_free);
        #0.1;
        coef_loading1 = 1'b0;
      end
    join
    slow_access_allowed = 0;
    if (store1[2][45:32] !== 14'h1234) fail("coefficient write after the load");

    // register writes during a load go ahead
    coef_loading0 = 1'b1;
    write(12'h030, 32'h00000456, 4'hF, 0, 0, response, effect_edge);
    write(12'h030, 32'h00000789, 4'hF, 2, 0, response, effect_edge);
    write(12'h030, 32'h00000ABC, 4'hF, 0, 2, response, effect_edge);
    if (carrier0_word !== 24'h000ABC) fail("register write during a load");

    // a staging write is a coefficient access too and waits for the load
    slow_access_allowed = 1;
    fork
      write(12'h418, 32'h00000ABC, 4'hF, 0, 0, response, effect_edge);
      begin
        repeat (8) @(negedge clock_free);
        if (axi_bvalid || dut.staging0_low === 32'h00000ABC) fail("staging write done during a set load");
        @(posedge clock_free);
        #0.1;
        coef_loading0 = 1'b0;
      end
    join
    slow_access_allowed = 0;
    if (dut.staging0_low !== 32'h00000ABC) fail("staging write after the load");
    coef_loading0 = 1'b1;

    // a coefficient read during a load completes its data phase after the load
    slow_access_allowed = 1;
    fork
      read(12'h414, data, response, address_edge, data_edge);
      begin
        repeat (12) @(negedge clock_free);
        if (axi_rvalid) fail("coefficient read completed during a set load");
        @(posedge clock_free);
        #0.1;
        coef_loading0 = 1'b0;
      end
    join
    slow_access_allowed = 0;
    if (data !== {18'd0, store0[2][45:32]} || data_edge - address_edge < 12) fail("coefficient read after the load");

    // coefficient read and write in flight together
    slow_access_allowed = 1;
    fork
      write_ok(12'h4FC, 32'h00000ABC, 4'hF);
      expect_read(12'h5F8, store1[31][31:0], 2'b00);
    join
    if (store0[31][45:32] !== 14'h0ABC) fail("coefficient write beside a read");
    fork
      write_ok(12'h5FC, 32'h00000DEF, 4'hF);
      begin
        @(negedge clock_free);
        expect_read(12'h5FC, 32'h00000DEF, 2'b00);
      end
    join
    // read then write of one carrier on consecutive port cycles: the read returns the old word
    value = {18'd0, store0[31][45:32]};
    fork
      write(12'h4FC, 32'h00000F0F, 4'hF, 0, 0, response, effect_edge);
      read(12'h4FC, data, response, address_edge, data_edge);
    join
    if (data !== value || data_edge != address_edge + 1 || effect_edge != address_edge + 1) begin
      fail($sformatf("coefficient read beside its write gave %h at %0d, write at %0d, AR at %0d", data, data_edge, effect_edge, address_edge));
    end
    if (read_request_edge[0] != address_edge || write_request_edge[0] != address_edge + 1) begin
      fail($sformatf("read and write of carrier 0 at port edges %0d and %0d, %0d and %0d expected",
                     read_request_edge[0], write_request_edge[0], address_edge, address_edge + 1));
    end
    if (store0[31][45:32] !== 14'h0F0F) fail("coefficient write right after a read");

    // write then read of one carrier on consecutive port cycles: the read returns the new word at A+1
    fork
      write(12'h4FC, 32'h00000A1A, 4'hF, 0, 0, response, effect_edge);
      begin
        repeat (2) @(negedge clock_free);
        read(12'h4FC, data, response, address_edge, data_edge);
      end
    join
    if (address_edge != effect_edge + 1 || data !== 32'h00000A1A || data_edge != address_edge + 1) begin
      fail($sformatf("read right after its write gave %h at %0d, write at %0d, AR at %0d", data, data_edge, effect_edge, address_edge));
    end
    if (write_request_edge[0] != effect_edge || read_request_edge[0] != effect_edge + 1) begin
      fail($sformatf("write and read of carrier 0 at port edges %0d and %0d, %0d and %0d expected",
                     write_request_edge[0], read_request_edge[0], effect_edge, effect_edge + 1));
    end

    // write and read that meet on one carrier: the write goes first, the read one cycle later
    // and RVALID rises at A+2 with the new word
    fork
      write(12'h4FC, 32'h00000B2B, 4'hF, 0, 0, response, effect_edge);
      begin
        @(negedge clock_free);
        read(12'h4FC, data, response, address_edge, data_edge);
      end
    join
    if (address_edge != effect_edge || data !== 32'h00000B2B || data_edge != address_edge + 2) begin
      fail($sformatf("read meeting its write gave %h at %0d, write at %0d, AR at %0d", data, data_edge, effect_edge, address_edge));
    end
    if (write_request_edge[0] != effect_edge || read_request_edge[0] != effect_edge + 1) begin
      fail($sformatf("meeting write and read of carrier 0 at port edges %0d and %0d, %0d and %0d expected",
                     write_request_edge[0], read_request_edge[0], effect_edge, effect_edge + 1));
    end

    // the same meeting with the read on the other carrier takes both at once
    fork
      write(12'h4FC, 32'h00000C3C, 4'hF, 0, 0, response, effect_edge);
      begin
        @(negedge clock_free);
        read(12'h5FC, data, response, address_edge, data_edge);
      end
    join
    if (address_edge != effect_edge || data !== {18'd0, store1[31][45:32]} || data_edge != address_edge + 1) begin
      fail($sformatf("carrier 1 read beside a carrier 0 write gave %h at %0d, write at %0d, AR at %0d", data, data_edge, effect_edge, address_edge));
    end
    if (store0[31][45:32] !== 14'h0C3C) fail("carrier 0 write beside a carrier 1 read");

    fork
      begin
        axi_rready = 1'b0;
        expect_read(12'h4F0, store0[30][31:0], 2'b00);
      end
      begin
        repeat (3) @(negedge clock_free);
        write_ok(12'h4FC, 32'h00000555, 4'hF);
      end
      begin
        repeat (6) @(negedge clock_free);
        @(posedge clock_free);
        #0.1;
        axi_rready = 1'b1;
      end
    join
    slow_access_allowed = 0;
    if (store0[31][45:32] !== 14'h0555) fail("coefficient write after a stalled read");
    fork
      write_ok(12'h5FC, 32'h00000DEF, 4'hF);
      expect_read(12'h010, 32'h003FF00F, 2'b00);
    join
    @(negedge clock_free);
    fork
      write_ok(12'h030, 32'h00000123, 4'hF);
      expect_read(12'h5FC, 32'h00000DEF, 2'b00);
    join

    // a read of the carrier written just before is answered at A+1
    write_ok(12'h504, 32'h00000321, 4'hF);
    read(12'h504, data, response, address_edge, data_edge);
    if (data !== 32'h00000321 || data_edge != address_edge + 1) begin
      fail($sformatf("read after a write to its carrier gave %h after %0d edges", data, data_edge - address_edge));
    end
    if (back_to_back < 2) begin
      fail($sformatf("%0d back-to-back coefficient port cycles, at least 2 expected", back_to_back));
    end

    // set selection and load pulse
    write(12'h038, 32'h00000032, 4'hF, 0, 0, response, effect_edge);
    if (pulses_seen[effect_edge % 4096][6] !== 1'b1 || pulses_seen[(effect_edge + 1) % 4096][6] !== 1'b0
        || pulses_seen[(effect_edge - 1) % 4096][6] !== 1'b0) begin
      fail($sformatf("COEF_SEL load pulse %b %b %b", pulses_seen[(effect_edge - 1) % 4096], pulses_seen[effect_edge % 4096], pulses_seen[(effect_edge + 1) % 4096]));
    end
    if (coef_set0 !== 2'd2 || coef_set1 !== 2'd2) fail("set 3 must act as 2");
    expect_read(12'h038, 32'h00000032, 2'b00);
    write_ok(12'h038, 32'h00000001, 4'h0);
    if (coef_set0 !== 2'd2 || coef_set1 !== 2'd2) fail("COEF_SEL changed with strobes low");
    fork
      write(12'h038, 32'h00000010, 4'hF, 0, 0, response, effect_edge);
      begin
        @(negedge clock_free);
        read(12'h008, data, response, address_edge, data_edge);
      end
    join
    if (data_edge != effect_edge + 1 || data[3] !== 1'b1) begin
      fail("coef_loading not shown while the load pulse is out");
    end
    if (coef_set0 !== 2'd0 || coef_set1 !== 2'd1) fail("set selection");

    // reset in traffic
    pulse_reset_in_traffic();
    if (!axi_awready || !axi_wready || !axi_arready) begin
      fail("readies low in the first cycle after reset");
    end
    write_ok(12'h02C, 32'h00000011, 4'hF);
    expect_read(12'h02C, 32'h00000011, 2'b00);
    expect_read(12'h004, 32'h00000300, 2'b00);
    expect_read(12'h00C, 32'h00400000, 2'b00);

    $display("axi_regs_tb: %0d back-to-back coefficient port cycles", back_to_back);
    if (errors == 0) begin
      $display("axi_regs_tb PASS");
    end else begin
      $display("axi_regs_tb FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    fail("watchdog");
    $finish;
  end

endmodule
