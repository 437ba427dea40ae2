module clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic soft_rst_core,
  input  logic soft_rst_bb,
  input  logic soft_rst_out,
  output logic clk_root,
  output logic clk_bb,
  output logic clk_out,
  output logic axi_aclk,
  output logic frm_clk,
  output logic sync_bb,
  output logic core_dp_rst,
  output logic bb_dp_rst,
  output logic bb_track_rst,
  output logic out_rst
);

  logic sync_core;
  logic sync_out;
  logic divider_reset_stage;
  logic divider_reset;
  logic div2_d;
  logic div2_q;
  logic div4_d;
  logic div4_q;
  logic core_reset_q;
  logic out_reset_q;

  // core root
  clock_mux u_core_mux (
    .clock0(clk_core),
    .clock1(scan_clk),
    .select(test_mode),
    .clock(clk_root)
  );

  reset_synchronizer u_sync_core (
    .clock(clk_root),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(sync_core)
  );

  // divider reset
  // two plain registers delay sync_core so that the dividers enter and leave reset on a
  // clk_root edge, which keeps runt pulses off the divided clocks when rst_n falls.
  always_ff @(posedge clk_root) begin
    divider_reset_stage <= sync_core;
    divider_reset <= divider_reset_stage;
  end

  // dividers
  // div4 moves, and takes its reset, only on the edges where div2 is 0, so a reset that
  // lands inside a clk_out high phase cannot cut that phase short.
  assign div2_d = ~divider_reset & ~div2_q;
  assign div4_d = div2_q ? div4_q : (~divider_reset & ~div4_q);

  divider_register u_div2 (
    .clock(clk_root),
    .d(div2_d),
    .q(div2_q)
  );

  divider_register u_div4 (
    .clock(clk_root),
    .d(div4_d),
    .q(div4_q)
  );

  // divided clocks
  clock_mux u_bb_mux (
    .clock0(div2_q),
    .clock1(scan_clk),
    .select(test_mode),
    .clock(clk_bb)
  );

  clock_mux u_out_mux (
    .clock0(div4_q),
    .clock1(scan_clk),
    .select(test_mode),
    .clock(clk_out)
  );

  // forwarded clocks
  clock_buffer u_axi_aclk_buffer (
    .clock_in(clk_bb),
    .clock_out(axi_aclk)
  );

  clock_buffer u_frm_clk_buffer (
    .clock_in(clk_out),
    .clock_out(frm_clk)
  );

  // domain synchronizers
  reset_synchronizer u_sync_bb (
    .clock(clk_bb),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(sync_bb)
  );

  reset_synchronizer u_sync_out (
    .clock(clk_out),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(sync_out)
  );

  // datapath resets
  always_ff @(posedge clk_root) begin
    core_reset_q <= sync_core | sync_bb | soft_rst_bb | soft_rst_core;
  end

  assign core_dp_rst = core_reset_q;
  assign bb_dp_rst = sync_bb | soft_rst_bb | soft_rst_core;
  assign bb_track_rst = sync_bb | soft_rst_bb;

  always_ff @(posedge clk_out) begin
    out_reset_q <= sync_bb | soft_rst_out | soft_rst_bb | soft_rst_core;
  end

  assign out_rst = sync_out | out_reset_q;

endmodule
