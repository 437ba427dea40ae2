module reset_synchronizer (
  input  logic clock,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first_qn;
  logic released;

  // two stages on the inverted outputs
  // the first stage is preset (QN = 1) and the second cleared (QN = 0) by rst_n, so QN of the
  // first feeds D of the second directly and no gate sits between the stages.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK(clock),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK(clock),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(released)
  );

  // test bypass
  logic released_or_pin;

  test_mux u_bypass (
    .functional(released),
    .test(rst_n),
    .test_mode(test_mode),
    .selected(released_or_pin)
  );

  assign reset = ~released_or_pin;

endmodule
