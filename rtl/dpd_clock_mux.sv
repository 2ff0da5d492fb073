// Clock selector between a functional clock and the scan clock.
module dpd_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  // Fixed cells, so that case analysis on test_mode blocks the unused clock. A mux that synthesis is free
  // to map can take a form with a consensus term, through which both clocks reach the tree.
  INVx2_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_in),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
