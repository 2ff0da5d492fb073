// Lane partition of the derivative with 256 map sets.
module dpd_lane_m256 (
  input  logic          clk,
  input  logic          rst_n,

  // SYMBOLS
  input  logic [95:0]   sym_data,
  input  logic          sym_valid,
  input  logic          sym_sof,

  // LANE REGISTER BUS
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [12:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // CALIBRATION
  input  logic          cap_start,
  input  logic [7:0]    cap_window,
  input  logic          ctx_req,
  input  logic [7:0]    ctx_addr,
  input  logic [5:0]    ctx_pos,
  output logic          ctx_valid,
  output logic [7:0]    ctx_data,
  output logic [11:0]   cal_sample,
  output logic          cal_valid,

  // PHY
  output logic [767:0]  phy_drv,
  output logic [23:0]   phy_trim,
  input  logic [11:0]   phy_pd,
  input  logic          phy_pd_valid,

  // SCAN
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  dpd_lane #(
    .MAP_SETS (256)
  ) u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .sym_data     (sym_data),
    .sym_valid    (sym_valid),
    .sym_sof      (sym_sof),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cap_start    (cap_start),
    .cap_window   (cap_window),
    .ctx_req      (ctx_req),
    .ctx_addr     (ctx_addr),
    .ctx_pos      (ctx_pos),
    .ctx_valid    (ctx_valid),
    .ctx_data     (ctx_data),
    .cal_sample   (cal_sample),
    .cal_valid    (cal_valid),
    .phy_drv      (phy_drv),
    .phy_trim     (phy_trim),
    .phy_pd       (phy_pd),
    .phy_pd_valid (phy_pd_valid),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
