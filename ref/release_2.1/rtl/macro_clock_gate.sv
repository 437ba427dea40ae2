module macro_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clock
);

  logic gate_enable;

  // closed through the whole of test mode, capture included, so that no scan state reaches the
  // SRAM behind it
  assign gate_enable = enable & ~test_mode;

  clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clock (gated_clock)
  );

endmodule
