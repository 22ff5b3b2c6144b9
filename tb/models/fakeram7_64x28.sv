// Behavioural model of the 64x28 SRAM macro with an optional stuck bit.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];
  logic [27:0] stuck_mask;

  function automatic bit contains(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // STUCK BIT
  initial begin
    string pattern;
    int    position;
    stuck_mask = '0;
    if ($value$plusargs("stuck_macro=%s", pattern) && $value$plusargs("stuck_bit=%d", position)) begin
      if (contains($sformatf("%m"), pattern) && position >= 0 && position < 28) begin
        stuck_mask[position] = 1'b1;
      end
    end
  end

  // ACCESS
  // An unknown write enable, or a write to an unknown address, corrupts the
  // whole array, because the macro gives no guarantee for either.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((we_in === 1'bx) || (we_in && (^addr_in === 1'bx))) begin
        for (int i = 0; i < 64; i++) begin
          memory[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in] | stuck_mask;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
