// Synchronous reset from an asynchronous active-low reset port.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic released;

  // SYNCHRONIZER
  // Plain flops, because no ASAP7 scan flop has an asynchronous reset.
  // Assertion therefore also waits for two edges of clk.
  synchronizer #(.STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // TEST BYPASS
  assign rst = test_mode ? ~rst_n : ~released;

endmodule
