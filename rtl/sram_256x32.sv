// Wrapper of a 256x32 encode table macro with its BIST and scan logic.
module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic [7:0]  macro_address;
  logic        macro_write;
  logic        macro_enable;
  logic [31:0] macro_data;
  logic [31:0] macro_read;

  // MACRO
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (macro_read)
  );

  // BIST, SCAN AND READ REGISTER
  sram_access #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (32)
  ) u_access (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (enable),
    .write         (write),
    .address       (address),
    .write_data    (write_data),
    .read_data     (read_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail),
    .macro_enable  (macro_enable),
    .macro_write   (macro_write),
    .macro_address (macro_address),
    .macro_data    (macro_data),
    .macro_read    (macro_read)
  );

endmodule
