module mbist_collar #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256,
  parameter int ADDRESS_BITS = 8,
  parameter int INPUT_STAGE = 0
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(DEPTH)-1:0] address_in,
  input  logic [WIDTH-1:0]         write_data_in,
  output logic                     ce_out,
  output logic                     we_out,
  output logic [$clog2(DEPTH)-1:0] address_out,
  output logic [WIDTH-1:0]         write_data_out,
  input  logic [WIDTH-1:0]         read_data,

  input  logic                     mbist_owned,
  input  logic                     mbist_clear,
  input  logic                     mbist_enable,
  input  logic                     mbist_write,
  input  logic [ADDRESS_BITS-1:0]  mbist_address,
  input  logic                     mbist_data_even,
  input  logic                     mbist_data_odd,
  input  logic                     mbist_compare,
  input  logic                     mbist_expect_even,
  input  logic                     mbist_expect_odd,
  output logic                     fail
);

  localparam int LOCAL_BITS = $clog2(DEPTH);

  // controller signals as used at the SRAM
  logic                    owned;
  logic                    clear;
  logic                    enable;
  logic                    write;
  logic [ADDRESS_BITS-1:0] address;
  logic                    data_even;
  logic                    data_odd;
  logic                    compare;
  logic                    expect_even;
  logic                    expect_odd;

  logic collar_enable;
  logic collar_clock;

  assign collar_enable = reset | mbist_clear | mbist_owned | clear | owned;

  clock_gate u_gate_collar (
    .clock       (clock),
    .enable      (collar_enable),
    .test_enable (scan_en),
    .gated_clock (collar_clock)
  );

  if (INPUT_STAGE != 0) begin : g_stage
    always_ff @(posedge collar_clock) begin
      if (reset) begin
        owned <= 1'b0;
        clear <= 1'b0;
        enable <= 1'b0;
        compare <= 1'b0;
      end else begin
        owned <= mbist_owned;
        clear <= mbist_clear;
        enable <= mbist_enable;
        compare <= mbist_compare;
      end
    end

    always_ff @(posedge collar_clock) begin
      write <= mbist_write;
      address <= mbist_address;
      data_even <= mbist_data_even;
      data_odd <= mbist_data_odd;
      expect_even <= mbist_expect_even;
      expect_odd <= mbist_expect_odd;
    end
  end else begin : g_direct
    assign owned = mbist_owned;
    assign clear = mbist_clear;
    assign enable = mbist_enable;
    assign write = mbist_write;
    assign address = mbist_address;
    assign data_even = mbist_data_even;
    assign data_odd = mbist_data_odd;
    assign compare = mbist_compare;
    assign expect_even = mbist_expect_even;
    assign expect_odd = mbist_expect_odd;
  end

  // a shallow SRAM takes only the words of the sweep that it has
  logic in_range;

  if (LOCAL_BITS < ADDRESS_BITS) begin : g_range
    assign in_range = address[ADDRESS_BITS-1:LOCAL_BITS] == '0;
  end else begin : g_full_range
    assign in_range = 1'b1;
  end

  // access mux
  logic [WIDTH-1:0] pattern;

  for (genvar position = 0; position < WIDTH; position++) begin : g_pattern
    assign pattern[position] = (position % 2 == 0) ? data_even : data_odd;
  end

  assign ce_out = owned ? (enable & in_range) : ce_in;
  assign we_out = owned ? write : we_in;
  assign address_out = owned ? address[LOCAL_BITS-1:0] : address_in;
  assign write_data_out = owned ? pattern : write_data_in;

  // compare of the read word, one edge after the read
  localparam int EVEN_BITS = (WIDTH + 1) / 2;
  localparam int ODD_BITS = WIDTH / 2;

  logic [EVEN_BITS-1:0] even_bits;
  logic [ODD_BITS-1:0]  odd_bits;
  logic                 check;
  logic                 check_even;
  logic                 check_odd;
  logic                 mismatch;

  for (genvar position = 0; position < EVEN_BITS; position++) begin : g_even
    assign even_bits[position] = read_data[2 * position];
  end

  for (genvar position = 0; position < ODD_BITS; position++) begin : g_odd
    assign odd_bits[position] = read_data[2 * position + 1];
  end

  assign mismatch = (check_even ? ~&even_bits : |even_bits) | (check_odd ? ~&odd_bits : |odd_bits);

  always_ff @(posedge collar_clock) begin
    if (reset) begin
      check <= 1'b0;
      fail <= 1'b0;
    end else begin
      check <= owned & compare & in_range;
      if (clear) begin
        fail <= 1'b0;
      end else if (check & mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge collar_clock) begin
    check_even <= expect_even;
    check_odd <= expect_odd;
  end

endmodule
