module fir_engine #(
  parameter int FIR_TAPS = 69
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    history_toggle,
  output logic                    history_ce,
  output logic                    history_we,
  output logic [5:0]              history_address,
  input  logic [255:0]            history_read_data,
  input  logic [FIR_TAPS*6-1:0]   staged_coefficients,
  input  logic                    staged_toggle,
  output logic                    staged_ack,
  input  logic                    saturation_clear,
  output logic [31:0]             result_data,
  output logic                    result_toggle,
  output logic                    saturation
);

  localparam int LANES = 8;
  localparam int FRAME_LAST = 19;
  localparam int PUBLISH_CYCLE = 12;
  localparam int TABLE_SIZE = 64;

  // words per output for each decimation phase (offset 2*phase in the first word)
  function automatic logic [3:0] words_needed(input logic [1:0] phase);
    return 4'((2 * int'(phase) + FIR_TAPS + 7) / 8);
  endfunction

  // crossing captures from bb
  logic history_toggle_q;
  logic staged_toggle_q;
  logic clear_q;
  logic clear_held;
  logic clear_pulse;

  always_ff @(posedge clk) begin
    history_toggle_q <= history_toggle;
    staged_toggle_q <= staged_toggle;
    clear_q <= saturation_clear;
    clear_held <= clear_q;
  end

  // the clear lasts one bb cycle, two core edges: act on the first only
  assign clear_pulse = clear_q && !clear_held;

  // frame control
  logic       running;
  logic [4:0] frame_cycle;
  logic [3:0] step;
  logic [6:0] written;
  logic [5:0] current_base;
  logic [1:0] current_phase;
  logic [6:0] next_base;
  logic [1:0] next_phase;
  logic [3:0] current_words;
  logic [3:0] next_words;
  logic [6:0] available;
  logic       boundary;
  logic       start;

  assign step = frame_cycle[4:1];
  assign current_words = words_needed(current_phase);
  assign next_words = words_needed(next_phase);
  assign available = written - next_base;
  assign boundary = !running || frame_cycle == 5'(FRAME_LAST);
  // the first frame waits for one word more than it needs: the phase that needs its newest
  // word latest then still finds it written, and the frames keep a fixed 20-cycle grid
  assign start = boundary && available >= 7'(next_words) + 7'(!running);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      frame_cycle <= '0;
    end else if (start) begin
      running <= 1'b1;
      frame_cycle <= '0;
    end else if (boundary) begin
      running <= 1'b0;
    end else begin
      frame_cycle <= frame_cycle + 5'd1;
    end
  end

  // output positions, which move once per frame
  logic frame_enable;
  logic frame_clock;

  assign frame_enable = rst || start;

  clock_gate u_gate_frame (
    .clock       (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (rst) begin
      current_base <= '0;
      current_phase <= '0;
      next_base <= '0;
      next_phase <= '0;
    end else begin
      current_base <= next_base[5:0];
      current_phase <= next_phase;
      next_base <= next_base + 7'd1 + 7'(next_phase == 2'd3);
      next_phase <= next_phase + 2'd1;
    end
  end

  // history port: reads on even frame cycles, writes on any other
  logic history_seen;
  logic read_now;
  logic write_now;

  assign read_now = running && !frame_cycle[0] && step < current_words;
  assign write_now = !rst && history_toggle_q != history_seen && !read_now;
  assign history_ce = read_now || write_now;
  assign history_we = write_now;
  assign history_address = read_now ? current_base + 6'(step) : written[5:0];

  logic written_enable;
  logic written_clock;

  assign written_enable = rst || write_now;

  clock_gate u_gate_written (
    .clock       (clk),
    .enable      (written_enable),
    .test_enable (scan_en),
    .gated_clock (written_clock)
  );

  always_ff @(posedge written_clock) begin
    if (rst) begin
      history_seen <= 1'b0;
      written <= '0;
    end else begin
      history_seen <= history_toggle_q;
      written <= written + 7'd1;
    end
  end

  // coefficients, adopted at an output boundary
  logic signed [5:0] active [FIR_TAPS];
  logic              coef_seen;
  logic              adopt;
  logic              active_clock;

  assign adopt = rst || (boundary && staged_toggle_q != coef_seen);

  clock_gate u_gate_active (
    .clock       (clk),
    .enable      (adopt),
    .test_enable (scan_en),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    coef_seen <= staged_toggle_q;
    for (int tap = 0; tap < FIR_TAPS; tap++) begin
      active[tap] <= staged_coefficients[6*tap +: 6];
    end
  end

  assign staged_ack = coef_seen;

  // coefficient of lane i for table entry e is that of sample 10r + 2(e-3) + i
  logic signed [5:0] lane_table [LANES][TABLE_SIZE];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_table
    for (genvar entry = 0; entry < TABLE_SIZE; entry++) begin : g_entry
      localparam int OFFSET = 2 * (entry - 3) + lane;
      if (OFFSET >= 0 && OFFSET < FIR_TAPS) begin : g_tap
        assign lane_table[lane][entry] = active[FIR_TAPS-1-OFFSET];
      end else begin : g_zero
        assign lane_table[lane][entry] = '0;
      end
    end
  end

  // read data cycle
  logic       data_valid;
  logic       data_first;
  logic       data_last;
  logic [5:0] data_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    data_first <= step == 4'd0;
    data_last <= step == current_words - 4'd1;
    data_index <= {step, 2'b11} - 6'(current_phase);
  end

  // read register: I samples, then Q samples
  logic signed [15:0] operand [LANES];
  logic signed [15:0] q_hold [LANES];
  logic signed [5:0]  coefficient [LANES];
  logic               operand_valid;
  logic               operand_q;
  logic               operand_first;
  logic               operand_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_q <= 1'b0;
    end else begin
      operand_valid <= data_valid || (operand_valid && !operand_q);
      operand_q <= !data_valid;
    end
  end

  // q_hold and the coefficients load only in read data cycles, the operands in every
  // cycle of a frame, so only the former are gated
  logic hold_clock;

  clock_gate u_gate_hold (
    .clock       (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    operand_first <= data_first;
    operand_last <= data_last;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    always_ff @(posedge clk) begin
      if (data_valid) begin
        operand[lane] <= history_read_data[32*lane+16 +: 16];
      end else if (operand_valid && !operand_q) begin
        operand[lane] <= q_hold[lane];
      end
    end

    always_ff @(posedge hold_clock) begin
      q_hold[lane] <= history_read_data[32*lane +: 16];
      coefficient[lane] <= lane_table[lane][data_index];
    end
  end

  // products
  logic signed [21:0] product [LANES];
  logic               product_valid;
  logic               product_q;
  logic               product_first;
  logic               product_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    always_ff @(posedge clk) begin
      product[lane] <= coefficient[lane] * operand[lane];
    end
  end

  // adder tree
  logic signed [22:0] pair_sum [4];
  logic               pair_valid;
  logic               pair_q;
  logic               pair_first;
  logic               pair_last;
  logic signed [23:0] quad_sum [2];
  logic               quad_valid;
  logic               quad_q;
  logic               quad_first;
  logic               quad_last;
  logic signed [24:0] word_sum;
  logic               word_valid;
  logic               word_q;
  logic               word_first;
  logic               word_last;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= product[2*pair] + product[2*pair+1];
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_sum[quad] <= pair_sum[2*quad] + pair_sum[2*quad+1];
    end
    word_sum <= quad_sum[0] + quad_sum[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      pair_valid <= product_valid;
      quad_valid <= pair_valid;
      word_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_q <= operand_q;
    product_first <= operand_first;
    product_last <= operand_last;
    pair_q <= product_q;
    pair_first <= product_first;
    pair_last <= product_last;
    quad_q <= pair_q;
    quad_first <= pair_first;
    quad_last <= pair_last;
    word_q <= quad_q;
    word_first <= quad_first;
    word_last <= quad_last;
  end

  // accumulators
  logic signed [27:0] accumulator_i;
  logic signed [27:0] accumulator_q;
  logic               finished;

  always_ff @(posedge clk) begin
    if (word_valid && !word_q) begin
      accumulator_i <= (word_first ? 28'sd0 : accumulator_i) + 28'(word_sum);
    end
    if (word_valid && word_q) begin
      accumulator_q <= (word_first ? 28'sd0 : accumulator_q) + 28'(word_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
    end else begin
      finished <= word_valid && word_q && word_last;
    end
  end

  // scale and clamp
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;
  logic               clamp_i;
  logic               clamp_q;
  logic [15:0]        out_i;
  logic [15:0]        out_q;

  assign scaled_i = accumulator_i[27:6];
  assign scaled_q = accumulator_q[27:6];
  assign clamp_i = scaled_i > 22'sd32767 || scaled_i < -22'sd32768;
  assign clamp_q = scaled_q > 22'sd32767 || scaled_q < -22'sd32768;
  assign out_i = clamp_i ? {scaled_i[21], {15{!scaled_i[21]}}} : scaled_i[15:0];
  assign out_q = clamp_q ? {scaled_q[21], {15{!scaled_q[21]}}} : scaled_q[15:0];

  // results held until a fixed cycle of the next frame
  // an output ends 2 cycles earlier for each word fewer that it reads, so results are
  // published at one frame cycle to keep them exactly 20 core cycles apart
  logic [31:0] pending_data;
  logic        pending_clamp;
  logic        pending;
  logic        publish;

  assign publish = pending && (!running || frame_cycle == 5'(PUBLISH_CYCLE));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (finished) begin
      pending <= 1'b1;
    end else if (publish) begin
      pending <= 1'b0;
    end
  end

  logic pending_clock;
  logic result_enable;
  logic result_clock;

  assign result_enable = rst || publish;

  clock_gate u_gate_pending (
    .clock       (clk),
    .enable      (finished),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  clock_gate u_gate_result (
    .clock       (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_data <= {out_i, out_q};
    pending_clamp <= clamp_i || clamp_q;
  end

  always_ff @(posedge result_clock) begin
    if (rst) begin
      result_data <= '0;
      result_toggle <= 1'b0;
    end else begin
      result_data <= pending_data;
      result_toggle <= ~result_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      saturation <= 1'b0;
    end else if (publish && pending_clamp) begin
      saturation <= 1'b1;
    end else if (clear_pulse) begin
      saturation <= 1'b0;
    end
  end

endmodule
