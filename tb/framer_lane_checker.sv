`timescale 1ns/1ps

module framer_lane_checker #(
  parameter int LANE = 0,
  parameter int DEPTH = 8192
) (
  input longint      core_edge,
  input logic        frm_clk,
  input logic        valid,
  input logic [31:0] data
);

  // what a valid output must be
  localparam int IGNORE = 0;
  localparam int ZERO = 1;
  localparam int EXACT = 2;
  localparam int EITHER = 3;
  localparam int QUIET = 4;
  localparam int RESUME = 5;

  logic [31:0] first_set [DEPTH];
  logic [31:0] second_set [DEPTH];
  int first_count = 0;
  int second_count = 0;

  int mode = IGNORE;
  int index = 0;
  int errors = 0;

  // old-or-new set checking
  bit switched = 0;
  int first_new_index = -1;
  realtime switch_deadline = 0;

  // old outputs still allowed this long into a quiet period
  realtime grace_end = 0;

  // statistics of the current sequence, times in core edges
  int outputs = 0;
  longint first_time = 0;
  longint last_time = 0;
  longint longest_gap = 0;
  int last_index = -1;
  int resumed_index = -1;

  // valid edges of the last four outputs, newest last: the delivery pattern repeats every four
  // outputs (40 samples, five history words, 80 core cycles, 20 clk_out cycles)
  localparam int PATTERN_OUTPUTS = 4;
  localparam int PATTERN_CYCLES = 80;
  longint grid [PATTERN_OUTPUTS];
  int grid_count = 0;
  int spacing_errors = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 12) $display("ERROR %0t lane %0d: %s", $time, LANE, text);
  endtask

  // an empty file name gives zero words, the output of zero coefficients
  task automatic load(input string first_file, input int first_words, input string second_file, input int second_words);
    for (int i = 0; i < DEPTH; i++) begin
      first_set[i] = '0;
      second_set[i] = '0;
    end
    if (first_words > DEPTH || second_words > DEPTH) begin
      report("expected sequence longer than the checker holds");
    end
    first_count = first_words;
    second_count = second_words;
    if (first_words > 0 && first_file != "") $readmemh(first_file, first_set, 0, first_words - 1);
    if (second_words > 0 && second_file != "") $readmemh(second_file, second_set, 0, second_words - 1);
  endtask

  function automatic string word(input logic [31:0] value);
    return $sformatf("I %0d Q %0d (%08h)", $signed(value[31:16]), $signed(value[15:0]), value);
  endfunction

  task automatic restart(input int new_mode);
    mode = new_mode;
    index = 0;
    switched = 0;
    first_new_index = -1;
    outputs = 0;
    longest_gap = 0;
    last_index = -1;
    grid_count = 0;
  endtask

  int quiet_from = IGNORE;

  task automatic quiet(input realtime grace);
    grace_end = $realtime + grace;
    quiet_from = mode;
    mode = QUIET;
  endtask

  task automatic resume();
    mode = RESUME;
  endtask

  task automatic expect_switch_by(input realtime deadline);
    switch_deadline = deadline;
  endtask

  // words with a part at full scale
  int clamped_words = 0;
  int clamped_q_words = 0;

  // take a sample in the middle of the frm_clk cycle, where the framer's value is settled
  always @(negedge frm_clk) begin
    if ($isunknown(valid)) begin
      if (mode != IGNORE) report("valid unknown");
    end else if (valid) begin
      if (data[31:16] == 16'h7FFF || data[31:16] == 16'h8000 || data[15:0] == 16'h7FFF || data[15:0] == 16'h8000) begin
        clamped_words++;
      end
      if (data[15:0] == 16'h7FFF || data[15:0] == 16'h8000) clamped_q_words++;
      check(data);
    end
  end

  // consecutive outputs of one sequence leave exactly 20 core cycles apart
  task automatic note_output(input int at_index);
    if (outputs > 0 && at_index == last_index + 1 && core_edge - last_time != 20) begin
      spacing_errors++;
      report($sformatf("outputs %0d and %0d are %0d core cycles apart, expected 20", last_index, at_index,
                       core_edge - last_time));
    end
    if (outputs > 0 && core_edge - last_time > longest_gap) longest_gap = core_edge - last_time;
    if (outputs == 0) first_time = core_edge;
    last_time = core_edge;
    last_index = at_index;
    outputs++;
    for (int i = 0; i < PATTERN_OUTPUTS - 1; i++) grid[i] = grid[i + 1];
    grid[PATTERN_OUTPUTS - 1] = core_edge;
    if (grid_count < PATTERN_OUTPUTS) grid_count++;
  endtask

  // outputs that the carrier made between the last delivered one and this edge, counted on the
  // delivery grid measured before the lane stopped; -1 if the edge is off that grid
  function automatic int grid_slots(input longint at_edge);
    int slots;
    bit on_grid;
    slots = 0;
    on_grid = 0;
    for (int i = 0; i < PATTERN_OUTPUTS; i++) begin
      for (longint slot = grid[i] + PATTERN_CYCLES; slot <= at_edge; slot += PATTERN_CYCLES) begin
        slots++;
        if (slot == at_edge) on_grid = 1;
      end
    end
    return on_grid ? slots : -1;
  endfunction

  task automatic check(input logic [31:0] value);
    int expected_index;
    case (mode)
      IGNORE: ;
      ZERO: begin
        if (value !== '0) report($sformatf("output %s while the active coefficients are zero", word(value)));
      end
      EXACT: begin
        if (index >= first_count) begin
          // past the end of the case the stimulus is zero and the outputs are not judged
          mode = IGNORE;
        end else begin
          if (value !== first_set[index]) begin
            report($sformatf("output %0d is %s, expected %s", index, word(value), word(first_set[index])));
          end
          note_output(index);
          index++;
        end
      end
      EITHER: begin
        if (index >= first_count || index >= second_count) begin
          mode = IGNORE;
        end else begin
          if (value === second_set[index] && value !== first_set[index]) begin
            if (!switched) first_new_index = index;
            switched = 1;
          end else if (value === first_set[index] && value !== second_set[index]) begin
            if (switched) report($sformatf("output %0d from the old set after output %0d from the new one", index, first_new_index));
            if (switch_deadline > 0 && $realtime > switch_deadline) begin
              report($sformatf("output %0d still from the old set after the load had completed", index));
            end
          end else if (value !== first_set[index]) begin
            report($sformatf("output %0d is %s, expected old %s or new %s", index, word(value),
                             word(first_set[index]), word(second_set[index])));
          end
          note_output(index);
          index++;
        end
      end
      QUIET: begin
        // outputs already on their way when the reset asserted continue the old sequence
        if ($realtime <= grace_end && (quiet_from == IGNORE || quiet_from == ZERO)) begin
        end else if ($realtime <= grace_end && index < first_count
                     && (value === first_set[index] || (quiet_from == EITHER && value === second_set[index]))) begin
          note_output(index);
          index++;
        end else begin
          report($sformatf("valid output %s during a reset (next expected %0d)", word(value), index));
        end
      end
      RESUME: begin
        // the lane picks up the carrier's results where they stand: the first output is the one
        // made in the grid slot where valid rises again
        resumed_index = -1;
        for (int i = last_index + 1; i < first_count; i++) begin
          if (value === first_set[i]) begin
            resumed_index = i;
            break;
          end
        end
        if (grid_count < PATTERN_OUTPUTS) begin
          report($sformatf("only %0d outputs before the lane stopped, too few to know the grid", grid_count));
          expected_index = resumed_index;
        end else if (grid_slots(core_edge) < 0) begin
          report($sformatf("first output after the reset at core edge %0d is off the grid of the outputs before it",
                           core_edge));
          expected_index = resumed_index;
        end else begin
          expected_index = last_index + grid_slots(core_edge);
        end
        if (resumed_index < 0) begin
          report($sformatf("first output after the reset %s is no later output of the sequence", word(value)));
        end else if (resumed_index != expected_index) begin
          report($sformatf("first output after the reset is output %0d, the grid gives %0d",
                           resumed_index, expected_index));
        end
        index = (resumed_index < 0) ? expected_index : resumed_index;
        outputs = 0;
        note_output(index);
        index++;
        mode = EXACT;
      end
      default: ;
    endcase
  endtask

endmodule
