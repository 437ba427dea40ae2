module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock
);

  logic select_n;

  assign select_n = ~select;

  // and-or cell as a 2:1 mux, glitch free because the select is static in each mode
  AO22x2_ASAP7_75t_L u_cell (
    .A1(clock0),
    .A2(select_n),
    .B1(clock1),
    .B2(select),
    .Y(clock)
  );

endmodule
