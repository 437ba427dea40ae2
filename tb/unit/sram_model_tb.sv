`timescale 1ps/1ps

module sram_model_tb;

  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [5:0]   address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] read_data;
  int           errors = 0;
  int           checks = 0;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  initial begin
    forever begin
      #500;
      clk = ~clk;
    end
  end

  task automatic cycle(input logic enable, input logic write, input logic [5:0] where, input logic [255:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    address = where;
    write_data = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input string what, input logic [255:0] value);
    checks++;
    if (read_data !== value) begin
      errors++;
      $error("%s: read %h, expected %h", what, read_data, value);
    end
  endtask

  localparam logic [255:0] FIRST = {8{32'hA5A5_0001}};
  localparam logic [255:0] SECOND = {8{32'h5A5A_0002}};

  initial begin
    cycle(1'b1, 1'b1, 6'd9, FIRST);
    cycle(1'b1, 1'b0, 6'd9, '0);
    expect_word("read after write", FIRST);

    // a write returns the old word, so the output changes
    cycle(1'b1, 1'b1, 6'd9, SECOND);
    expect_word("write returns the old word", FIRST);
    cycle(1'b1, 1'b0, 6'd9, '0);
    expect_word("read of the new word", SECOND);

    // an idle edge changes the output too
    cycle(1'b0, 1'b0, 6'd9, '0);
    checks++;
    if (!$isunknown(read_data)) begin
      errors++;
      $error("idle edge kept the output %h", read_data);
    end
    cycle(1'b1, 1'b0, 6'd9, '0);
    expect_word("read after the idle edge", SECOND);

    $display("sram_model_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "sram_model_tb failed");
    end
    $finish;
  end

endmodule
