module sram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out,
  output logic        macro_enable,

  input  logic        domain_clock,
  input  logic        mbist_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_owned,
  input  logic        mbist_clear,
  input  logic        mbist_enable,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_data_even,
  input  logic        mbist_data_odd,
  input  logic        mbist_compare,
  input  logic        mbist_expect_even,
  input  logic        mbist_expect_odd,
  output logic        mbist_fail
);

  // kept, so that the observation reads the pin nets and not the logic in front of them
  (* keep *) logic [7:0]  macro_address;
  (* keep *) logic [63:0] macro_write_data;
  (* keep *) logic        macro_write;
  (* keep *) logic        macro_ce;

  assign macro_enable = macro_ce;

  mbist_collar #(
    .WIDTH        (64),
    .DEPTH        (256),
    .ADDRESS_BITS (8),
    .INPUT_STAGE  (0)
  ) u_collar (
    .clock             (domain_clock),
    .reset             (mbist_reset),
    .scan_en           (scan_en),
    .ce_in             (ce_in),
    .we_in             (we_in),
    .address_in        (addr_in),
    .write_data_in     (wd_in),
    .ce_out            (macro_ce),
    .we_out            (macro_write),
    .address_out       (macro_address),
    .write_data_out    (macro_write_data),
    .read_data         (rd_out),
    .mbist_owned       (mbist_owned),
    .mbist_clear       (mbist_clear),
    .mbist_enable      (mbist_enable),
    .mbist_write       (mbist_write),
    .mbist_address     (mbist_address),
    .mbist_data_even   (mbist_data_even),
    .mbist_data_odd    (mbist_data_odd),
    .mbist_compare     (mbist_compare),
    .mbist_expect_even (mbist_expect_even),
    .mbist_expect_odd  (mbist_expect_odd),
    .fail              (mbist_fail)
  );

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (rd_out)
  );

  sram_observation #(
    .DATA_BITS    (64),
    .CONTROL_BITS (10)
  ) u_observation (
    .clock     (domain_clock),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .data      (macro_write_data),
    .control   ({macro_address, macro_write, macro_ce})
  );

endmodule
