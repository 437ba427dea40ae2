module fakeram_32x46 (
  output reg [45:0] rd_out,
  input      [4:0]  addr_in,
  input             we_in,
  input      [45:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [45:0] store [0:31];

  // ordinary writes; the output follows the 64x256 model
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= store[addr_in];
      if (we_in === 1'b1) begin
        store[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        store[addr_in] <= {46{1'bx}};
      end
    end else begin
      rd_out <= {46{1'bx}};
    end
  end

endmodule
