// One pixel lane: decode, luminance, gain, apply and encode of R, G and B.
module pixel_lane #(
  parameter int MANTISSA_WIDTH = 14
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [4:0]  gate_enable,                    // decode, luma, gain, apply, encode
  input  logic [35:0] in_pixel,                       // rank 0
  output logic [35:0] out_pixel,                      // rank LANE_DEPTH
  input  logic [15:0] pending_exponent,
  input  logic [23:0] pending_rescale,
  input  logic [1:0]  pending_options,
  input  logic        load_exponent,
  input  logic        load_rescale,
  input  logic        load_gain_options,
  input  logic        load_encode_options,
  input  logic        decode_write,
  input  logic [7:0]  decode_write_address,
  input  logic [33:0] decode_write_data,
  input  logic        log2_write,
  input  logic [5:0]  log2_write_address,
  input  logic [27:0] log2_write_data,
  input  logic        exp2_write,
  input  logic [5:0]  exp2_write_address,
  input  logic [27:0] exp2_write_data,
  input  logic        encode_write,
  input  logic [7:0]  encode_write_address,
  input  logic [31:0] encode_write_data,
  input  logic        ram_enable,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_large_write,
  input  logic [7:0]  bist_large_address,
  input  logic        bist_large_data,
  input  logic        bist_large_check,
  input  logic        bist_large_expect,
  input  logic        bist_small_write,
  input  logic [5:0]  bist_small_address,
  input  logic        bist_small_data,
  input  logic        bist_small_check,
  input  logic        bist_small_expect,
  output logic [7:0]  bist_fail                       // decode R, G, B, log2, exp2, encode R, G, B
);

  localparam int M = MANTISSA_WIDTH;
  localparam int FLOAT = M + 6;

  // CLOCK GATES
  logic decode_clock;
  logic luma_clock;
  logic gain_clock;
  logic apply_clock;
  logic encode_clock;

  clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (decode_clock)
  );

  clock_gate u_gate_luma (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (luma_clock)
  );

  clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (gain_clock)
  );

  clock_gate u_gate_apply (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (apply_clock)
  );

  clock_gate u_gate_encode (
    .clk         (clk),
    .enable      (gate_enable[4]),
    .test_enable (test_mode),
    .gated_clk   (encode_clock)
  );

  // DECODE
  logic [FLOAT-1:0] linear_red;
  logic [FLOAT-1:0] linear_green;
  logic [FLOAT-1:0] linear_blue;

  curve_decode #(.MANTISSA_WIDTH(M)) u_decode_r (
    .clk           (decode_clock),
    .test_mode     (test_mode),
    .ram_enable    (ram_enable),
    .code          (in_pixel[11:0]),
    .linear        (linear_red),
    .write         (decode_write),
    .write_address (decode_write_address),
    .write_data    (decode_write_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_write    (bist_large_write),
    .bist_address  (bist_large_address),
    .bist_data     (bist_large_data),
    .bist_check    (bist_large_check),
    .bist_expect   (bist_large_expect),
    .bist_fail     (bist_fail[0])
  );

  curve_decode #(.MANTISSA_WIDTH(M)) u_decode_g (
    .clk           (decode_clock),
    .test_mode     (test_mode),
    .ram_enable    (ram_enable),
    .code          (in_pixel[23:12]),
    .linear        (linear_green),
    .write         (decode_write),
    .write_address (decode_write_address),
    .write_data    (decode_write_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_write    (bist_large_write),
    .bist_address  (bist_large_address),
    .bist_data     (bist_large_data),
    .bist_check    (bist_large_check),
    .bist_expect   (bist_large_expect),
    .bist_fail     (bist_fail[1])
  );

  curve_decode #(.MANTISSA_WIDTH(M)) u_decode_b (
    .clk           (decode_clock),
    .test_mode     (test_mode),
    .ram_enable    (ram_enable),
    .code          (in_pixel[35:24]),
    .linear        (linear_blue),
    .write         (decode_write),
    .write_address (decode_write_address),
    .write_data    (decode_write_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_write    (bist_large_write),
    .bist_address  (bist_large_address),
    .bist_data     (bist_large_data),
    .bist_check    (bist_large_check),
    .bist_expect   (bist_large_expect),
    .bist_fail     (bist_fail[2])
  );

  // LUMINANCE
  logic [FLOAT-1:0] luminance;

  luma_sum #(.MANTISSA_WIDTH(M)) u_luma (
    .clk       (luma_clock),
    .red       (linear_red),
    .green     (linear_green),
    .blue      (linear_blue),
    .luminance (luminance)
  );

  // GAIN
  logic [FLOAT-1:0] gain;

  ootf_gain #(.MANTISSA_WIDTH(M)) u_gain (
    .clk                (gain_clock),
    .test_mode          (test_mode),
    .ram_enable         (ram_enable),
    .luminance          (luminance),
    .gain               (gain),
    .pending_exponent   (pending_exponent),
    .pending_rescale    (pending_rescale),
    .pending_ootf_off   (pending_options[0]),
    .load_exponent      (load_exponent),
    .load_rescale       (load_rescale),
    .load_options       (load_gain_options),
    .log2_write         (log2_write),
    .log2_write_address (log2_write_address),
    .log2_write_data    (log2_write_data),
    .exp2_write         (exp2_write),
    .exp2_write_address (exp2_write_address),
    .exp2_write_data    (exp2_write_data),
    .bist_active        (bist_active),
    .bist_clear         (bist_clear),
    .bist_write         (bist_small_write),
    .bist_address       (bist_small_address),
    .bist_data          (bist_small_data),
    .bist_check         (bist_small_check),
    .bist_expect        (bist_small_expect),
    .log2_bist_fail     (bist_fail[3]),
    .exp2_bist_fail     (bist_fail[4])
  );

  // RGB DELAY
  logic [3*FLOAT-1:0] delayed;

  rgb_delay #(
    .WIDTH (3 * FLOAT),
    .DEPTH (16)
  ) u_delay (
    .clk      (apply_clock),
    .data_in  ({linear_blue, linear_green, linear_red}),
    .data_out (delayed)
  );

  // APPLY
  logic [FLOAT-1:0] applied_red;
  logic [FLOAT-1:0] applied_green;
  logic [FLOAT-1:0] applied_blue;

  gain_apply #(.MANTISSA_WIDTH(M)) u_apply_r (
    .clk     (apply_clock),
    .channel (delayed[FLOAT-1:0]),
    .gain    (gain),
    .product (applied_red)
  );

  gain_apply #(.MANTISSA_WIDTH(M)) u_apply_g (
    .clk     (apply_clock),
    .channel (delayed[2*FLOAT-1:FLOAT]),
    .gain    (gain),
    .product (applied_green)
  );

  gain_apply #(.MANTISSA_WIDTH(M)) u_apply_b (
    .clk     (apply_clock),
    .channel (delayed[3*FLOAT-1:2*FLOAT]),
    .gain    (gain),
    .product (applied_blue)
  );

  // ENCODE
  logic narrow_active;

  always_ff @(posedge encode_clock) begin
    if (load_encode_options) begin
      narrow_active <= pending_options[1];
    end
  end

  curve_encode #(.MANTISSA_WIDTH(M)) u_encode_r (
    .clk           (encode_clock),
    .test_mode     (test_mode),
    .ram_enable    (ram_enable),
    .linear        (applied_red),
    .narrow        (narrow_active),
    .code          (out_pixel[11:0]),
    .write         (encode_write),
    .write_address (encode_write_address),
    .write_data    (encode_write_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_write    (bist_large_write),
    .bist_address  (bist_large_address),
    .bist_data     (bist_large_data),
    .bist_check    (bist_large_check),
    .bist_expect   (bist_large_expect),
    .bist_fail     (bist_fail[5])
  );

  curve_encode #(.MANTISSA_WIDTH(M)) u_encode_g (
    .clk           (encode_clock),
    .test_mode     (test_mode),
    .ram_enable    (ram_enable),
    .linear        (applied_green),
    .narrow        (narrow_active),
    .code          (out_pixel[23:12]),
    .write         (encode_write),
    .write_address (encode_write_address),
    .write_data    (encode_write_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_write    (bist_large_write),
    .bist_address  (bist_large_address),
    .bist_data     (bist_large_data),
    .bist_check    (bist_large_check),
    .bist_expect   (bist_large_expect),
    .bist_fail     (bist_fail[6])
  );

  curve_encode #(.MANTISSA_WIDTH(M)) u_encode_b (
    .clk           (encode_clock),
    .test_mode     (test_mode),
    .ram_enable    (ram_enable),
    .linear        (applied_blue),
    .narrow        (narrow_active),
    .code          (out_pixel[35:24]),
    .write         (encode_write),
    .write_address (encode_write_address),
    .write_data    (encode_write_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_write    (bist_large_write),
    .bist_address  (bist_large_address),
    .bist_data     (bist_large_data),
    .bist_check    (bist_large_check),
    .bist_expect   (bist_large_expect),
    .bist_fail     (bist_fail[7])
  );

endmodule
