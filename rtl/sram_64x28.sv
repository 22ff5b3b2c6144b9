// Wrapper of a 64x28 log2 or exp2 table macro with its BIST and scan logic.
module sram_64x28 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  localparam int OBSERVE_WIDTH = 8;

  logic [5:0]  macro_address;
  logic        macro_write;
  logic        macro_enable;
  logic [27:0] macro_data;
  logic [27:0] macro_read;
  logic [27:0] bypass_data;

  logic [OBSERVE_WIDTH-1:0] observe;

  // BIST MUX
  assign macro_address = bist_active ? bist_address : address;
  assign macro_write   = enable & (bist_active ? bist_write : write);
  assign macro_enable  = enable;
  assign macro_data    = bist_active ? {28{bist_data}} : write_data;

  // MACRO
  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (macro_read)
  );

  // SCAN OBSERVE
  always_ff @(posedge clk) begin
    observe <= {macro_enable, macro_write, macro_address};
  end

  // SCAN BYPASS
  // The observe flops are folded into the bypassed write data, so that in
  // test mode they reach the read register and are captured with it.
  always_comb begin
    for (int i = 0; i < 28; i++) begin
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
    end else if (bist_check && (read_data != {28{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
