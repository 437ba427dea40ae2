`timescale 1ns/1ps

module sram_inputs_tb;

  localparam real CORE_HALF = 0.4069;
  localparam real SCAN_HALF = 5.0;
  localparam realtime SKEW = 0.1;
  localparam int PATIENCE = 400;
  localparam int SEARCH_PATIENCE = 200;
  localparam int OBSERVERS_SPECIFIED = 126;
  localparam int PINS_SPECIFIED = 972;
  localparam int TREE_LIMIT = 8;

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

  `include "sram_inputs_load.svh"

  always #(CORE_HALF) clk_core = ~clk_core;

  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("sram_inputs: %0t: %s", $realtime, message);
  endtask

  task automatic check(input string group, input string value, input string limit, input bit ok);
    if (ok) passed++;
    else failed++;
    $display("CHECK sram_inputs.%s %s %s %s", group, value, limit, ok ? "PASS" : "FAIL");
  endtask

  // axi master, with inputs driven just after the rising edge and readies sampled at the falling one
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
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
    response = 'x;
    for (int cycle = 0; cycle < PATIENCE && address_done && data_done && !answered; cycle++) begin
      @(negedge axi_aclk);
      if (axi_bvalid === 1'b1) begin
        answered = 1;
        response = axi_bresp;
      end
      @(posedge axi_aclk);
      #(SKEW);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!answered) fail($sformatf("write of %03h not answered", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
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
    data = 'x;
    response = 'x;
    for (int cycle = 0; cycle < PATIENCE && address_done && !answered; cycle++) begin
      @(negedge axi_aclk);
      if (axi_rvalid === 1'b1) begin
        answered = 1;
        data = axi_rdata;
        response = axi_rresp;
      end
      @(posedge axi_aclk);
      #(SKEW);
    end
    if (!answered) fail($sformatf("read of %03h not answered", address));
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

  // the same load for every run, shifted on falling edges of scan_clk, with the response of the
  // run before sampled ahead of each rising edge
  logic [15:0] fill [SHIFT_EDGES];
  logic [15:0] unload [RUNS][SHIFT_EDGES];

  task automatic shift(input bit [TARGETS-1:0] polarity, input int response);
    logic [15:0] stream [SHIFT_EDGES];

    for (int edge_number = 0; edge_number < SHIFT_EDGES; edge_number++) stream[edge_number] = fill[edge_number];
    for (int target = 0; target < TARGETS; target++) begin
      if (TARGET_CARE[target]) begin
        stream[TARGET_EDGE[target] - 1][TARGET_CHAIN[target]] = TARGET_VALUE[target] ^ polarity[target]
                                                               ^ TARGET_PARITY[target];
      end
    end
    for (int edge_number = 0; edge_number < SHIFT_EDGES; edge_number++) begin
      if (response >= 0) unload[response][edge_number] = scan_out;
      scan_in = stream[edge_number];
      scan_pulse();
    end
  endtask

  // unload bits of one run that differ from the first fault-free run
  function automatic int differing(input int run);
    int count;

    count = 0;
    for (int chain = 0; chain < 16; chain++) begin
      for (int sample = 0; sample < CHAIN_LENGTH[chain]; sample++) begin
        count += unload[run][sample][chain] !== unload[0][sample][chain];
      end
    end
    return count;
  endfunction

  function automatic logic observed(input int run, input int observer);
    return unload[run][OBSERVER_SAMPLE[observer]][OBSERVER_CHAIN[observer]];
  endfunction

  function automatic string short_name(input int observer);
    string name;

    if (observer < 0) return "none";
    name = OBSERVER_NAMES[observer];
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "$") return name.substr(0, index - 1);
    end
    return name;
  endfunction

  logic [PINS-1:0]           pins_at_capture [RUNS];
  logic [OBSERVER_SLOTS-1:0] d_at_capture [RUNS];
  logic [RUNS-1:0]           fault_free_values;
  logic                      stuck [RUNS];

  initial begin
    string file;
    bit [TARGETS-1:0] polarity;
    bit [TARGETS-1:0] want;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    logic [4:0] busy;
    int lost;
    int loads_set;
    int count;
    int unknown;
    int mismatched;
    int flipped;
    int predicted;
    int matched;
    int others;
    int first;
    bit parity [OBSERVER_SLOTS];
    string names;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("pattern=%s", file)) $fatal(1, "no +pattern");
    $readmemb(file, fill);
    if ($isunknown(fill[SHIFT_EDGES - 1])) $fatal(1, "%s is short", file);

    // pin reset in func
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    wait_slave("power-up");

    // every register that the load sets resets to 0, which shows how each flop stores it
    @(negedge axi_aclk);
    polarity = ~target_qn;
    check("reset_state", $sformatf("%0d_targets,%0d_stored_inverted", $countones(TARGET_CARE),
          $countones(polarity & TARGET_CARE)), "known", !$isunknown(target_qn));

    // every SRAM reads known words before the test: the twiddle table and the search buffers in a
    // search, the history in traffic, and word 0 of each coefficient SRAM written and read back
    status = '0;
    for (int poll = 0; poll < SEARCH_PATIENCE && status[2] !== 1'b1; poll++) begin
      axi_read(12'h008, status, response);
      repeat (8) @(posedge axi_aclk);
    end
    if (status[2] !== 1'b1) fail("twiddle_ready not set");
    axi_write(12'h004, 32'h0000_0302, response);
    status = 32'h2;
    for (int poll = 0; poll < SEARCH_PATIENCE && status[1] !== 1'b0; poll++) begin
      repeat (32) @(posedge axi_aclk);
      axi_read(12'h008, status, response);
    end
    if (status[1] !== 1'b0) fail("search did not end");
    lost = 0;
    for (int carrier = 0; carrier < 2; carrier++) begin
      logic [11:0] address;

      address = carrier == 0 ? 12'h400 : 12'h500;
      axi_write(address, 32'h2D5A_C3E1 ^ carrier, response);
      lost += response !== 2'b00;
      axi_write(address + 12'h4, 32'h0000_1A5B, response);
      lost += response !== 2'b00;
      axi_read(address, data, response);
      lost += response !== 2'b00 || data !== (32'h2D5A_C3E1 ^ carrier);
      axi_read(address + 12'h4, data, response);
      lost += response !== 2'b00 || data !== 32'h0000_1A5B;
    end
    check("func", $sformatf("%0d_coefficient_accesses_wrong", lost), "0", lost == 0);

    // entry with the block quiet, then test_mode with scan_clk low, then scan_en; a release
    // without the BIST answers MBIST_STATUS with SLVERR and 0
    axi_read(12'h008, status, response);
    axi_read(12'h048, data, response);
    @(negedge axi_aclk);
    busy = {axi_awvalid, axi_wvalid, axi_arvalid, axi_bvalid, axi_rvalid};
    check("entry_quiet", $sformatf("coef_loading_%b,mbist_busy_%b,%0d_channels_open", status[3], data[0],
          $countones(busy)), "0", status[3] === 1'b0 && data[0] === 1'b0 && busy === 5'b0);
    @(negedge clk_core);
    test_mode = 1'b1;
    #(SCAN_HALF);
    scan_en = 1'b1;
    #(SCAN_HALF);

    // each run: load, one capture with its fault forced, and the unload in the next load
    loads_set = 0;
    for (int run = 0; run < RUNS; run++) begin
      shift(polarity, run - 1);
      want = ~(TARGET_VALUE ^ polarity) & TARGET_CARE;
      loads_set += (target_qn & TARGET_CARE) === want;

      #(SCAN_HALF);
      scan_en = 1'b0;
      #(SCAN_HALF);
      if (run == 0) fault_free_values = fault_net;
      stuck[run] = ~fault_free_values[run];
      if (RUN_KIND[run] != "free" && !$isunknown(stuck[run])) force_fault(run, stuck[run]);
      #(SCAN_HALF);
      pins_at_capture[run] = pin_net;
      d_at_capture[run] = observer_d;
      scan_pulse();
      release_fault(run);
      #(SCAN_HALF);
      scan_en = 1'b1;
      #(SCAN_HALF);
    end
    shift(polarity, RUNS - 1);
    check("load", $sformatf("%0d_of_%0d_loads_set_the_ownership", loads_set, RUNS), "all", loads_set == RUNS);

    // exit in the specified order
    #(SCAN_HALF);
    scan_en = 1'b0;
    #(SCAN_HALF);
    rst_n = 1'b0;
    repeat (4) scan_pulse();
    @(posedge clk_core);
    #(CORE_HALF / 2);
    test_mode = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    wait_slave("exit");

    // structure of the observation
    check("trees", $sformatf("%0d_registers,%0d_pins_in_trees,largest_%0d,%0d_mixed,%0d_empty", OBSERVERS,
          PINS - TREE_PINS_NONE - TREE_PINS_SHARED, TREE_LARGEST, TREE_MIXED, TREE_EMPTY),
          $sformatf("%0d,%0d,%0d,0,0", OBSERVERS_SPECIFIED, PINS_SPECIFIED, TREE_LIMIT),
          OBSERVERS == OBSERVERS_SPECIFIED && PINS == PINS_SPECIFIED && TREE_PINS_NONE == 0 && TREE_PINS_SHARED == 0
          && TREE_LARGEST <= TREE_LIMIT && TREE_MIXED == 0 && TREE_EMPTY == 0);
    check("pin_nets", $sformatf("%0d_read_at_the_pin,%0d_behind_buffers", TREE_PINS_AT_NET, TREE_PINS_BEHIND),
          $sformatf("%0d,0", PINS), TREE_PINS_AT_NET == PINS);

    // fault-free runs: the same unload, every pin known, and each observation register unloading
    // what its D pin held at the capture
    unknown = 0;
    for (int chain = 0; chain < 16; chain++) begin
      for (int sample = 0; sample < CHAIN_LENGTH[chain]; sample++) unknown += $isunknown(unload[0][sample][chain]);
    end
    $display("sram_inputs: %0d unknown bits in the fault-free unload", unknown);
    mismatched = 0;
    for (int run = 0; run < RUNS; run++) begin
      for (int observer = 0; observer < OBSERVERS; observer++) begin
        mismatched += observed(run, observer) !== (d_at_capture[run][observer] ^ OBSERVER_PARITY[observer]);
      end
    end
    count = differing(RUNS - 1);
    unknown = 0;
    for (int pin = 0; pin < PINS; pin++) unknown += $isunknown(pins_at_capture[0][pin]);
    for (int observer = 0; observer < OBSERVERS; observer++) unknown += $isunknown(observed(0, observer));
    check("fault_free", $sformatf("%0d_bits_differ,%0d_pins_or_registers_unknown", count, unknown), "0,0",
          count == 0 && unknown == 0);
    check("captures", $sformatf("%0d_of_%0d_observer_bits_not_as_captured", mismatched, OBSERVERS * RUNS), "0",
          mismatched == 0);

    for (int run = 1; run < RUNS - 1; run++) begin
      count = differing(run);
      first = -1;
      matched = 0;
      names = "";
      for (int observer = 0; observer < OBSERVERS; observer++) begin
        if (observed(run, observer) !== observed(0, observer)) begin
          matched++;
          if (first < 0) first = observer;
          if (matched <= 4) names = {names, matched > 1 ? ";" : "", short_name(observer)};
        end
      end
      $display("sram_inputs: %s: %s on %s stuck at %b, %0d unload bits differ, %0d of them observation registers %s",
               RUN_LABEL[run], RUN_PIN[run], RUN_NET[run], stuck[run], count, matched, names);

      if (RUN_KIND[run] == "pin") begin
        check(RUN_LABEL[run], $sformatf("stuck%b,%0d_bits,%s", stuck[run], count, short_name(first)),
              $sformatf("1_bit,%s", short_name(RUN_TREE[run])),
              !$isunknown(stuck[run]) && RUN_TREE[run] >= 0 && count == 1 && matched == 1 && first == RUN_TREE[run]);
      end else begin
        // the trees that hold an odd number of flipped pins must flip, and no other
        for (int observer = 0; observer < OBSERVER_SLOTS; observer++) parity[observer] = 0;
        flipped = 0;
        for (int pin = 0; pin < PINS; pin++) begin
          if (pins_at_capture[run][pin] !== pins_at_capture[0][pin]) begin
            flipped++;
            if (PIN_TREE[pin] >= 0) parity[PIN_TREE[pin]] ^= 1;
          end
        end
        predicted = 0;
        others = 0;
        for (int observer = 0; observer < OBSERVERS; observer++) begin
          predicted += parity[observer];
          others += parity[observer] != (observed(run, observer) !== observed(0, observer));
        end
        check(RUN_LABEL[run], $sformatf("stuck%b,%0d_pins_flipped,%0d_registers_flipped,%0d_predicted,%0d_wrong",
              stuck[run], flipped, matched, predicted, others), "predicted_and_not_0",
              !$isunknown(stuck[run]) && flipped > 0 && predicted > 0 && others == 0);
      end
    end
    for (int index = 0; index < MISSING; index++) check(MISSING_CHECK[index], MISSING_REASON[index], "found", 0);
    check("bench_errors", $sformatf("%0d", errors), "0", errors == 0);

    $display("sram_inputs: %0d of %0d checks passed", passed, passed + failed);
    if (failed == 0) begin
      $display("SRAM INPUTS PASS");
    end else begin
      $display("SRAM INPUTS FAIL");
      $error("SRAM input faults not observed");
    end
    $finish;
  end

  initial begin
    #(400000.0);
    $display("SRAM INPUTS FAIL watchdog");
    $error("watchdog expired");
    $finish;
  end

endmodule
