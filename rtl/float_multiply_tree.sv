// Partial-product tree that leaves a product plus addends in carry-save form.
module float_multiply_tree #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH   = A_WIDTH + B_WIDTH,   // result width, modulo 2**WIDTH
  parameter bit SIGNED  = 1'b0,                // both operands two's complement
  parameter int ADDENDS = 0
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]   addend [ADDENDS+1],   // entries 0..ADDENDS-1 are used
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int ROWS = B_WIDTH + (SIGNED ? 1 : 0) + ADDENDS;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] a_extended;
  logic [WIDTH-1:0] rows [ROWS];

  assign a_extended = SIGNED ? WIDTH'($signed(a)) : WIDTH'(a);

  // PARTIAL PRODUCTS
  // The sign row of a signed multiplier is subtracted as its inverse plus one.
  for (genvar bit_index = 0; bit_index < B_WIDTH; bit_index++) begin : g_partial
    if (SIGNED && bit_index == B_WIDTH - 1) begin : g_sign
      assign rows[bit_index] = b[bit_index] ? ~(a_extended << bit_index) : '0;
    end else begin : g_plain
      assign rows[bit_index] = b[bit_index] ? (a_extended << bit_index) : '0;
    end
  end

  if (SIGNED) begin : g_correction
    assign rows[B_WIDTH] = WIDTH'(b[B_WIDTH-1]);
  end

  for (genvar index = 0; index < ADDENDS; index++) begin : g_addend
    assign rows[B_WIDTH + (SIGNED ? 1 : 0) + index] = addend[index];
  end

  // CARRY-SAVE LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] current [ROWS];
    logic [WIDTH-1:0] next [ROWS];

    if (level == 0) begin : g_first
      assign current = rows;
    end else begin : g_later
      assign current = g_level[level-1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = current[3*group];
      assign y = current[3*group+1];
      assign z = current[3*group+2];
      assign next[2*group]   = x ^ y ^ z;
      assign next[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign next[row - GROUPS] = current[row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_unused
      assign next[row] = '0;
    end
  end

  // RESULT
  if (LEVELS == 0 && ROWS > 1) begin : g_short
    assign sum   = rows[0];
    assign carry = rows[1];
  end else if (LEVELS == 0) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end else begin : g_reduced
    assign sum   = g_level[LEVELS-1].next[0];
    assign carry = g_level[LEVELS-1].next[1];
  end

endmodule
