module test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic selected
);

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  // one kept and-or cell, so that case analysis on test_mode cuts the test input cleanly
  AO22x2_ASAP7_75t_L u_cell (
    .A1(functional),
    .A2(test_mode_n),
    .B1(test),
    .B2(test_mode),
    .Y(selected)
  );

endmodule
