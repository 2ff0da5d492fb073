// Lane input register and the previous cycle's last symbols.
module dpd_lane_input
  import dpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LANE_DATA_BITS-1:0] sym_data,
  input  logic                      sym_valid,
  input  logic                      sym_sof,
  output logic [LANE_DATA_BITS-1:0] data,
  output logic                      valid,
  output logic                      sof,
  output logic [TAIL_BITS-1:0]      previous_tail    // positions 40..47 of the cycle before
);

  // An invalid cycle enters as 48 zero symbols
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= '0;
      valid <= 1'b0;
      sof <= 1'b0;
      previous_tail <= '0;
    end else begin
      data <= sym_valid ? sym_data : '0;
      valid <= sym_valid;
      sof <= sym_sof;
      previous_tail <= data[LANE_DATA_BITS-1 -: TAIL_BITS];
    end
  end

endmodule
