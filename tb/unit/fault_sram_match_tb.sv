`timescale 1ns/1ps

// the fault-free fault models against renamed copies of the locked SRAM models, port for port
module fault_sram_match_tb;

  import fault_sram_pkg::*;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         ce [4];
  logic         we [4];
  logic [7:0]   address [4];
  logic [255:0] data [4];

  logic [31:0]  twiddle_fault;
  logic [31:0]  twiddle_locked;
  logic [63:0]  buffer_fault;
  logic [63:0]  buffer_locked;
  logic [255:0] history_fault;
  logic [255:0] history_locked;
  logic [45:0]  coeffs_fault;
  logic [45:0]  coeffs_locked;

  fakeram7_256x32 u_twiddle (.rd_out(twiddle_fault), .addr_in(address[0]), .we_in(we[0]), .wd_in(data[0][31:0]),
                             .clk(clk), .ce_in(ce[0]));
  locked_fakeram7_256x32 u_twiddle_locked (.rd_out(twiddle_locked), .addr_in(address[0]), .we_in(we[0]),
                                           .wd_in(data[0][31:0]), .clk(clk), .ce_in(ce[0]));
  fakeram_256x64 u_buffer (.rd_out(buffer_fault), .addr_in(address[1]), .we_in(we[1]), .wd_in(data[1][63:0]),
                           .clk(clk), .ce_in(ce[1]));
  locked_fakeram_256x64 u_buffer_locked (.rd_out(buffer_locked), .addr_in(address[1]), .we_in(we[1]),
                                         .wd_in(data[1][63:0]), .clk(clk), .ce_in(ce[1]));
  fakeram7_64x256 u_history (.rd_out(history_fault), .addr_in(address[2][5:0]), .we_in(we[2]), .wd_in(data[2]),
                             .clk(clk), .ce_in(ce[2]));
  locked_fakeram7_64x256 u_history_locked (.rd_out(history_locked), .addr_in(address[2][5:0]), .we_in(we[2]),
                                           .wd_in(data[2]), .clk(clk), .ce_in(ce[2]));
  fakeram_32x46 u_coeffs (.rd_out(coeffs_fault), .addr_in(address[3][4:0]), .we_in(we[3]), .wd_in(data[3][45:0]),
                          .clk(clk), .ce_in(ce[3]));
  locked_fakeram_32x46 u_coeffs_locked (.rd_out(coeffs_locked), .addr_in(address[3][4:0]), .we_in(we[3]),
                                        .wd_in(data[3][45:0]), .clk(clk), .ce_in(ce[3]));

  string model_name [4] = '{"fakeram7_256x32", "fakeram_256x64", "fakeram7_64x256", "fakeram_32x46"};
  localparam int DEPTH [4] = '{256, 256, 64, 32};

  int compared [4] = '{0, 0, 0, 0};
  int differing [4] = '{0, 0, 0, 0};
  bit judging = 0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int base = 0; base < 256; base += 32) word[base +: 32] = $urandom;
    return word;
  endfunction

  // mostly known controls, with the odd unknown enable, write or address bit
  function automatic logic random_control(input int percent_high, input int percent_unknown);
    int draw;
    draw = $urandom_range(99);
    if (draw < percent_unknown) return 1'bx;
    return draw < percent_unknown + percent_high;
  endfunction

  task automatic judge(input int model, input logic [255:0] fault_word, input logic [255:0] locked_word);
    compared[model]++;
    if (fault_word !== locked_word) begin
      differing[model]++;
      if (differing[model] <= 5) begin
        $display("fault_sram_match_tb: %s differs at %0t, %h against %h", model_name[model], $realtime,
                 fault_word, locked_word);
      end
    end
  endtask

  always @(posedge clk) begin
    #0.5;
    if (judging) begin
      judge(0, 256'(twiddle_fault), 256'(twiddle_locked));
      judge(1, 256'(buffer_fault), 256'(buffer_locked));
      judge(2, history_fault, history_locked);
      judge(3, 256'(coeffs_fault), 256'(coeffs_locked));
    end
  end

  initial begin
    int seed;
    bit inject;
    bit failed;

    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    inject = $test$plusargs("inject");

    // a bad input for this bench: one stuck cell in each fault model
    if (inject) begin
      u_twiddle.u_array.inject(FAULT_STUCK_AT, 17, 17, 5, 0, 1'b1, seed);
      u_buffer.u_array.inject(FAULT_STUCK_AT, 200, 200, 40, 0, 1'b0, seed);
      u_history.u_array.inject(FAULT_STUCK_AT, 9, 9, 130, 0, 1'b1, seed);
      u_coeffs.u_array.inject(FAULT_STUCK_AT, 30, 30, 45, 0, 1'b0, seed);
    end

    // every word written once, so both copies hold the same contents before the comparison
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      for (int model = 0; model < 4; model++) begin
        ce[model] = 1'b1;
        we[model] = 1'b1;
        address[model] = 8'(word % DEPTH[model]);
        data[model] = random_word();
      end
    end

    @(negedge clk);
    judging = 1;
    repeat (CYCLES) begin
      @(negedge clk);
      for (int model = 0; model < 4; model++) begin
        ce[model] = random_control(80, 2);
        we[model] = random_control(40, 2);
        address[model] = 8'($urandom_range(DEPTH[model] - 1));
        if ($urandom_range(99) < 2) address[model][$urandom_range($clog2(DEPTH[model]) - 1)] = 1'bx;
        data[model] = random_word();
      end
    end
    @(negedge clk);
    judging = 0;

    failed = 0;
    for (int model = 0; model < 4; model++) begin
      $display("fault_sram_match_tb: %s %0d edges compared, %0d differ", model_name[model], compared[model],
               differing[model]);
      if (compared[model] < CYCLES || differing[model] != 0) failed = 1;
    end
    if (failed) $display("fault_sram_match_tb FAIL");
    else $display("fault_sram_match_tb PASS");
    $finish;
  end

endmodule
