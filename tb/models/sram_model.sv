// Behavioural model of a single-port SRAM macro with an optional stuck bit.
module sram_model #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH = 34
) (
  output logic [DATA_WIDTH-1:0]    rd_out,
  input  logic [ADDRESS_WIDTH-1:0] addr_in,
  input  logic                     we_in,
  input  logic [DATA_WIDTH-1:0]    wd_in,
  input  logic                     clk,
  input  logic                     ce_in
);

  localparam int WORDS = 1 << ADDRESS_WIDTH;

  logic [DATA_WIDTH-1:0] memory [WORDS];
  logic [DATA_WIDTH-1:0] stuck_mask;
  string                 stuck_pattern;
  int                    stuck_position;

  function automatic bit contains(string text, string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  // STUCK BIT
  // The plusarg names the macro instance, so the pattern is matched against
  // the path of the parent module and not against this model's own.
  initial begin
    stuck_mask = '0;
    if ($value$plusargs("stuck_macro=%s", stuck_pattern) && $value$plusargs("stuck_bit=%d", stuck_position)) begin
      if (contains(parent($sformatf("%m")), stuck_pattern) && stuck_position >= 0 && stuck_position < DATA_WIDTH) begin
        stuck_mask[stuck_position] = 1'b1;
      end
    end
  end

  // ACCESS
  // An unknown write enable, or a write to an unknown address, corrupts the
  // whole array, because the macro gives no guarantee for either.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((we_in === 1'bx) || (we_in && (^addr_in === 1'bx))) begin
        for (int i = 0; i < WORDS; i++) begin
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
