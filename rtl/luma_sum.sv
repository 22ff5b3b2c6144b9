// BT.2020 luminance of the decoded R, G and B as a float.
module luma_sum #(
  parameter int MANTISSA_WIDTH = 14
) (
  input  logic                      clk,              // luma gated clock
  input  logic [MANTISSA_WIDTH+5:0] red,              // rank 4
  input  logic [MANTISSA_WIDTH+5:0] green,
  input  logic [MANTISSA_WIDTH+5:0] blue,
  output logic [MANTISSA_WIDTH+5:0] luminance         // rank 8
);

  localparam int M = MANTISSA_WIDTH;
  localparam int PRODUCT = M + 17;                    // mantissa times 16-bit weight
  localparam int KEPT = M + 5;                        // product after dropping 12 bits
  localparam int TOTAL = M + 7;

  // Weights sum to exactly 2**16, so a grey pixel keeps its level.
  localparam logic [47:0] WEIGHTS = {16'd3886, 16'd44434, 16'd17216};   // B, G, R

  logic [M+5:0]     channel [3];
  logic [PRODUCT-1:0] product_sum_5 [3];
  logic [PRODUCT-1:0] product_carry_5 [3];
  logic [5:0]       exponent_5 [3];
  logic [5:0]       largest_5;
  logic [KEPT-1:0]  kept_6 [3];
  logic [5:0]       distance_6 [3];
  logic [5:0]       largest_6;
  logic [TOTAL-1:0] total_7;
  logic [5:0]       largest_7;
  logic [4:0]       leading_zeros;
  logic [TOTAL-1:0] aligned;
  logic [M+TOTAL-2:0] widened;
  logic signed [8:0] exponent;

  assign channel[0] = red;
  assign channel[1] = green;
  assign channel[2] = blue;

  // RANK 5: WEIGHT PRODUCTS
  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [M:0]         mantissa;
    logic [PRODUCT-1:0] sum;
    logic [PRODUCT-1:0] carry;
    logic [PRODUCT-1:0] unused [1];

    assign mantissa  = (channel[c][M+5:M] == '0) ? '0 : {1'b1, channel[c][M-1:0]};
    assign unused[0] = '0;

    float_multiply_tree #(
      .A_WIDTH (M + 1),
      .B_WIDTH (16)
    ) u_product (
      .a      (mantissa),
      .b      (WEIGHTS[16*c +: 16]),
      .addend (unused),
      .sum    (sum),
      .carry  (carry)
    );

    // Some product bits are constant for a constant weight. keep holds
    // their flops, so the netlist starts from the same state as the RTL
    // rather than from a removed flop's constant.
    (* keep *)
    always_ff @(posedge clk) begin
      product_sum_5[c]   <= sum;
      product_carry_5[c] <= carry;
      exponent_5[c]      <= channel[c][M+5:M];
    end
  end

  always_ff @(posedge clk) begin
    largest_5 <= (red[M+5:M] > green[M+5:M])
               ? ((red[M+5:M] > blue[M+5:M]) ? red[M+5:M] : blue[M+5:M])
               : ((green[M+5:M] > blue[M+5:M]) ? green[M+5:M] : blue[M+5:M]);
  end

  // RANK 6: PRODUCT ADDERS AND DISTANCES
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      kept_6[c]     <= KEPT'((product_sum_5[c] + product_carry_5[c]) >> 12);
      distance_6[c] <= largest_5 - exponent_5[c];
    end
    largest_6 <= largest_5;
  end

  // RANK 7: ALIGN AND ADD
  always_ff @(posedge clk) begin
    total_7 <= TOTAL'(kept_6[0] >> distance_6[0])
             + TOTAL'(kept_6[1] >> distance_6[1])
             + TOTAL'(kept_6[2] >> distance_6[2]);
    largest_7 <= largest_6;
  end

  // RANK 8: NORMALIZE
  always_comb begin
    leading_zeros = 5'(TOTAL);
    for (int position = 0; position < TOTAL; position++) begin
      if (total_7[position]) begin
        leading_zeros = 5'(TOTAL - 1 - position);
      end
    end
  end

  assign aligned  = total_7 << leading_zeros;
  assign widened  = {aligned[TOTAL-2:0], {M{1'b0}}};
  assign exponent = 9'(largest_7) + 9'(TOTAL - 1) - 9'(leading_zeros) - 9'(M + 4);

  always_ff @(posedge clk) begin
    if (total_7 == '0 || exponent <= 0) begin
      luminance <= '0;
    end else if (exponent > 63) begin
      luminance <= '1;
    end else begin
      luminance <= {exponent[5:0], widened[M+TOTAL-2:TOTAL-1]};
    end
  end

endmodule
