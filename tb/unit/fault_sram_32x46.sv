module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]   addr_in,
  input  logic         we_in,
  input  logic [45:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  fault_sram_array #(
    .WIDTH                  (46),
    .DEPTH                  (32),
    .ADDRESS_BITS           (5),
    .UNKNOWN_WRITE_CORRUPTS (1)
  ) u_array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
