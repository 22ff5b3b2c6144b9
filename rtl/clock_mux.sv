// Static clock select between two clocks, built from kit cells.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // SELECT
  // Instantiated cells keep the clock path on a fixed pin that the
  // constraints can name, and keep synthesis from merging it with other
  // logic on select. select is static in every mode, so no glitch guard.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
