// Decode of one 12-bit code to a linear float through a segmented table.
module curve_decode #(
  parameter int MANTISSA_WIDTH = 14
) (
  input  logic                      clk,              // decode gated clock
  input  logic                      test_mode,
  input  logic                      ram_enable,
  input  logic [11:0]               code,             // rank 0
  output logic [MANTISSA_WIDTH+5:0] linear,           // rank 4
  input  logic                      write,
  input  logic [7:0]                write_address,
  input  logic [33:0]               write_data,
  input  logic                      bist_active,
  input  logic                      bist_clear,
  input  logic                      bist_write,
  input  logic [7:0]                bist_address,
  input  logic                      bist_data,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  output logic                      bist_fail
);

  localparam int M = MANTISSA_WIDTH;

  logic [33:0] entry;
  logic [3:0]  step_1;
  logic [3:0]  step_2;
  logic [17:0] magnitude_3;
  logic [4:0]  scale_3;
  logic [4:0]  leading_zeros;
  logic [17:0] aligned;
  logic [M+16:0] widened;
  logic signed [7:0] exponent;

  // RANKS 1 AND 2: TABLE READ
  sram_256x34 u_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable),
    .write        (write),
    .address      (write ? write_address : code[11:4]),
    .write_data   (write_data),
    .read_data    (entry),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  always_ff @(posedge clk) begin
    step_1 <= code[3:0];
    step_2 <= step_1;
  end

  // RANK 3: INTERPOLATE
  always_ff @(posedge clk) begin
    magnitude_3 <= {1'b0, entry[28:12]} + 18'(entry[11:0] * step_2);
    scale_3     <= entry[33:29];
  end

  // RANK 4: NORMALIZE
  always_comb begin
    leading_zeros = 5'd18;
    for (int position = 0; position < 18; position++) begin
      if (magnitude_3[position]) begin
        leading_zeros = 5'(17 - position);
      end
    end
  end

  assign aligned  = magnitude_3 << leading_zeros;
  assign widened  = {aligned[16:0], {M{1'b0}}};
  assign exponent = 8'sd40 - 8'(leading_zeros) - 8'(scale_3);

  always_ff @(posedge clk) begin
    if (magnitude_3 == '0 || exponent <= 0) begin
      linear <= '0;
    end else begin
      linear <= {exponent[5:0], widened[M+16:17]};
    end
  end

endmodule
