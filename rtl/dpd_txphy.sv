// Port list of the transmit PHY hard macro.
module dpd_txphy (
  input  logic         ref_clk,
  output logic         dsp_clk,
  input  logic [767:0] drv_l0,
  input  logic [767:0] drv_l1,
  input  logic [767:0] drv_l2,
  input  logic [767:0] drv_l3,
  input  logic [23:0]  trim_l0,
  input  logic [23:0]  trim_l1,
  input  logic [23:0]  trim_l2,
  input  logic [23:0]  trim_l3,
  output logic [11:0]  pd_l0,
  output logic [11:0]  pd_l1,
  output logic [11:0]  pd_l2,
  output logic [11:0]  pd_l3,
  output logic         pd_valid_l0,
  output logic         pd_valid_l1,
  output logic         pd_valid_l2,
  output logic         pd_valid_l3
);
endmodule
