module mbist_controller #(
  parameter int ADDRESS_BITS = 8,
  parameter int SRAMS = 7,
  parameter int DRAIN_CYCLES = 2
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    request,
  input  logic [SRAMS-1:0]        select,
  input  logic                    read_only,
  input  logic                    checkerboard,
  input  logic                    inverse,
  input  logic                    invert,
  input  logic [2:0]              invert_element,
  input  logic [SRAMS-1:0]        fail,
  output logic                    busy,
  output logic                    done,
  output logic                    clear,
  output logic [SRAMS-1:0]        owned,
  output logic                    enable,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic                    data_even,
  output logic                    data_odd,
  output logic                    compare,
  output logic                    expect_even,
  output logic                    expect_odd,
  output logic [ADDRESS_BITS+3:0] fail_record
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // start on a rising request
  logic request_last;
  logic start;
  logic run_enable;
  logic run_clock;

  assign start = request & ~request_last;
  assign clear = start;
  assign run_enable = reset | busy | (request != request_last);

  clock_gate u_gate_run (
    .clock       (clock),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clock (run_clock)
  );

  // march state
  logic                  run_read_only;
  logic                  run_checkerboard;
  logic                  run_inverse;
  logic                  run_invert;
  logic [2:0]            run_invert_element;
  logic                  issuing;
  logic                  solid;
  logic [2:0]            element;
  logic                  second;
  logic [DRAIN_BITS-1:0] drain;
  logic                  single;
  logic                  descending;
  logic                  word_done;
  logic                  sweep_done;

  assign single = (element == 3'd0) | (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign word_done = single | second;
  assign sweep_done = descending ? (address == '0) : (address == '1);

  always_ff @(posedge run_clock) begin
    if (reset) begin
      request_last <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      owned <= '0;
      issuing <= 1'b0;
      solid <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      drain <= '0;
      run_read_only <= 1'b0;
      run_checkerboard <= 1'b0;
      run_inverse <= 1'b0;
      run_invert <= 1'b0;
      run_invert_element <= '0;
    end else begin
      request_last <= request;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        owned <= select;
        issuing <= 1'b1;
        solid <= 1'b0;
        element <= read_only ? LAST_ELEMENT : 3'd0;
        second <= 1'b0;
        address <= '0;
        drain <= '0;
        run_read_only <= read_only;
        run_checkerboard <= checkerboard;
        run_inverse <= inverse;
        run_invert <= invert;
        run_invert_element <= invert_element;
      end else if (issuing) begin
        if (!word_done) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!sweep_done) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element != LAST_ELEMENT) begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? '1 : '0;
          end else if (!run_read_only && !solid) begin
            solid <= 1'b1;
            element <= 3'd0;
            address <= '0;
          end else begin
            issuing <= 1'b0;
          end
        end
      end else if (busy) begin
        // the last read is compared in the collars before done rises
        drain <= drain + 1'b1;
        if (drain == DRAIN_BITS'(DRAIN_CYCLES - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
          owned <= '0;
        end
      end
    end
  end

  // access
  logic value;
  logic alternate;
  logic inverted;

  assign value = ((element == 3'd1) | (element == 3'd3)) ? second
               : ((element == 3'd2) | (element == 3'd4)) ? ~second
               : run_read_only & run_inverse;
  assign alternate = run_read_only ? run_checkerboard : ~solid;
  assign inverted = run_invert & (run_read_only | (run_invert_element == 3'd0) | (run_invert_element == element));

  assign enable = issuing;
  assign write = issuing & ((element == 3'd0) | second);
  assign compare = issuing & ~write;
  assign data_even = value ^ (alternate & address[0]);
  assign data_odd = value ^ (alternate & ~address[0]);
  assign expect_even = data_even ^ inverted;
  assign expect_odd = data_odd ^ inverted;

  // first failing compare
  // a collar sets its fail register two edges after the read is issued, so the read's address,
  // background and element follow it through two stages and are recorded one edge later
  logic [ADDRESS_BITS+3:0] issued;
  logic [ADDRESS_BITS+3:0] performed;
  logic [ADDRESS_BITS+3:0] compared;
  logic                    recorded;

  assign issued = {address, run_read_only ? ~run_checkerboard : solid, run_read_only ? 3'd0 : element};

  always_ff @(posedge run_clock) begin
    performed <= issued;
    compared <= performed;
  end

  always_ff @(posedge run_clock) begin
    if (reset | start) begin
      recorded <= 1'b0;
      fail_record <= '0;
    end else if (!recorded && fail != '0) begin
      recorded <= 1'b1;
      fail_record <= compared;
    end
  end

endmodule
