// Pixel gain Y**EXPONENT * RESCALE through log2 and exp2 tables.
module ootf_gain #(
  parameter int MANTISSA_WIDTH = 14
) (
  input  logic                      clk,              // gain gated clock
  input  logic                      test_mode,
  input  logic                      ram_enable,
  input  logic [MANTISSA_WIDTH+5:0] luminance,        // rank 8
  output logic [MANTISSA_WIDTH+5:0] gain,             // rank 20
  input  logic [15:0]               pending_exponent,
  input  logic [23:0]               pending_rescale,
  input  logic                      pending_ootf_off,
  input  logic                      load_exponent,
  input  logic                      load_rescale,
  input  logic                      load_options,
  input  logic                      log2_write,
  input  logic [5:0]                log2_write_address,
  input  logic [27:0]               log2_write_data,
  input  logic                      exp2_write,
  input  logic [5:0]                exp2_write_address,
  input  logic [27:0]               exp2_write_data,
  input  logic                      bist_active,
  input  logic                      bist_clear,
  input  logic                      bist_write,
  input  logic [5:0]                bist_address,
  input  logic                      bist_data,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  output logic                      log2_bist_fail,
  output logic                      exp2_bist_fail
);

  localparam int M = MANTISSA_WIDTH;
  localparam int STEP = M - 6;                        // log2 interpolation bits
  localparam int LOG_WIDTH = M + 18;                  // log2 sum before dropping STEP bits

  // ACTIVE PARAMETERS
  logic [15:0] exponent_active;
  logic [23:0] rescale_active;
  logic        ootf_off_active;

  always_ff @(posedge clk) begin
    if (load_exponent) begin
      exponent_active <= pending_exponent;
    end
    if (load_rescale) begin
      rescale_active <= pending_rescale;
    end
    if (load_options) begin
      ootf_off_active <= pending_ootf_off;
    end
  end

  // RANKS 9 AND 10: LOG2 TABLE READ
  logic [27:0]       log2_entry;
  logic [STEP-1:0]   step_9;
  logic [STEP-1:0]   step_10;
  logic [5:0]        exponent_9;
  logic signed [6:0] exponent_10;
  logic              zero_9;
  logic              zero_10;

  sram_64x28 u_log2_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable),
    .write        (log2_write),
    .address      (log2_write ? log2_write_address : luminance[M-1:M-6]),
    .write_data   (log2_write_data),
    .read_data    (log2_entry),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (log2_bist_fail)
  );

  always_ff @(posedge clk) begin
    step_9      <= luminance[STEP-1:0];
    exponent_9  <= luminance[M+5:M];
    zero_9      <= (luminance[M+5:M] == '0);
    step_10     <= step_9;
    exponent_10 <= 7'(exponent_9) - 7'sd40;
    zero_10     <= zero_9;
  end

  // RANK 11: LOG2 INTERPOLATION TREE
  logic [LOG_WIDTH-1:0] log2_addend [3];
  logic [LOG_WIDTH-1:0] log2_sum;
  logic [LOG_WIDTH-1:0] log2_carry;
  logic [LOG_WIDTH-1:0] log2_sum_11;
  logic [LOG_WIDTH-1:0] log2_carry_11;
  logic                 zero_11;

  assign log2_addend[0] = LOG_WIDTH'({log2_entry[27:12], 1'b0}) << STEP;
  assign log2_addend[1] = LOG_WIDTH'(exponent_10) << (17 + STEP);
  assign log2_addend[2] = '0;

  float_multiply_tree #(
    .A_WIDTH (12),
    .B_WIDTH (STEP),
    .WIDTH   (LOG_WIDTH),
    .ADDENDS (2)
  ) u_log2_tree (
    .a      (log2_entry[11:0]),
    .b      (step_10),
    .addend (log2_addend),
    .sum    (log2_sum),
    .carry  (log2_carry)
  );

  always_ff @(posedge clk) begin
    log2_sum_11   <= log2_sum;
    log2_carry_11 <= log2_carry;
    zero_11       <= zero_10;
  end

  // RANK 12: LOG2 ADDER
  logic [LOG_WIDTH-1:0] log2_total;
  logic [23:0]          logarithm_12;
  logic                 zero_12;

  assign log2_total = log2_sum_11 + log2_carry_11;

  always_ff @(posedge clk) begin
    logarithm_12 <= log2_total[LOG_WIDTH-1:STEP];
    zero_12      <= zero_11;
  end

  // RANK 13: EXPONENT TREE
  logic [39:0] power_sum;
  logic [39:0] power_carry;
  logic [39:0] power_sum_13;
  logic [39:0] power_carry_13;
  logic [39:0] power_unused [1];
  logic        zero_13;

  assign power_unused[0] = '0;

  float_multiply_tree #(
    .A_WIDTH (24),
    .B_WIDTH (16),
    .SIGNED  (1'b1)
  ) u_power_tree (
    .a      (logarithm_12),
    .b      (exponent_active),
    .addend (power_unused),
    .sum    (power_sum),
    .carry  (power_carry)
  );

  always_ff @(posedge clk) begin
    power_sum_13   <= power_sum;
    power_carry_13 <= power_carry;
    zero_13        <= zero_12;
  end

  // RANK 14: EXPONENT ADDER
  logic [39:0] power_total;
  logic [23:0] power_14;
  logic        zero_14;

  assign power_total = power_sum_13 + power_carry_13;

  always_ff @(posedge clk) begin
    power_14 <= power_total[38:15];
    zero_14  <= zero_13;
  end

  // RANKS 15 AND 16: EXP2 TABLE READ
  logic [27:0] exp2_entry;
  logic [9:0]  step_15;
  logic [9:0]  step_16;
  logic [7:0]  integer_15;
  logic [7:0]  integer_16;
  logic        zero_15;
  logic        zero_16;

  sram_64x28 u_exp2_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable),
    .write        (exp2_write),
    .address      (exp2_write ? exp2_write_address : power_14[15:10]),
    .write_data   (exp2_write_data),
    .read_data    (exp2_entry),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (exp2_bist_fail)
  );

  always_ff @(posedge clk) begin
    step_15    <= power_14[9:0];
    integer_15 <= power_14[23:16];
    zero_15    <= zero_14;
    step_16    <= step_15;
    integer_16 <= integer_15;
    zero_16    <= zero_15;
  end

  // RANK 17: EXP2 INTERPOLATION TREE
  logic [27:0] exp2_addend [2];
  logic [27:0] exp2_sum;
  logic [27:0] exp2_carry;
  logic [27:0] exp2_sum_17;
  logic [27:0] exp2_carry_17;
  logic [7:0]  integer_17;
  logic        zero_17;

  assign exp2_addend[0] = 28'({exp2_entry[27:12], 1'b0}) << 10;
  assign exp2_addend[1] = '0;

  float_multiply_tree #(
    .A_WIDTH (12),
    .B_WIDTH (10),
    .WIDTH   (28),
    .ADDENDS (1)
  ) u_exp2_tree (
    .a      (exp2_entry[11:0]),
    .b      (step_16),
    .addend (exp2_addend),
    .sum    (exp2_sum),
    .carry  (exp2_carry)
  );

  always_ff @(posedge clk) begin
    exp2_sum_17   <= exp2_sum;
    exp2_carry_17 <= exp2_carry;
    integer_17    <= integer_16;
    zero_17       <= zero_16;
  end

  // RANK 18: EXP2 ADDER
  logic [27:0] exp2_total;
  logic [16:0] mantissa_18;
  logic [7:0]  integer_18;
  logic        zero_18;

  assign exp2_total = exp2_sum_17 + exp2_carry_17;

  always_ff @(posedge clk) begin
    mantissa_18 <= exp2_total[27] ? '1 : exp2_total[26:10];
    integer_18  <= integer_17;
    zero_18     <= zero_17;
  end

  // RANK 19: RESCALE TREE
  // With the OOTF off the exp2 result is replaced by one, so the gain is the
  // rescale factor alone and a black pixel keeps it.
  logic [17:0]       scaled_mantissa;
  logic [18:0]       rescale_mantissa;
  logic [36:0]       rescale_sum;
  logic [36:0]       rescale_carry;
  logic [36:0]       rescale_unused [1];
  logic [36:0]       rescale_sum_19;
  logic [36:0]       rescale_carry_19;
  logic signed [9:0] exponent_19;
  logic              zero_19;

  assign scaled_mantissa   = ootf_off_active ? 18'h20000 : {1'b1, mantissa_18};
  assign rescale_mantissa  = {1'b1, rescale_active[17:0]};
  assign rescale_unused[0] = '0;

  float_multiply_tree #(
    .A_WIDTH (19),
    .B_WIDTH (18)
  ) u_rescale_tree (
    .a      (rescale_mantissa),
    .b      (scaled_mantissa),
    .addend (rescale_unused),
    .sum    (rescale_sum),
    .carry  (rescale_carry)
  );

  always_ff @(posedge clk) begin
    rescale_sum_19   <= rescale_sum;
    rescale_carry_19 <= rescale_carry;
    exponent_19      <= (ootf_off_active ? 10'sd0 : 10'($signed(integer_18))) + 10'(rescale_active[23:18]);
    zero_19          <= (rescale_active[23:18] == '0) | (zero_18 & ~ootf_off_active);
  end

  // RANK 20: RESCALE ADDER AND LIMIT
  logic [36:0]       rescale_total;
  logic              rescale_carry_out;
  logic [M-1:0]      gain_fraction;
  logic signed [9:0] gain_exponent;

  assign rescale_total     = rescale_sum_19 + rescale_carry_19;
  assign rescale_carry_out = rescale_total[36];
  assign gain_fraction     = rescale_carry_out ? rescale_total[35 -: M] : rescale_total[34 -: M];
  assign gain_exponent     = exponent_19 + 10'(rescale_carry_out);

  always_ff @(posedge clk) begin
    if (zero_19 || gain_exponent < 1) begin
      gain <= '0;
    end else if (gain_exponent > 63) begin
      gain <= '1;
    end else begin
      gain <= {gain_exponent[5:0], gain_fraction};
    end
  end

endmodule
