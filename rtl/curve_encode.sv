// Encode of one linear float to a 12-bit code through a segmented table.
module curve_encode #(
  parameter int MANTISSA_WIDTH = 14
) (
  input  logic                      clk,              // encode gated clock
  input  logic                      test_mode,
  input  logic                      ram_enable,
  input  logic [MANTISSA_WIDTH+5:0] linear,           // rank 22
  input  logic                      narrow,           // active narrow-range option
  output logic [11:0]               code,             // rank 26
  input  logic                      write,
  input  logic [7:0]                write_address,
  input  logic [31:0]               write_data,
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
  localparam int WIDTH = M + 20;

  // SEGMENT ADDRESS
  // The top four octaves have 16 segments, the next twenty 8 and the lowest
  // eight 4. The interpolation fraction is shifted up to M bits.
  logic [5:0]   exponent;
  logic [M-1:0] fraction;
  logic [7:0]   address;
  logic [M-1:0] position;
  logic [4:0]   middle_octave;

  assign exponent      = linear[M+5:M];
  assign fraction      = linear[M-1:0];
  assign middle_octave = 5'(exponent - 6'd12);

  always_comb begin
    if (exponent >= 6'd36) begin
      address  = {2'b11, exponent[1:0], fraction[M-1:M-4]};
      position = fraction << 4;
    end else if (exponent < 6'd16) begin
      address  = {3'b000, exponent[2:0], fraction[M-1:M-2]};
      position = fraction << 2;
    end else begin
      address  = {middle_octave, fraction[M-1:M-3]};
      position = fraction << 3;
    end
  end

  // RANKS 23 AND 24: TABLE READ
  logic [31:0]  entry;
  logic [M-1:0] position_23;
  logic [M-1:0] position_24;
  logic         high_23;
  logic         high_24;
  logic         low_23;
  logic         low_24;

  sram_256x32 u_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable),
    .write        (write),
    .address      (write ? write_address : address),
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
    position_23 <= position;
    high_23     <= (exponent >= 6'd40);
    low_23      <= (exponent < 6'd8);
    position_24 <= position_23;
    high_24     <= high_23;
    low_24      <= low_23;
  end

  // RANK 25: INTERPOLATION TREE
  // Half a code is added here so that the adder rounds.
  logic [WIDTH-1:0] addend [2];
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] sum_25;
  logic [WIDTH-1:0] carry_25;
  logic             high_25;
  logic             low_25;

  assign addend[0] = WIDTH'({entry[31:14], 1'b0} + 19'd64) << M;
  assign addend[1] = '0;

  float_multiply_tree #(
    .A_WIDTH (14),
    .B_WIDTH (M),
    .WIDTH   (WIDTH),
    .ADDENDS (1)
  ) u_tree (
    .a      (entry[13:0]),
    .b      (position_24),
    .addend (addend),
    .sum    (sum),
    .carry  (carry)
  );

  always_ff @(posedge clk) begin
    sum_25   <= sum;
    carry_25 <= carry;
    high_25  <= high_24;
    low_25   <= low_24;
  end

  // RANK 26: ADDER AND LIMITS
  logic [WIDTH-1:0] total;
  logic [12:0]      rounded;
  logic [11:0]      full_range;

  assign total   = sum_25 + carry_25;
  assign rounded = total[WIDTH-1:M+7];

  always_comb begin
    if (low_25) begin
      full_range = 12'd0;
    end else if (high_25 || rounded > 13'd4095) begin
      full_range = 12'd4095;
    end else begin
      full_range = rounded[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (narrow && full_range < 12'd256) begin
      code <= 12'd256;
    end else if (narrow && full_range > 12'd3760) begin
      code <= 12'd3760;
    end else begin
      code <= full_range;
    end
  end

endmodule
