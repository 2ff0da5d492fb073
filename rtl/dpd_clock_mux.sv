// Clock selector between a functional clock and the scan clock.
module dpd_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? scan_clk : clk_in;

endmodule
