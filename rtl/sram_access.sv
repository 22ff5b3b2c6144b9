// Pin muxing, read register and BIST compare around one SRAM macro.
module sram_access #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH = 34
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     enable,
  input  logic                     write,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [DATA_WIDTH-1:0]    write_data,
  output logic [DATA_WIDTH-1:0]    read_data,
  input  logic                     bist_active,
  input  logic                     bist_clear,
  input  logic                     bist_write,
  input  logic [ADDRESS_WIDTH-1:0] bist_address,
  input  logic                     bist_data,
  input  logic                     bist_check,
  input  logic                     bist_expect,
  output logic                     bist_fail,
  output logic                     macro_enable,
  output logic                     macro_write,
  output logic [ADDRESS_WIDTH-1:0] macro_address,
  output logic [DATA_WIDTH-1:0]    macro_data,
  input  logic [DATA_WIDTH-1:0]    macro_read
);

  localparam int OBSERVE_WIDTH = ADDRESS_WIDTH + 2;

  logic [DATA_WIDTH-1:0]    bypass_data;
  logic [OBSERVE_WIDTH-1:0] observe;

  // BIST MUX
  assign macro_address = bist_active ? bist_address : address;
  assign macro_write   = enable & (bist_active ? bist_write : write);
  assign macro_enable  = enable;
  assign macro_data    = bist_active ? {DATA_WIDTH{bist_data}} : write_data;

  // SCAN OBSERVE
  always_ff @(posedge clk) begin
    observe <= {macro_enable, macro_write, macro_address};
  end

  // SCAN BYPASS
  // The observe flops are folded into the bypassed write data, so that in
  // test mode they reach the read register and are captured with it.
  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++) begin
      bypass_data[i] = macro_data[i] ^ observe[i % OBSERVE_WIDTH];
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_data <= test_mode ? bypass_data : macro_read;
  end

  // BIST COMPARE
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (read_data != {DATA_WIDTH{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
