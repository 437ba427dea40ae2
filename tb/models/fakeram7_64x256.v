module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] store [0:63];

  // every enabled edge drives the output: a write returns the old word,
  // and an edge with the enable low leaves it unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= store[addr_in];
      if (we_in === 1'b1) begin
        store[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        store[addr_in] <= {256{1'bx}};
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
