module divider_register (
  input  logic clock,
  input  logic d,
  output logic q
);

  logic d_n;

  assign d_n = ~d;

  // the kit flop stores the complement, so the input is inverted to give q = d
  DFFHQNx2_ASAP7_75t_L u_cell (
    .CLK(clock),
    .D(d_n),
    .QN(q)
  );

endmodule
