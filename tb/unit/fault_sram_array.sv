package fault_sram_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_AT,
    FAULT_TRANSITION,
    FAULT_DECODE_ALIAS,
    FAULT_WRITE_ALIAS,
    FAULT_INVERSION_COUPLING,
    FAULT_IDEMPOTENT_COUPLING,
    FAULT_READ_STUCK
  } fault_kind_e;

endpackage

// one SRAM array with at most one injected fault, and a fault-free copy beside it
// UNKNOWN_WRITE_CORRUPTS picks the two behaviours of the locked models on an unknown we_in: the
// 64x256 and 32x46 models read and then spoil the word, the 256x64 and 256x32 models return an
// unknown word and keep the array.
module fault_sram_array #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256,
  parameter int ADDRESS_BITS = 8,
  parameter bit UNKNOWN_WRITE_CORRUPTS = 0
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [WIDTH-1:0]        wd_in,
  output logic [WIDTH-1:0]        rd_out
);

  import fault_sram_pkg::*;

  logic [WIDTH-1:0] mem [0:DEPTH-1];
  logic [WIDTH-1:0] good [0:DEPTH-1];

  // injected fault
  // word is the faulty cell's word, or the aggressor of a coupling, or the address that aliases;
  // other is the victim of a coupling or the word that the alias reaches. rising selects the
  // transition (the one that fails, or the aggressor's trigger) and value the stuck or forced bit.
  fault_kind_e kind = FAULT_NONE;
  int word = 0;
  int other = 0;
  int bit_index = 0;
  bit rising = 0;
  logic value = 1'b0;

  // what the array saw since the last injection
  int reads = 0;
  int writes = 0;
  int differing_reads = 0;
  int first_read = -1;
  int first_address = -1;

  task automatic inject(input fault_kind_e fault_kind, input int fault_word, input int fault_other,
                        input int fault_bit, input bit fault_rising, input logic fault_value, input int seed);
    int state;
    kind = fault_kind;
    word = fault_word;
    other = fault_other;
    bit_index = fault_bit;
    rising = fault_rising;
    value = fault_value;
    reads = 0;
    writes = 0;
    differing_reads = 0;
    first_read = -1;
    first_address = -1;

    // contents are unknown after a pin reset, so they start from a seeded random fill, which
    // keeps the faults out of X
    state = seed;
    for (int address = 0; address < DEPTH; address++) begin
      for (int base = 0; base < WIDTH; base += 32) begin
        state = state * 1103515245 + 12345;
        for (int index = base; index < base + 32 && index < WIDTH; index++) begin
          good[address][index] = state[(index - base + 7) % 32];
        end
      end
      mem[address] = good[address];
    end
    if (kind == FAULT_STUCK_AT) mem[word][bit_index] = value;
  endtask

  // first_read counts the reads before the first one that differs from the fault-free copy
  task automatic counts(output int read_count, output int write_count, output int differing_count,
                        output int first_read_index, output int first_read_address);
    read_count = reads;
    write_count = writes;
    differing_count = differing_reads;
    first_read_index = first_read;
    first_read_address = first_address;
  endtask

  function automatic int decode(input int address);
    if (kind == FAULT_DECODE_ALIAS && address == word) return other;
    return address;
  endfunction

  function automatic logic [WIDTH-1:0] read_port(input logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] seen;
    seen = data;
    if (kind == FAULT_READ_STUCK) seen[bit_index] = value;
    return seen;
  endfunction

  // a write of one word, with the cell faults applied to what it stores
  task automatic store(input int target, input logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] stored;
    logic old_bit;
    logic new_bit;
    stored = data;
    old_bit = mem[target][bit_index];

    if (kind == FAULT_STUCK_AT && target == word) stored[bit_index] = value;
    if (kind == FAULT_TRANSITION && target == word) begin
      if (rising && old_bit === 1'b0 && data[bit_index] === 1'b1) stored[bit_index] = 1'b0;
      if (!rising && old_bit === 1'b1 && data[bit_index] === 1'b0) stored[bit_index] = 1'b1;
    end
    new_bit = stored[bit_index];
    mem[target] = stored;

    // the aggressor's transition acts on the same bit of its neighbour
    if ((kind == FAULT_INVERSION_COUPLING || kind == FAULT_IDEMPOTENT_COUPLING) && target == word
        && ((rising && old_bit === 1'b0 && new_bit === 1'b1) || (!rising && old_bit === 1'b1 && new_bit === 1'b0))) begin
      if (kind == FAULT_INVERSION_COUPLING) mem[other][bit_index] = ~mem[other][bit_index];
      else mem[other][bit_index] = value;
    end
  endtask

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(addr_in)) begin
        rd_out <= read_port({WIDTH{1'bx}});
      end else if (we_in !== 1'b0 && we_in !== 1'b1) begin
        if (UNKNOWN_WRITE_CORRUPTS) begin
          rd_out <= read_port(mem[decode(addr_in)]);
          mem[decode(addr_in)] = {WIDTH{1'bx}};
          good[addr_in] = {WIDTH{1'bx}};
        end else begin
          rd_out <= read_port({WIDTH{1'bx}});
        end
      end else begin
        rd_out <= read_port(mem[decode(addr_in)]);
        if (we_in) begin
          writes++;
          good[addr_in] = wd_in;
          store(decode(addr_in), wd_in);
          if (kind == FAULT_WRITE_ALIAS && addr_in == word) store(other, wd_in);
        end else begin
          if (!$isunknown(good[addr_in]) && read_port(mem[decode(addr_in)]) !== good[addr_in]) begin
            differing_reads++;
            if (first_read < 0) begin
              first_read = reads;
              first_address = addr_in;
            end
          end
          reads++;
        end
      end
    end else begin
      rd_out <= read_port({WIDTH{1'bx}});
    end
  end

endmodule
