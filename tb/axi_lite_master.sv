`timescale 1ns/1ps

module axi_lite_master (
  input  logic        aclk,
  input  logic        rst_n,
  input  longint      core_edge,
  output logic        awvalid,
  output logic [11:0] awaddr,
  input  logic        awready,
  output logic        wvalid,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        wready,
  input  logic        bvalid,
  input  logic [1:0]  bresp,
  output logic        bready,
  output logic        arvalid,
  output logic [11:0] araddr,
  input  logic        arready,
  input  logic        rvalid,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output logic        rready
);

  // outputs change this long after the rising edge of aclk
  localparam realtime SKEW = 0.1;
  localparam int PATIENCE = 4000;

  longint edge_count = 0;
  int errors = 0;

  // core edge number of the last rising edge of aclk
  longint rise_core_edge = -1;

  // edges of the last transfers, in aclk rising edges and core edges
  longint write_effect_edge = -1;
  longint write_handshake_edge = -1;
  longint write_handshake_core_edge = -1;
  int write_handshakes = 0;
  longint read_address_edge = -1;
  longint read_address_core_edge = -1;
  longint read_sample_edge = -1;
  longint read_sample_core_edge = -1;

  // set by the testbench once the slave is out of reset
  bit judge_ready = 0;

  // coefficient ports: the edges at which each carrier's memory took the last read and the last
  // high-half write, and the effect edge of the last COEF_SEL write, which starts a set load
  longint memory_read_edge [2] = '{-10, -10};
  longint memory_write_edge [2] = '{-10, -10};
  longint load_edge = -1;
  bit load_open = 0;

  // a load takes at least its ten reads, and with one more queued behind it ends well within
  // 64 edges of the last COEF_SEL write, unless STATUS has shown it over before that
  localparam int LOAD_READS = 10;
  localparam int LOAD_WINDOW = 64;

  longint write_response_edge = -1;
  bit write_busy = 0;
  bit read_busy = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b1;
  end

  always @(posedge aclk) begin
    edge_count++;
    #(SKEW / 2);
    rise_core_edge = core_edge;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t axi: %s", $time, text);
  endtask

  // drop every request when the pin reset asserts
  always @(negedge rst_n) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    judge_ready = 0;
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge aclk);
      #(SKEW);
    end
  endtask

  task automatic sample_point(inout bit aborted);
    if (!aborted) @(negedge aclk or negedge rst_n);
    if (!rst_n) aborted = 1;
  endtask

  task automatic drive_point(inout bit aborted);
    if (!aborted) @(posedge aclk or negedge rst_n);
    if (!rst_n) aborted = 1;
    if (!aborted) #(SKEW);
  endtask

  // readies stay high while the slave has no transfer
  always @(negedge aclk) begin
    if (rst_n && judge_ready) begin
      if (!write_busy && (awready !== 1'b1 || wready !== 1'b1)) begin
        report($sformatf("awready %b wready %b with no write pending", awready, wready));
      end
      if (!read_busy && arready !== 1'b1) begin
        report($sformatf("arready %b with no read pending", arready));
      end
      if (!write_busy && bvalid !== 1'b0) begin
        report("bvalid high with no write pending");
      end
      if (!read_busy && rvalid !== 1'b0) begin
        report("rvalid high with no read pending");
      end
    end
  end

  function automatic bit coefficient_window(input logic [11:0] address);
    return address[1:0] == 2'd0 && address[11:9] == 3'b010;
  endfunction

  // response edge of a coefficient access from the edge at which its memory would take it: exact
  // as earliest == latest, or a bound alone with latest = -1. A set load takes the memory first,
  // and a read that meets a high-half write of its carrier goes one edge after the write. An
  // access right after another on the same carrier has no edge of its own in the specification.
  task automatic coefficient_response(input logic [11:0] address, input bit is_read, input longint memory_edge,
                                      output longint earliest, output longint latest);
    int carrier;
    longint nominal;
    carrier = address[8];
    nominal = memory_edge + longint'(is_read);
    earliest = nominal;
    latest = nominal;
    if (load_open && memory_edge > load_edge && memory_edge <= load_edge + LOAD_WINDOW) begin
      if (load_edge + LOAD_READS + 1 + longint'(is_read) > earliest) earliest = load_edge + LOAD_READS + 1 + longint'(is_read);
      latest = -1;
    end else if (is_read && memory_write_edge[carrier] == memory_edge) begin
      earliest = nominal + 1;
      latest = nominal + 1;
    end else if ((is_read || address[2]) && (memory_read_edge[carrier] == memory_edge - 1
                                             || memory_write_edge[carrier] == memory_edge - 1)) begin
      latest = -1;
    end
  endtask

  task automatic judge_response(input string kind, input logic [11:0] address, input longint seen,
                                input longint earliest, input longint latest, input longint origin);
    if (seen < earliest || (latest >= 0 && seen > latest)) begin
      if (latest == earliest) begin
        report($sformatf("%s for %03h at edge +%0d, expected +%0d", kind, address, seen - origin, earliest - origin));
      end else begin
        report($sformatf("%s for %03h at edge +%0d, expected no earlier than +%0d", kind, address, seen - origin,
                         earliest - origin));
      end
    end
  endtask

  // a coefficient response is judged one edge after it rose, when the memory edges of the other
  // channel's accesses up to that edge are known
  task automatic judge_coefficient(input string kind, input logic [11:0] address, input bit is_read,
                                   input longint memory_edge, input longint seen, input longint origin);
    longint earliest;
    longint latest;
    fork
      begin
        @(negedge aclk);
        coefficient_response(address, is_read, memory_edge, earliest, latest);
        judge_response(kind, address, seen, earliest, latest, origin);
      end
    join_none
  endtask

  // order 0 offers address and data together, 1 the address and 2 the data first, with the other
  // channel gap cycles later; a write starts just after a rising edge of aclk
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input int gap, output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    longint last_handshake;
    longint effect_edge;
    longint first_seen;
    int waited;

    address_done = 0;
    data_done = 0;
    aborted = !rst_n;
    response = 2'bxx;
    waited = 0;
    write_busy = 1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = rst_n && order != 2;
    wvalid = rst_n && order != 1;

    // address and data phases
    while (!aborted && !(address_done && data_done)) begin
      sample_point(aborted);
      if (aborted) break;
      if (awvalid && awready === 1'b1) begin
        address_done = 1;
        last_handshake = edge_count + 1;
      end
      if (wvalid && wready === 1'b1) begin
        data_done = 1;
        last_handshake = edge_count + 1;
      end
      drive_point(aborted);
      if (aborted) break;
      waited++;
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
      if (order == 1 && !data_done && (address_done || waited > gap)) wvalid = 1'b1;
      if (order == 2 && !address_done && (data_done || waited > gap)) awvalid = 1'b1;
      if (waited > PATIENCE) begin
        report($sformatf("write to %03h not accepted", address));
        aborted = 1;
      end
    end
    if (!aborted) begin
      write_handshake_edge = last_handshake;
      write_handshake_core_edge = rise_core_edge;
      write_handshakes++;
    end

    // response: the write takes effect and bvalid rises at the edge after the last handshake,
    // later only for a coefficient word whose memory is busy
    effect_edge = last_handshake + 1;
    first_seen = -1;
    while (!aborted) begin
      sample_point(aborted);
      if (aborted) break;
      if (bvalid === 1'b1 && first_seen < 0) begin
        first_seen = edge_count;
        write_response_edge = edge_count;
        if (coefficient_window(address)) begin
          judge_coefficient("bvalid", address, 0, effect_edge, first_seen, last_handshake);
          if (address[2]) memory_write_edge[address[8]] = first_seen;
        end else begin
          judge_response("bvalid", address, first_seen, effect_edge, effect_edge, last_handshake);
        end
        if (address == 12'h038) begin
          load_edge = first_seen;
          load_open = 1;
        end
      end
      if (edge_count == effect_edge) write_effect_edge = effect_edge;
      if (bvalid === 1'b1 && bready) begin
        response = bresp;
        drive_point(aborted);
        break;
      end
      if (edge_count > effect_edge + PATIENCE) begin
        report($sformatf("no write response for %03h", address));
        aborted = 1;
      end
      drive_point(aborted);
    end

    awvalid = 1'b0;
    wvalid = 1'b0;
    write_busy = 0;
  endtask

  // a read starts just after a rising edge of aclk
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit aborted);
    longint sample_edge;
    longint first_seen;
    int waited;

    aborted = !rst_n;
    data = 'x;
    response = 2'bxx;
    waited = 0;
    read_busy = 1;
    araddr = address;
    arvalid = rst_n;

    // address phase
    while (!aborted) begin
      sample_point(aborted);
      if (aborted) break;
      if (arready === 1'b1) begin
        read_address_edge = edge_count + 1;
        drive_point(aborted);
        read_address_core_edge = rise_core_edge;
        arvalid = 1'b0;
        break;
      end
      drive_point(aborted);
      waited++;
      if (waited > PATIENCE) begin
        report($sformatf("read of %03h not accepted", address));
        aborted = 1;
      end
    end

    // data is sampled at the edge after the address handshake, where rvalid rises, later only
    // for a coefficient word whose memory is busy
    sample_edge = read_address_edge + 1;
    first_seen = -1;
    while (!aborted) begin
      sample_point(aborted);
      if (aborted) break;
      if (rvalid === 1'b1 && first_seen < 0) begin
        first_seen = edge_count;
        if (coefficient_window(address)) begin
          judge_coefficient("rvalid", address, 1, read_address_edge, first_seen, read_address_edge);
          memory_read_edge[address[8]] = first_seen - 1;
        end else begin
          judge_response("rvalid", address, first_seen, sample_edge, sample_edge, read_address_edge);
        end
      end
      if (rvalid === 1'b1 && rready) begin
        data = rdata;
        response = rresp;
        read_sample_edge = first_seen;
        read_sample_core_edge = read_address_core_edge + 2 * (first_seen - read_address_edge);
        if (address == 12'h008 && load_open && first_seen > load_edge && !rdata[3]) load_open = 0;
        drive_point(aborted);
        break;
      end
      if (edge_count > sample_edge + PATIENCE) begin
        report($sformatf("no read data for %03h", address));
        aborted = 1;
      end
      drive_point(aborted);
    end

    arvalid = 1'b0;
    read_busy = 0;
  endtask

endmodule
