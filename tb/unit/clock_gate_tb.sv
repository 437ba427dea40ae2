`timescale 1ns/1ps

module clock_gate_tb;

  localparam int CYCLES = 400;

  logic clock = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic [7:0] data = 8'h00;
  logic [7:0] source;
  logic [7:0] target;

  shared_edge dut (
    .clock(clock),
    .enable(enable),
    .test_enable(test_enable),
    .data(data),
    .source(source),
    .target(target)
  );

  always #5 clock = ~clock;

  initial begin
    #(CYCLES * 20);
    $display("clock_gate_tb FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  // register contents expected after the next rising edge
  logic [7:0] source_expected;
  logic [7:0] target_expected;
  bit source_known = 0;
  bit target_known = 0;

  int opened = 0;
  int held = 0;
  int by_test = 0;
  int compared = 0;
  int wrong = 0;

  // inputs and expectations change on the falling edge, so the bench itself has no race
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      bit open;

      @(negedge clock);
      if (source_known) begin
        compared++;
        if (source !== source_expected || (target_known && target !== target_expected)) begin
          wrong++;
          if (wrong <= 8) begin
            $display("clock_gate_tb: cycle %0d source %h target %h, expected %h and %h", cycle, source,
                     target, source_expected, target_known ? target_expected : 8'hxx);
          end
        end
      end

      // the gate opens on two cycles of three, and on every seventh cycle by its test enable alone
      data = 8'(cycle * 37 + 11);
      enable = (cycle % 3) != 2;
      test_enable = (cycle % 7) == 6;
      open = enable || test_enable;
      if (open && source_known) begin
        target_expected = source_expected;
        target_known = 1;
      end
      if (target_known) begin
        if (!open) held++;
        else if (!enable) by_test++;
        else opened++;
      end
      source_expected = data;
      source_known = 1;
    end

    $display("clock_gate_tb: %0d edges compared, %0d open, %0d held, %0d opened by test enable, %0d wrong",
             compared, opened, held, by_test, wrong);
    if (wrong == 0 && opened > 100 && held > 50 && by_test > 10) begin
      $display("clock_gate_tb PASS");
    end else begin
      $display("clock_gate_tb FAIL");
      $error("the gated register did not take the ungated one's old value");
    end
    $finish;
  end

endmodule
