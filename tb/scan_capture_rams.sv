// SRAM macros whose read data is unknown, for the scan capture bench.

// PIN RECORD
// Each instance writes its input pins when the bench samples them before a
// capture edge, and at the end the number of edges on its clock pin.
`define UNKNOWN_RAM(NAME, ADDRESS_WIDTH, DATA_WIDTH) \
module NAME ( \
  output logic [DATA_WIDTH-1:0]    rd_out, \
  input  logic [ADDRESS_WIDTH-1:0] addr_in, \
  input  logic                     we_in, \
  input  logic [DATA_WIDTH-1:0]    wd_in, \
  input  logic                     clk, \
  input  logic                     ce_in \
); \
  int unsigned clock_edges = 0; \
  assign rd_out = 'x; \
  always @(posedge clk) clock_edges++; \
  always @(scan_capture_tb.sample) \
    $fwrite(scan_capture_tb.pin_file, "PINS %0d %m %b %b %b %b\n", scan_capture_tb.pattern, ce_in, we_in, addr_in, wd_in); \
  always @(scan_capture_tb.done) \
    $fwrite(scan_capture_tb.pin_file, "CLOCK %m %0d\n", clock_edges); \
endmodule

`UNKNOWN_RAM(fakeram7_256x34, 8, 34)
`UNKNOWN_RAM(fakeram7_256x32, 8, 32)
`UNKNOWN_RAM(fakeram7_64x28, 6, 28)
