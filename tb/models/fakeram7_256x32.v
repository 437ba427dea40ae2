// writes replace the stored word (the kit model ORs it in)
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter WIDTH = 32;
  parameter DEPTH = 256;

  output reg [WIDTH-1:0] rd_out;
  input      [7:0]       addr_in;
  input                  we_in;
  input      [WIDTH-1:0] wd_in;
  input                  clk;
  input                  ce_in;

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
        rd_out <= {WIDTH{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end else begin
      rd_out <= {WIDTH{1'bx}};
    end
  end

endmodule
