// Flop chain that brings a level into the clock domain of clk.
module synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // STAGES
  // The first stage has no reset and no logic in front of it, so the
  // constraints and the scan stitcher can find it by name.
  logic              first_stage;
  logic [STAGES-2:0] later_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
  end

  always_ff @(posedge clk) begin
    later_stage[0] <= first_stage;
    for (int i = 1; i < STAGES - 1; i++) begin
      later_stage[i] <= later_stage[i-1];
    end
  end

  assign q = later_stage[STAGES-2];

endmodule
