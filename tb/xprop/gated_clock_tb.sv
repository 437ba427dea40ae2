`timescale 1ns/1ps

package gated_clock_watch_pkg;

  // set once the pin reset has been released for the first time
  bit judging = 0;

  // per clock gate, by its path below dut
  int edges [string];
  int open_phases [string];
  int unknown [string];
  int reports = 0;

endpackage

// sits in every clock_gate instance and checks its clocks and enable latch after each edge of its clock
module gated_clock_watch (
  input logic clock,
  input logic gated_clock,
  input logic latch
);

  import gated_clock_watch_pkg::*;

  localparam realtime SETTLE = 0.1;
  localparam string SUFFIX = ".u_gated_clock_watch";

  string path;

  initial begin
    string name;
    int start;
    name = $sformatf("%m");
    start = 0;
    for (int i = 0; i + 4 <= name.len(); i++) begin
      if (name.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    path = name.substr(start, name.len() - SUFFIX.len() - 1);
    edges[path] = 0;
    open_phases[path] = 0;
    unknown[path] = 0;
  end

  // a divided clock stands still through the pin reset, so a gate is judged only from the first
  // clean rising edge of its clock on, at which its domain's reset has taken effect
  bit armed = 0;
  logic previous = 1'bx;

  always @(clock) begin
    bit rose;
    rose = previous === 1'b0 && clock === 1'b1;
    previous = clock;
    #(SETTLE);
    if (judging && armed) begin
      edges[path]++;
      if (gated_clock === 1'b1) open_phases[path]++;
      if ($isunknown({clock, gated_clock, latch})) begin
        unknown[path]++;
        reports++;
        if (reports <= 20) begin
          $display("gated_clocks: %t %s clock %b, gated clock %b, enable latch %b", $realtime, path, clock,
                   gated_clock, latch);
        end
      end
    end
    if (rose) armed = 1;
  end

endmodule

module gated_clock_tb;

  import gated_clock_watch_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEARCH_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_LOSS_THRESHOLD = 12'h024;
  localparam logic [11:0] ADDR_LOSS_COUNT = 12'h028;
  localparam logic [11:0] ADDR_PILOT_WORD = 12'h02C;
  localparam logic [11:0] ADDR_CARRIER0_WORD = 12'h030;
  localparam logic [11:0] ADDR_CARRIER1_WORD = 12'h034;
  localparam logic [11:0] ADDR_COEF_SEL = 12'h038;
  localparam logic [11:0] ADDR_PILOT_POWER = 12'h03C;
  localparam logic [11:0] ADDR_COEF0 = 12'h400;
  localparam logic [11:0] ADDR_COEF1 = 12'h500;

  // lanes on, with track_enable and the soft reset bits added below
  localparam logic [31:0] CTRL_LANES = 32'h00000300;
  localparam logic [31:0] TRACK = 32'h00000001;
  localparam logic [31:0] SOFT_CORE = 32'h00000010;
  localparam logic [31:0] SOFT_BB = 32'h00000020;
  localparam logic [31:0] SOFT_OUT = 32'h00000040;

  localparam realtime WATCHDOG = 200_000.0;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] adc_sample0 = '0;
  logic [9:0] adc_sample1 = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic axi_awvalid;
  logic [11:0] axi_awaddr;
  logic axi_awready;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_bready;
  logic axi_arvalid;
  logic [11:0] axi_araddr;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rready;
  logic axi_aclk;
  logic frm_clk;
  logic [31:0] frm_data0;
  logic [31:0] frm_data1;
  logic frm_valid0;
  logic frm_valid1;

  copper_dfe dut (.*);

  bind clock_gate gated_clock_watch u_gated_clock_watch (
    .clock(clock),
    .gated_clock(gated_clock),
    .latch(u_cell.int_fwire_IQ)
  );

  longint core_edge = 0;

  always #0.4069 clk_core = ~clk_core;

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

  // adc samples from two free-running linear feedback registers
  logic [15:0] lfsr0 = 16'hACE1;
  logic [15:0] lfsr1 = 16'h1D2B;

  always @(posedge clk_core) begin
    lfsr0 <= {lfsr0[14:0], lfsr0[15] ^ lfsr0[13] ^ lfsr0[12] ^ lfsr0[10]};
    lfsr1 <= {lfsr1[14:0], lfsr1[15] ^ lfsr1[13] ^ lfsr1[12] ^ lfsr1[10]};
    adc_sample0 <= lfsr0[9:0];
    adc_sample1 <= lfsr1[9:0];
  end

  int errors = 0;
  bit tracked = 0;
  bit lost = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("gated_clocks: %t %s", $realtime, text);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    u_master.idle(1);
    u_master.write(address, data, 4'hF, 0, 0, response, aborted);
    if (aborted || response !== 2'b00) fail($sformatf("write of %08h to %03h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    u_master.idle(1);
    u_master.read(address, data, response, aborted);
    if (aborted || response !== 2'b00) fail($sformatf("read of %03h answered %b", address, response));
  endtask

  task automatic pin_reset(input int cycles);
    @(posedge clk_core);
    #0.2;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #0.2;
    rst_n = 1'b1;
  endtask

  // status polled every hundred baseband cycles, noting whether the loop reached TRACK and lost it
  task automatic run(input int cycles);
    logic [31:0] status;
    for (int done = 0; done < cycles; done += 100) begin
      u_master.idle(100);
      read_register(ADDR_STATUS, status);
      if (status[0] === 1'b1) tracked = 1;
      if (status[9] === 1'b1) lost = 1;
    end
  endtask

  task automatic soft_reset(input logic [31:0] bits, input int hold, input int after);
    write_register(ADDR_CTRL, CTRL_LANES | TRACK | bits);
    u_master.idle(hold);
    write_register(ADDR_CTRL, CTRL_LANES | TRACK);
    run(after);
  endtask

  // expected gates, one path below dut a line, where [*] stands for any index of a generate loop
  string sites [$];

  task automatic read_sites();
    string file_name;
    string line;
    int file;
    if (!$value$plusargs("gate_list=%s", file_name)) begin
      fail("no +gate_list");
      return;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", file_name));
      return;
    end
    while ($fgets(line, file)) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() > 0) sites.push_back(line);
    end
    $fclose(file);
  endtask

  // a path with every [digits] written as [*]
  function automatic string site_of(input string path);
    string result;
    int i;
    result = "";
    i = 0;
    while (i < path.len()) begin
      if (path[i] == "[") begin
        int j;
        j = i + 1;
        while (j < path.len() && path[j] >= "0" && path[j] <= "9") j++;
        if (j > i + 1 && j < path.len() && path[j] == "]") begin
          result = {result, "[*]"};
          i = j + 1;
          continue;
        end
      end
      result = {result, path.substr(i, i)};
      i++;
    end
    return result;
  endfunction

  // every listed gate is watched, every watched gate is listed, and each saw its clock run
  task automatic judge_sites();
    int matched [string];
    string path;
    if (sites.size() == 0) fail("the gate list is empty");
    foreach (sites[i]) matched[sites[i]] = 0;
    if (edges.first(path)) begin
      do begin
        if (!matched.exists(site_of(path))) fail($sformatf("%s is not in the gate list", path));
        else matched[site_of(path)]++;
        if (edges[path] == 0) fail($sformatf("%s saw no clock edge", path));
        $display("gated_clocks: gate %s %0d edges, %0d open phases, %0d unknown", path, edges[path],
                 open_phases[path], unknown[path]);
      end while (edges.next(path));
    end
    foreach (matched[site]) begin
      if (matched[site] == 0) fail($sformatf("listed gate %s is not in the design", site));
    end
  endtask

  initial begin
    #(WATCHDOG);
    $display("GATED CLOCKS FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    logic [31:0] data;

    read_sites();

    // pin reset, then coefficient sets for both carriers and a set load
    pin_reset(24);
    judging = 1;
    u_master.idle(20);
    u_master.judge_ready = 1;
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int word = 0; word < 32; word++) begin
        logic [11:0] base;
        base = (carrier == 0 ? ADDR_COEF0 : ADDR_COEF1) + 12'(8 * word);
        write_register(base, 32'(word * 32'h01041041 + carrier));
        write_register(base + 12'h004, 32'(word * 3 + carrier) & 32'h3FFF);
      end
    end
    write_register(ADDR_COEF_SEL, 32'h00000010);
    write_register(ADDR_PILOT_WORD, 32'h00123456);
    write_register(ADDR_CARRIER0_WORD, 32'h00200000);
    write_register(ADDR_CARRIER1_WORD, 32'h00300000);

    // every search hands over and every dump is a loss, so the loop cycles through search and TRACK
    write_register(ADDR_SEARCH_THRESHOLD, 32'h00000000);
    write_register(ADDR_LOSS_THRESHOLD, 32'hFFFFFFFF);
    write_register(ADDR_LOSS_COUNT, 32'h00000004);
    write_register(ADDR_CTRL, CTRL_LANES | TRACK);
    run(9000);

    // each soft reset alone, then all three, with a set load in traffic
    soft_reset(SOFT_CORE, 20, 1000);
    write_register(ADDR_COEF_SEL, 32'h00000021);
    soft_reset(SOFT_BB, 20, 4500);
    soft_reset(SOFT_OUT, 20, 500);
    soft_reset(SOFT_CORE | SOFT_BB | SOFT_OUT, 40, 4500);
    read_register(ADDR_PILOT_POWER, data);

    // a second pin reset while the loop runs
    pin_reset(24);
    u_master.idle(20);
    u_master.judge_ready = 1;
    write_register(ADDR_CTRL, CTRL_LANES | TRACK);
    run(1000);

    if (!tracked) fail("the loop never reached TRACK");
    if (!lost) fail("the loop never lost lock");
    judge_sites();
    if (u_master.errors != 0) fail($sformatf("%0d bus errors", u_master.errors));
    $display("gated_clocks: %0d gates, %0d sites listed, %0d unknown samples", edges.size(), sites.size(), reports);
    if (errors == 0 && reports == 0) begin
      $display("GATED CLOCKS PASS");
    end else begin
      $display("GATED CLOCKS FAIL %0d errors, %0d unknown samples", errors, reports);
      $error("gated clocks unknown after reset, or gates missing");
    end
    $finish;
  end

endmodule
