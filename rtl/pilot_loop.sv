module pilot_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // control registers, window 1 to 16 and loss_count 1 to 255 as the register block maps them
  input  logic               track_enable,
  input  logic               search_request,
  input  logic [23:0]        if_word,
  input  logic [23:0]        pilot_word,
  input  logic [4:0]         window,
  input  logic [4:0]         kp_shift,
  input  logic [4:0]         ki_shift,
  input  logic [31:0]        loss_threshold,
  input  logic [7:0]         loss_count,

  // second halfband output
  input  logic               z_valid,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,

  // search unit
  output logic               search_start,
  input  logic               search_busy,
  input  logic               search_done,
  input  logic               search_found,
  input  logic signed [9:0]  search_bin,

  // word to the core capture register
  output logic [23:0]        frequency_word,

  // status
  output logic               tracking,
  output logic               searching,
  output logic               start_ignored,
  output logic               loss_event,
  output logic               search_miss,

  // power of the last dump for the registers
  output logic [31:0]        pilot_power
);

  localparam logic signed [33:0] WORD_LOW = 34'sd2487637;
  localparam logic signed [33:0] WORD_HIGH = 34'sd5900971;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    TRACK
  } state_t;

  state_t      state;
  logic        start_pending;
  logic        enable_delay;
  logic        loss_detected;
  logic        start_event;
  logic        handover;
  logic signed [25:0] handover_word;
  logic signed [25:0] coarse_word;

  assign start_event = (track_enable && !enable_delay) || search_request || loss_detected;
  assign handover = state == SEARCH && !start_pending && search_done && search_found && track_enable;
  assign tracking = state == TRACK;
  assign searching = state == SEARCH;

  // acquisition control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      start_pending <= 1'b0;
      enable_delay <= 1'b0;
      search_start <= 1'b0;
      start_ignored <= 1'b0;
      search_miss <= 1'b0;
    end else begin
      enable_delay <= track_enable;
      search_start <= 1'b0;
      start_ignored <= 1'b0;
      search_miss <= 1'b0;
      case (state)
        IDLE: begin
          if (start_event) begin
            state <= SEARCH;
            start_pending <= 1'b1;
          end
        end
        SEARCH: begin
          if (start_event) begin
            start_ignored <= 1'b1;
          end
          if (start_pending) begin
            if (!search_busy) begin
              search_start <= 1'b1;
              start_pending <= 1'b0;
            end
          end else if (search_done) begin
            if (!search_found) begin
              search_miss <= 1'b1;
            end
            if (!track_enable) begin
              state <= IDLE;
            end else if (search_found) begin
              state <= TRACK;
            end else begin
              start_pending <= 1'b1;
            end
          end
        end
        default: begin
          if (start_event) begin
            state <= SEARCH;
            start_pending <= 1'b1;
          end else if (!track_enable) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic coarse_clock;

  clock_gate u_gate_coarse (
    .clock       (clk),
    .enable      (handover),
    .test_enable (scan_en),
    .gated_clock (coarse_clock)
  );

  // Fc in 26 bits, so that a bin below 0 or above 2^24 does not wrap
  assign handover_word = $signed({2'b00, if_word}) + $signed({{4{search_bin[9]}}, search_bin, 12'd0});

  always_ff @(posedge coarse_clock) begin
    coarse_word <= handover_word;
  end

  // pilot nco, phase follows the samples entering
  logic        sample_in;
  logic [23:0] pilot_phase;

  assign sample_in = state == TRACK && z_valid;

  always_ff @(posedge clk) begin
    if (handover) begin
      pilot_phase <= '0;
    end else if (sample_in) begin
      pilot_phase <= pilot_phase + pilot_word;
    end
  end

  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  nco_sine_table u_table (
    .clk(clk),
    .phase(pilot_phase[23:14]),
    .sine(sine),
    .cosine(cosine)
  );

  logic signed [15:0] z_i_delay [0:1];
  logic signed [15:0] z_q_delay [0:1];

  always_ff @(posedge clk) begin
    z_i_delay[0] <= z_i;
    z_q_delay[0] <= z_q;
    z_i_delay[1] <= z_i_delay[0];
    z_q_delay[1] <= z_q_delay[0];
  end

  // derotation, v = z * exp(-jR)
  logic signed [27:0] i_cosine;
  logic signed [27:0] q_sine;
  logic signed [27:0] q_cosine;
  logic signed [27:0] i_sine;
  logic signed [27:0] rotated_i;
  logic signed [27:0] rotated_q;
  logic signed [15:0] v_i;
  logic signed [15:0] v_q;

  always_ff @(posedge clk) begin
    i_cosine <= z_i_delay[1] * cosine;
    q_sine <= z_q_delay[1] * sine;
    q_cosine <= z_q_delay[1] * cosine;
    i_sine <= z_i_delay[1] * sine;
  end

  assign rotated_i = i_cosine + q_sine;
  assign rotated_q = q_cosine - i_sine;

  logic unused_fraction;

  assign unused_fraction = ^{rotated_i[11:0], rotated_q[11:0]};

  always_ff @(posedge clk) begin
    v_i <= rotated_i[27:12];
    v_q <= rotated_q[27:12];
  end

  // sample valid through delay, products, derotation
  logic [3:0] sample_pipe;
  logic       v_valid;

  always_ff @(posedge clk) begin
    if (rst || handover) begin
      sample_pipe <= '0;
    end else begin
      sample_pipe <= {sample_pipe[2:0], sample_in};
    end
  end

  assign v_valid = sample_pipe[3];

  // integrate and dump
  logic [4:0]         window_count;
  logic signed [19:0] integral_i;
  logic signed [19:0] integral_q;
  logic signed [19:0] next_i;
  logic signed [19:0] next_q;
  logic signed [19:0] dump_i;
  logic signed [19:0] dump_q;
  logic               dump_valid;
  logic [4:0]         window_length;
  logic [4:0]         current_window;
  logic               window_end;
  logic               dump_enable;
  logic               dump_clock;

  assign next_i = (window_count == 5'd0 ? 20'sd0 : integral_i) + 20'(v_i);
  assign next_q = (window_count == 5'd0 ? 20'sd0 : integral_q) + 20'(v_q);
  // a window keeps the length that it started with
  assign current_window = window_count == 5'd0 ? window : window_length;
  assign window_end = window_count + 5'd1 >= current_window;
  assign dump_enable = v_valid && window_end;

  always_ff @(posedge clk) begin
    if (rst || handover) begin
      window_count <= '0;
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= v_valid && window_end;
      if (v_valid) begin
        window_count <= window_end ? 5'd0 : window_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_valid && window_count == 5'd0) begin
      window_length <= window;
    end
  end

  always_ff @(posedge clk) begin
    if (v_valid) begin
      integral_i <= next_i;
      integral_q <= next_q;
    end
  end

  clock_gate u_gate_dump (
    .clock       (clk),
    .enable      (dump_enable),
    .test_enable (scan_en),
    .gated_clock (dump_clock)
  );

  always_ff @(posedge dump_clock) begin
    dump_i <= next_i;
    dump_q <= next_q;
  end

  // phase error and power terms
  logic signed [20:0] error;
  logic        [29:0] power_i;
  logic        [29:0] power_q;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic               error_valid;

  assign scaled_i = 16'(dump_i >>> 4);
  assign scaled_q = 16'(dump_q >>> 4);

  always_ff @(posedge clk) begin
    error <= dump_i[19] ? -21'(dump_q) : 21'(dump_q);
    power_i <= 30'(scaled_i * scaled_i);
    power_q <= 30'(scaled_q * scaled_q);
  end

  // loop filter
  logic signed [32:0] integrator_sum;
  logic signed [31:0] integrator;
  logic signed [20:0] proportional;
  logic        [4:0]  ki_delay;
  logic               filter_valid;
  logic signed [33:0] word_sum;
  logic               sum_valid;
  logic               integrator_enable;
  logic               integrator_clock;

  assign integrator_sum = 33'(integrator) + 33'(error);
  assign integrator_enable = rst || handover || error_valid;

  clock_gate u_gate_integrator (
    .clock       (clk),
    .enable      (integrator_enable),
    .test_enable (scan_en),
    .gated_clock (integrator_clock)
  );

  always_ff @(posedge integrator_clock) begin
    if (rst || handover) begin
      integrator <= '0;
    end else if (integrator_sum > 33'sh0_7fff_ffff) begin
      integrator <= 32'sh7fff_ffff;
    end else if (integrator_sum < -33'sh0_8000_0000) begin
      integrator <= -32'sh8000_0000;
    end else begin
      integrator <= 32'(integrator_sum);
    end
  end

  // ki_shift is taken at the edge that takes kp_shift, so both shifts of a dump come from one edge
  always_ff @(posedge clk) begin
    proportional <= error >>> kp_shift;
    ki_delay <= ki_shift;
    word_sum <= 34'(coarse_word) + 34'(proportional) + 34'(integrator >>> ki_delay);
  end

  always_ff @(posedge clk) begin
    if (rst || handover) begin
      error_valid <= 1'b0;
      filter_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      error_valid <= dump_valid;
      filter_valid <= error_valid;
      sum_valid <= filter_valid;
    end
  end

  // word to the mixer, clamped to the drift range
  always_ff @(posedge clk) begin
    if (rst) begin
      frequency_word <= if_word;
    end else if (handover) begin
      if (handover_word < WORD_LOW) begin
        frequency_word <= WORD_LOW[23:0];
      end else if (handover_word > WORD_HIGH) begin
        frequency_word <= WORD_HIGH[23:0];
      end else begin
        frequency_word <= handover_word[23:0];
      end
    end else if (state != TRACK || !track_enable) begin
      frequency_word <= if_word;
    end else if (sum_valid) begin
      if (word_sum < WORD_LOW) begin
        frequency_word <= WORD_LOW[23:0];
      end else if (word_sum > WORD_HIGH) begin
        frequency_word <= WORD_HIGH[23:0];
      end else begin
        frequency_word <= word_sum[23:0];
      end
    end
  end

  // loss of lock
  logic [31:0] power;
  logic        power_valid;
  logic [7:0]  low_count;

  always_ff @(posedge clk) begin
    power <= 32'(power_i) + 32'(power_q);
  end

  always_ff @(posedge clk) begin
    if (rst || state != TRACK) begin
      power_valid <= 1'b0;
      low_count <= '0;
      loss_detected <= 1'b0;
    end else begin
      power_valid <= error_valid;
      loss_detected <= 1'b0;
      if (power_valid) begin
        if (power >= loss_threshold) begin
          low_count <= '0;
        end else if (low_count + 8'd1 >= loss_count) begin
          low_count <= '0;
          loss_detected <= 1'b1;
        end else begin
          low_count <= low_count + 8'd1;
        end
      end
    end
  end

  assign loss_event = loss_detected;

  // power of the last dump, read as 0 until a dump follows the reset
  logic power_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_loaded <= 1'b0;
    end else if (error_valid) begin
      power_loaded <= 1'b1;
    end
  end

  assign pilot_power = (power_loaded && !rst) ? power : 32'd0;

endmodule
