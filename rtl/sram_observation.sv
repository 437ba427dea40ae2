module sram_observation #(
  parameter int DATA_BITS = 32,
  parameter int CONTROL_BITS = 10
) (
  input  logic                    clock,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [DATA_BITS-1:0]    data,
  input  logic [CONTROL_BITS-1:0] control
);

  localparam int PINS = DATA_BITS + CONTROL_BITS;
  localparam int TREES = (PINS + 7) / 8;

  // The collar drives every even and every odd write data pin from one net each, so each tree
  // takes an odd number of even and of odd data bits, three and five in a full one, and a fault
  // on either net flips every tree that holds data.
  function automatic logic [PINS-1:0] tree_pins(input int tree);
    int owner [PINS];
    int count [TREES];
    int even_next;
    int odd_next;
    int evens;
    int full_trees;
    int slot;
    logic [PINS-1:0] pins;

    even_next = 0;
    odd_next = 1;
    full_trees = 0;
    for (int index = 0; index < TREES; index++) begin
      count[index] = 0;
    end

    // full data trees
    for (int index = 0; index < TREES; index++) begin
      evens = (index % 2 == 0) ? 3 : 5;
      if (full_trees == index && even_next + 2 * evens - 2 < DATA_BITS && odd_next + 14 - 2 * evens < DATA_BITS) begin
        for (int step = 0; step < evens; step++) begin
          owner[even_next] = index;
          even_next += 2;
        end
        for (int step = 0; step < 8 - evens; step++) begin
          owner[odd_next] = index;
          odd_next += 2;
        end
        count[index] = 8;
        full_trees++;
      end
    end

    // data left over
    for (int index = full_trees; index < TREES; index++) begin
      if (even_next < DATA_BITS) begin
        owner[even_next] = index;
        even_next += 2;
        count[index]++;
      end
      if (odd_next < DATA_BITS) begin
        owner[odd_next] = index;
        odd_next += 2;
        count[index]++;
      end
    end
    while (even_next < DATA_BITS) begin
      owner[even_next] = TREES - 1;
      count[TREES - 1]++;
      even_next += 2;
    end
    while (odd_next < DATA_BITS) begin
      owner[odd_next] = TREES - 1;
      count[TREES - 1]++;
      odd_next += 2;
    end

    // address, write and enable pins
    slot = full_trees;
    for (int index = DATA_BITS; index < PINS; index++) begin
      while (slot < TREES - 1 && count[slot] >= 8) begin
        slot++;
      end
      owner[index] = slot;
      count[slot]++;
    end

    for (int index = 0; index < PINS; index++) begin
      pins[index] = owner[index] == tree;
    end
    return pins;
  endfunction

  logic observe_clock;

  clock_gate u_gate_observe (
    .clock       (clock),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clock (observe_clock)
  );

  // xor trees of at most eight pins
  logic [PINS-1:0]  pins;
  logic [TREES-1:0] parity;

  assign pins = {control, data};

  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    localparam logic [PINS-1:0] MASK = tree_pins(tree);

    assign parity[tree] = ^(pins & MASK);
  end

  logic [TREES-1:0] observed;

  always_ff @(posedge observe_clock) begin
    observed <= parity;
  end

  // only the scan chains read these registers, so a kept net holds them through synthesis. The
  // net is their complement, which the kit's flip-flops give at QN without an inverter.
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [TREES-1:0] observed_n;
  // verilator lint_on UNUSEDSIGNAL

  assign observed_n = ~observed;

endmodule
