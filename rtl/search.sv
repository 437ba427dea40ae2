module search (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] threshold,
  input  logic        z_valid,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  output logic        busy,
  output logic        done,
  output logic        found,
  output logic [9:0]  bin,
  output logic [31:0] peak_power,
  output logic        twiddle_ready,

  input  logic        mbist_reset,
  input  logic [4:0]  mbist_owned,
  input  logic        mbist_clear,
  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_data_even,
  input  logic        mbist_data_odd,
  input  logic        mbist_compare,
  input  logic        mbist_expect_even,
  input  logic        mbist_expect_odd,
  output logic [4:0]  mbist_fail
);

  localparam int FLUSH_CYCLES = 64;
  localparam int CAPTURE_SAMPLES = 1024;
  localparam int STAGES = 10;
  localparam int STAGE_CYCLES = 260;
  localparam int DEPTH = 6;

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    CAPTURE,
    TRANSFORM,
    FINISH
  } state_t;

  // twiddle load
  logic       loading;
  logic [7:0] load_count;
  logic       load_enable;
  logic       load_clock;

  assign load_enable = rst || loading;

  clock_gate u_gate_load (
    .clock       (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (rst) begin
      loading <= 1'b1;
      load_count <= '0;
    end else begin
      load_count <= load_count + 8'd1;
      if (load_count == 8'd255) begin
        loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_ready <= 1'b0;
    end else begin
      twiddle_ready <= twiddle_ready || !loading;
    end
  end

  // sequencer
  state_t     state;
  logic [5:0] flush_count;
  logic [9:0] capture_count;
  logic [8:0] stage_cycle;
  logic [3:0] stage;
  logic       launch;
  logic       result_valid;
  logic       sequencer_enable;
  logic       sequencer_clock;

  // the pilot loop starts a search only while this one is idle
  assign launch = (state == IDLE) && start;
  assign sequencer_enable = rst || busy || launch;

  clock_gate u_gate_sequencer (
    .clock       (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clock (sequencer_clock)
  );

  always_ff @(posedge sequencer_clock) begin
    if (rst) begin
      state <= IDLE;
      flush_count <= '0;
      capture_count <= '0;
      stage_cycle <= '0;
      stage <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= FLUSH;
            flush_count <= '0;
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 6'd1;
          if (flush_count == 6'(FLUSH_CYCLES - 1)) begin
            state <= CAPTURE;
            capture_count <= '0;
          end
        end
        CAPTURE: begin
          if (z_valid) begin
            capture_count <= capture_count + 10'd1;
            if (capture_count == 10'(CAPTURE_SAMPLES - 1)) begin
              state <= TRANSFORM;
              stage <= '0;
              stage_cycle <= '0;
            end
          end
        end
        // the transform waits for the twiddle table, which a capture outlasts after every reset
        TRANSFORM: begin
          if (!twiddle_ready) begin
            stage_cycle <= '0;
          end else if (stage_cycle == 9'(STAGE_CYCLES - 1)) begin
            stage_cycle <= '0;
            stage <= stage + 4'd1;
          end else begin
            stage_cycle <= stage_cycle + 9'd1;
          end
          if (stage == 4'(STAGES - 1) && stage_cycle == 9'd255) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (result_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // capture
  logic        capture_take;
  logic        capture_write;
  logic [63:0] capture_word;
  logic        even_take;
  logic        even_sample_clock;
  logic        odd_sample_clock;

  assign capture_take = (state == CAPTURE) && z_valid;
  assign capture_write = capture_take && capture_count[0];
  assign even_take = capture_take && !capture_count[0];

  clock_gate u_gate_capture_even (
    .clock       (clk),
    .enable      (even_take),
    .test_enable (scan_en),
    .gated_clock (even_sample_clock)
  );

  clock_gate u_gate_capture_odd (
    .clock       (clk),
    .enable      (capture_write),
    .test_enable (scan_en),
    .gated_clock (odd_sample_clock)
  );

  always_ff @(posedge even_sample_clock) begin
    capture_word[31:0] <= {z_i, z_q};
  end

  always_ff @(posedge odd_sample_clock) begin
    capture_word[63:32] <= {z_i, z_q};
  end

  // slot pipeline
  logic             issue_valid;
  logic [DEPTH:1]   pipe_valid;
  logic [3:0]       pipe_stage [1:DEPTH];
  logic [7:0]       pipe_word [1:DEPTH];

  assign issue_valid = (state == TRANSFORM) && twiddle_ready && !stage_cycle[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-1:1], issue_valid};
    end
  end

  // the word pair of slot t is t rotated right by one bit, so that even
  // slots take words 0..127 and odd slots words 128..255
  always_ff @(posedge clk) begin
    pipe_stage[1] <= stage;
    pipe_word[1] <= {stage_cycle[0], stage_cycle[7:1]};
    for (int i = 2; i <= DEPTH; i++) begin
      pipe_stage[i] <= pipe_stage[i-1];
      pipe_word[i] <= pipe_word[i-1];
    end
  end

  // twiddle memory
  logic        twiddle_ce;
  logic        twiddle_we;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_wd;
  logic [31:0] twiddle_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_ce <= 1'b0;
      twiddle_we <= 1'b0;
      twiddle_addr <= '0;
    end else if (loading) begin
      twiddle_ce <= 1'b1;
      twiddle_we <= 1'b1;
      twiddle_addr <= load_count;
    end else begin
      twiddle_ce <= issue_valid;
      twiddle_we <= 1'b0;
      twiddle_addr <= stage_cycle[7:0] & (8'hff << stage);
    end
  end

  assign twiddle_wd = dfe_tables_pkg::TWIDDLE[twiddle_addr];

  logic twiddle_clock;
  logic twiddle_macro_enable;

  macro_clock_gate u_gate_twiddle (
    .clock       (clk),
    .enable      (twiddle_macro_enable),
    .test_mode   (test_mode),
    .gated_clock (twiddle_clock)
  );

  sram_256x32 u_twiddle (
    .clk               (twiddle_clock),
    .ce_in             (twiddle_ce),
    .we_in             (twiddle_we),
    .addr_in           (twiddle_addr),
    .wd_in             (twiddle_wd),
    .rd_out            (twiddle_rd),
    .macro_enable      (twiddle_macro_enable),
    .domain_clock      (clk),
    .mbist_reset       (mbist_reset),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_owned       (mbist_owned[0]),
    .mbist_clear       (mbist_clear),
    .mbist_enable      (mbist_enable),
    .mbist_write       (mbist_write),
    .mbist_address     (mbist_address),
    .mbist_data_even   (mbist_data_even),
    .mbist_data_odd    (mbist_data_odd),
    .mbist_compare     (mbist_compare),
    .mbist_expect_even (mbist_expect_even),
    .mbist_expect_odd  (mbist_expect_odd),
    .mbist_fail        (mbist_fail[0])
  );

  // twiddle operands
  logic [31:0] twiddle_even;
  logic [31:0] operand0;
  logic [31:0] operand1;
  logic        even_enable;
  logic        operand_enable;
  logic        even_clock;
  logic        operand_clock;

  assign even_enable = pipe_valid[2] && !pipe_word[2][7];
  assign operand_enable = pipe_valid[3] && (!pipe_word[3][7] || pipe_stage[3] != 4'(STAGES - 1));

  clock_gate u_gate_twiddle_even (
    .clock       (clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .gated_clock (even_clock)
  );

  clock_gate u_gate_operands (
    .clock       (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge even_clock) begin
    twiddle_even <= twiddle_rd;
  end

  // stage 0 needs W(2p) and W(2p+1) in one slot, read in slots 2p and
  // 2p+1; the odd slot uses -j times the even slot's twiddles
  always_ff @(posedge operand_clock) begin
    if (!pipe_word[3][7]) begin
      operand0 <= twiddle_even;
      operand1 <= (pipe_stage[3] == 4'd0) ? twiddle_rd : twiddle_even;
    end else begin
      operand0 <= {operand0[15:0], 16'(-operand0[31:16])};
      operand1 <= {operand1[15:0], 16'(-operand1[31:16])};
    end
  end

  // buffer memories
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [0:3];
  logic [63:0] bank_rd [0:3];
  logic [63:0] bank_wd [0:3];
  logic        read_buffer;
  logic [7:0]  read_word;
  logic        write_buffer;
  logic [7:0]  write_word;

  assign read_buffer = pipe_stage[1][0];
  assign read_word = pipe_word[1];
  assign write_buffer = !pipe_stage[5][0];
  assign write_word = pipe_word[5];

  // word w sits in bank w[0]^w[8] at address w[8:1]; a slot reads words j
  // and j+256 and writes words 2j and 2j+1, one in each bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic BUFFER = 1'(b / 2);
    localparam logic HALF = 1'(b % 2);

    logic capture_hit;
    logic write_hit;
    logic read_hit;

    assign capture_hit = capture_write && !BUFFER && (HALF == (capture_count[1] ^ capture_count[9]));
    assign write_hit = pipe_valid[5] && (write_buffer == BUFFER);
    assign read_hit = pipe_valid[1] && (read_buffer == BUFFER);

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= capture_hit || write_hit || read_hit;
        bank_we[b] <= capture_hit || write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_hit) begin
        bank_addr[b] <= capture_count[9:2];
      end else if (write_hit) begin
        bank_addr[b] <= write_word;
      end else begin
        bank_addr[b] <= {HALF ^ read_word[0], read_word[7:1]};
      end
    end
  end

  logic [3:0] bank_clock;
  logic [3:0] bank_macro_enable;

  macro_clock_gate u_gate_buffer0 (
    .clock       (clk),
    .enable      (bank_macro_enable[0]),
    .test_mode   (test_mode),
    .gated_clock (bank_clock[0])
  );

  macro_clock_gate u_gate_buffer1 (
    .clock       (clk),
    .enable      (bank_macro_enable[1]),
    .test_mode   (test_mode),
    .gated_clock (bank_clock[1])
  );

  macro_clock_gate u_gate_buffer2 (
    .clock       (clk),
    .enable      (bank_macro_enable[2]),
    .test_mode   (test_mode),
    .gated_clock (bank_clock[2])
  );

  macro_clock_gate u_gate_buffer3 (
    .clock       (clk),
    .enable      (bank_macro_enable[3]),
    .test_mode   (test_mode),
    .gated_clock (bank_clock[3])
  );

  sram_256x64 u_buffer0 (
    .clk               (bank_clock[0]),
    .ce_in             (bank_ce[0]),
    .we_in             (bank_we[0]),
    .addr_in           (bank_addr[0]),
    .wd_in             (bank_wd[0]),
    .rd_out            (bank_rd[0]),
    .macro_enable      (bank_macro_enable[0]),
    .domain_clock      (clk),
    .mbist_reset       (mbist_reset),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_owned       (mbist_owned[1]),
    .mbist_clear       (mbist_clear),
    .mbist_enable      (mbist_enable),
    .mbist_write       (mbist_write),
    .mbist_address     (mbist_address),
    .mbist_data_even   (mbist_data_even),
    .mbist_data_odd    (mbist_data_odd),
    .mbist_compare     (mbist_compare),
    .mbist_expect_even (mbist_expect_even),
    .mbist_expect_odd  (mbist_expect_odd),
    .mbist_fail        (mbist_fail[1])
  );

  sram_256x64 u_buffer1 (
    .clk               (bank_clock[1]),
    .ce_in             (bank_ce[1]),
    .we_in             (bank_we[1]),
    .addr_in           (bank_addr[1]),
    .wd_in             (bank_wd[1]),
    .rd_out            (bank_rd[1]),
    .macro_enable      (bank_macro_enable[1]),
    .domain_clock      (clk),
    .mbist_reset       (mbist_reset),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_owned       (mbist_owned[2]),
    .mbist_clear       (mbist_clear),
    .mbist_enable      (mbist_enable),
    .mbist_write       (mbist_write),
    .mbist_address     (mbist_address),
    .mbist_data_even   (mbist_data_even),
    .mbist_data_odd    (mbist_data_odd),
    .mbist_compare     (mbist_compare),
    .mbist_expect_even (mbist_expect_even),
    .mbist_expect_odd  (mbist_expect_odd),
    .mbist_fail        (mbist_fail[2])
  );

  sram_256x64 u_buffer2 (
    .clk               (bank_clock[2]),
    .ce_in             (bank_ce[2]),
    .we_in             (bank_we[2]),
    .addr_in           (bank_addr[2]),
    .wd_in             (bank_wd[2]),
    .rd_out            (bank_rd[2]),
    .macro_enable      (bank_macro_enable[2]),
    .domain_clock      (clk),
    .mbist_reset       (mbist_reset),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_owned       (mbist_owned[3]),
    .mbist_clear       (mbist_clear),
    .mbist_enable      (mbist_enable),
    .mbist_write       (mbist_write),
    .mbist_address     (mbist_address),
    .mbist_data_even   (mbist_data_even),
    .mbist_data_odd    (mbist_data_odd),
    .mbist_compare     (mbist_compare),
    .mbist_expect_even (mbist_expect_even),
    .mbist_expect_odd  (mbist_expect_odd),
    .mbist_fail        (mbist_fail[3])
  );

  sram_256x64 u_buffer3 (
    .clk               (bank_clock[3]),
    .ce_in             (bank_ce[3]),
    .we_in             (bank_we[3]),
    .addr_in           (bank_addr[3]),
    .wd_in             (bank_wd[3]),
    .rd_out            (bank_rd[3]),
    .macro_enable      (bank_macro_enable[3]),
    .domain_clock      (clk),
    .mbist_reset       (mbist_reset),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .mbist_owned       (mbist_owned[4]),
    .mbist_clear       (mbist_clear),
    .mbist_enable      (mbist_enable),
    .mbist_write       (mbist_write),
    .mbist_address     (mbist_address),
    .mbist_data_even   (mbist_data_even),
    .mbist_data_odd    (mbist_data_odd),
    .mbist_compare     (mbist_compare),
    .mbist_expect_even (mbist_expect_even),
    .mbist_expect_odd  (mbist_expect_odd),
    .mbist_fail        (mbist_fail[4])
  );

  // write data
  logic        write_capture;
  logic        write_swap;
  logic [63:0] result0;
  logic [63:0] result1;
  logic [63:0] write_low;
  logic [63:0] write_high;

  always_ff @(posedge clk) begin
    write_capture <= capture_write;
    write_swap <= write_word[7];
  end

  assign write_low = write_capture ? capture_word : (write_swap ? result1 : result0);
  assign write_high = write_capture ? capture_word : (write_swap ? result0 : result1);
  assign bank_wd[0] = write_low;
  assign bank_wd[1] = write_high;
  assign bank_wd[2] = write_low;
  assign bank_wd[3] = write_high;

  // read data
  logic        source_buffer;
  logic        source_swap;
  logic [63:0] word_a;
  logic [63:0] word_b;

  assign source_buffer = pipe_stage[3][0];
  assign source_swap = pipe_word[3][0];

  always_comb begin
    if (source_buffer) begin
      word_a = source_swap ? bank_rd[3] : bank_rd[2];
      word_b = source_swap ? bank_rd[2] : bank_rd[3];
    end else begin
      word_a = source_swap ? bank_rd[1] : bank_rd[0];
      word_b = source_swap ? bank_rd[0] : bank_rd[1];
    end
  end

  // last stage flags
  logic last_sum;
  logic last_product;
  logic last_combine;

  always_ff @(posedge clk) begin
    last_sum <= (pipe_stage[2] == 4'(STAGES - 1));
    last_product <= last_sum;
    last_combine <= last_product;
  end

  // butterflies
  logic [31:0] power0;
  logic [31:0] power1;
  logic [31:0] power2;
  logic [31:0] power3;

  fft_butterfly u_butterfly0 (
    .clk          (clk),
    .a            (word_a[31:0]),
    .b            (word_b[31:0]),
    .last_sum     (last_sum),
    .twiddle      (operand0),
    .last_product (last_product),
    .last_combine (last_combine),
    .result       (result0),
    .power_top    (power0),
    .power_bottom (power1)
  );

  fft_butterfly u_butterfly1 (
    .clk          (clk),
    .a            (word_a[63:32]),
    .b            (word_b[63:32]),
    .last_sum     (last_sum),
    .twiddle      (operand1),
    .last_product (last_product),
    .last_combine (last_combine),
    .result       (result1),
    .power_top    (power2),
    .power_bottom (power3)
  );

  // peak
  logic [31:0] best_power;
  logic [9:0]  best_bin;

  search_peak u_peak (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (launch),
    .in_valid     (pipe_valid[DEPTH] && pipe_stage[DEPTH] == 4'(STAGES - 1)),
    .in_last      (pipe_word[DEPTH] == 8'd255),
    .word_index   (pipe_word[DEPTH]),
    .power0       (power0),
    .power1       (power1),
    .power2       (power2),
    .power3       (power3),
    .result_valid (result_valid),
    .peak_power   (best_power),
    .peak_bin     (best_bin)
  );

  // result
  logic result_enable;
  logic result_clock;

  assign result_enable = rst || result_valid;

  clock_gate u_gate_result (
    .clock       (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (rst) begin
      found <= 1'b0;
      bin <= '0;
      peak_power <= '0;
    end else begin
      found <= (best_power >= threshold);
      bin <= best_bin;
      peak_power <= best_power;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= result_valid;
    end
  end

endmodule
