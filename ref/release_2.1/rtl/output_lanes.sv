module output_lanes (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane0_enable,
  input  logic        lane1_enable,
  input  logic [31:0] result0_data,
  input  logic        result0_toggle,
  input  logic [31:0] result1_data,
  input  logic        result1_toggle,
  output logic [31:0] frm_data0,
  output logic        frm_valid0,
  output logic [31:0] frm_data1,
  output logic        frm_valid1
);

  logic [31:0] result_data [2];
  logic        result_toggle [2];
  logic        lane_enable [2];
  logic [31:0] lane_data [2];
  logic        lane_valid [2];

  assign result_data[0] = result0_data;
  assign result_data[1] = result1_data;
  assign result_toggle[0] = result0_toggle;
  assign result_toggle[1] = result1_toggle;
  assign lane_enable[0] = lane0_enable;
  assign lane_enable[1] = lane1_enable;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic toggle_q;
    logic toggle_seen;
    logic enable_q;

    // crossing captures
    always_ff @(posedge clk) begin
      toggle_q <= result_toggle[lane];
      enable_q <= lane_enable[lane];
    end

    // compare one cycle after the capture: a toggle cleared by a datapath
    // reset then meets the output reset, which follows it by one out cycle
    always_ff @(posedge clk) begin
      toggle_seen <= toggle_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[lane] <= 1'b0;
        lane_data[lane] <= '0;
      end else begin
        lane_valid[lane] <= toggle_q != toggle_seen && enable_q;
        if (toggle_q != toggle_seen) begin
          lane_data[lane] <= result_data[lane];
        end
      end
    end
  end

  // handshake low for the whole reset
  assign frm_data0 = lane_data[0];
  assign frm_data1 = lane_data[1];
  assign frm_valid0 = lane_valid[0] && !rst;
  assign frm_valid1 = lane_valid[1] && !rst;

endmodule
