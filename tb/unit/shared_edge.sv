module shared_edge (
  input  logic       clock,
  input  logic       enable,
  input  logic       test_enable,
  input  logic [7:0] data,
  output logic [7:0] source,
  output logic [7:0] target
);

  logic gated_clock;

  always_ff @(posedge clock) begin
    source <= data;
  end

  clock_gate u_gate_target (
    .clock(clock),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  // loads source at the edge where source itself changes
  always_ff @(posedge gated_clock) begin
    target <= source;
  end

endmodule
