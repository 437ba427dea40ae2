module fakeram7_256x32 #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  output logic [WIDTH-1:0] rd_out,
  input  logic [7:0]       addr_in,
  input  logic             we_in,
  input  logic [WIDTH-1:0] wd_in,
  input  logic             clk,
  input  logic             ce_in
);

  fault_sram_array #(
    .WIDTH                  (WIDTH),
    .DEPTH                  (DEPTH),
    .ADDRESS_BITS           (8),
    .UNKNOWN_WRITE_CORRUPTS (0)
  ) u_array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
