// Product of one linear channel and the pixel gain.
module gain_apply #(
  parameter int MANTISSA_WIDTH = 14
) (
  input  logic                      clk,              // apply gated clock
  input  logic [MANTISSA_WIDTH+5:0] channel,          // rank 20
  input  logic [MANTISSA_WIDTH+5:0] gain,             // rank 20
  output logic [MANTISSA_WIDTH+5:0] product           // rank 22
);

  localparam int M = MANTISSA_WIDTH;
  localparam int WIDTH = 2 * M + 2;

  // RANK 21: MANTISSA TREE
  logic [WIDTH-1:0]  sum;
  logic [WIDTH-1:0]  carry;
  logic [WIDTH-1:0]  unused [1];
  logic [WIDTH-1:0]  sum_21;
  logic [WIDTH-1:0]  carry_21;
  logic signed [7:0] exponent_21;
  logic              zero_21;

  assign unused[0] = '0;

  float_multiply_tree #(
    .A_WIDTH (M + 1),
    .B_WIDTH (M + 1)
  ) u_tree (
    .a      ({1'b1, channel[M-1:0]}),
    .b      ({1'b1, gain[M-1:0]}),
    .addend (unused),
    .sum    (sum),
    .carry  (carry)
  );

  always_ff @(posedge clk) begin
    sum_21      <= sum;
    carry_21    <= carry;
    exponent_21 <= 8'(channel[M+5:M]) + 8'(gain[M+5:M]) - 8'd40;
    zero_21     <= (channel[M+5:M] == '0) | (gain[M+5:M] == '0);
  end

  // RANK 22: ADDER, NORMALIZE AND LIMIT
  logic [WIDTH-1:0]  total;
  logic              carry_out;
  logic [M-1:0]      fraction;
  logic signed [7:0] exponent;

  assign total     = sum_21 + carry_21;
  assign carry_out = total[WIDTH-1];
  assign fraction  = carry_out ? total[2*M -: M] : total[2*M-1 -: M];
  assign exponent  = exponent_21 + 8'(carry_out);

  always_ff @(posedge clk) begin
    if (zero_21 || exponent < 1) begin
      product <= '0;
    end else if (exponent > 63) begin
      product <= '1;
    end else begin
      product <= {exponent[5:0], fraction};
    end
  end

endmodule
