// Hand-written netlist with one SRAM. Four cells reach SRAM inputs alone: u_address, u_data,
// u_write and u_write_buffer. u_gate_enable and u_test_mode_n reach the macro gate enable alone.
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

  fakeram_32x46 u_sram (
    .clk(sram_clock),
    .ce_in(result),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );
endmodule
