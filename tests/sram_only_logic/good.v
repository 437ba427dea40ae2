// Hand-written netlist with one SRAM, the bad netlist with every driven SRAM input and the macro
// gate enable also taken through an XOR tree into u_observe, so that no cell reaches SRAM inputs alone.
module sram_only_case (clk, test_mode, enable, data, result, observe);
  input clk;
  input test_mode;
  input enable;
  input data;
  output result;
  output observe;

  wire q0, q1, q2, q3, q4;
  wire low, register_clock, register_enable, gated_clock, sram_clock, test_mode_n, gate_enable;
  wire write, write_enable, unused;
  wire [4:0] address;
  wire [45:0] write_data;
  wire [45:0] read_data;
  wire [4:0] observed;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));

  // register gate, whose enable the registers behind it capture
  NAND2x1_ASAP7_75t_R u_register_enable (.A(enable), .B(data), .Y(register_enable));
  ICGx2_ASAP7_75t_R u_register_gate (.CLK(clk), .ENA(register_enable), .SE(low), .GCLK(register_clock));

  DFFHQNx1_ASAP7_75t_R u_state0 (.CLK(register_clock), .D(data), .QN(q0));
  DFFHQNx1_ASAP7_75t_R u_state1 (.CLK(clk), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R u_state2 (.CLK(clk), .D(q1), .QN(q2));
  DFFHQNx1_ASAP7_75t_R u_state3 (.CLK(clk), .D(address[1]), .QN(q3));
  DFFHQNx1_ASAP7_75t_R u_state4 (.CLK(clk), .D(q2), .QN(q4));

  // macro gate, closed in test mode
  INVx1_ASAP7_75t_R u_test_mode_n (.A(test_mode), .Y(test_mode_n));
  AND2x2_ASAP7_75t_R u_gate_enable (.A(enable), .B(test_mode_n), .Y(gate_enable));
  ICGx2_ASAP7_75t_R u_macro_gate (.CLK(clk), .ENA(gate_enable), .SE(low), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_R u_sram_clock (.A(gated_clock), .Y(sram_clock));

  NAND2x1_ASAP7_75t_R u_address (.A(q0), .B(q1), .Y(address[0]));
  INVx1_ASAP7_75t_R u_address_shared (.A(q1), .Y(address[1]));
  XOR2x1_ASAP7_75t_R u_data (.A(q2), .B(data), .Y(write_data[0]));
  AND2x2_ASAP7_75t_R u_write (.A(q3), .B(enable), .Y(write));
  BUFx2_ASAP7_75t_R u_write_buffer (.A(write), .Y(write_enable));
  OR2x2_ASAP7_75t_R u_select (.A(q4), .B(enable), .Y(result));
  INVx1_ASAP7_75t_R u_read (.A(read_data[0]), .Y(observe));
  INVx1_ASAP7_75t_R u_unloaded (.A(q4), .Y(unused));

  // observation of the SRAM inputs
  XOR2x1_ASAP7_75t_R u_observe0 (.A(address[0]), .B(address[1]), .Y(observed[0]));
  XOR2x1_ASAP7_75t_R u_observe1 (.A(write_data[0]), .B(write_enable), .Y(observed[1]));
  XOR2x1_ASAP7_75t_R u_observe2 (.A(result), .B(gate_enable), .Y(observed[2]));
  XOR2x1_ASAP7_75t_R u_observe3 (.A(observed[0]), .B(observed[1]), .Y(observed[3]));
  XOR2x1_ASAP7_75t_R u_observe4 (.A(observed[3]), .B(observed[2]), .Y(observed[4]));
  DFFHQNx1_ASAP7_75t_R u_observe (.CLK(clk), .D(observed[4]), .QN());

  fakeram_32x46 u_sram (
    .clk(sram_clock),
    .ce_in(result),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );
endmodule
