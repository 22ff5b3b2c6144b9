// Delay line that holds the decoded R, G and B until the gain is ready.
module rgb_delay #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 16
) (
  input  logic             clk,                       // apply gated clock
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // A packed array, so that no memory is inferred and every flop keeps
  // its name through synthesis.
  logic [DEPTH-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int index = 1; index < DEPTH; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign data_out = stage[DEPTH-1];

endmodule
