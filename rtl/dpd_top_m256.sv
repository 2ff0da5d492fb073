// Predistorter of the derivative with 256 map sets a lane.
module dpd_top_m256 (
  // PHY CLOCK AND RESET
  input  logic        phy_refclk,
  input  logic        dsp_rst_n,
  output logic        enc_clk,

  // INGRESS
  input  logic [95:0] in_l0_data,
  input  logic        in_l0_valid,
  input  logic [95:0] in_l1_data,
  input  logic        in_l1_valid,
  input  logic [95:0] in_l2_data,
  input  logic        in_l2_valid,
  input  logic [95:0] in_l3_data,
  input  logic        in_l3_valid,
  input  logic        in_sof,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [16:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // SCAN
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  dpd_top #(
    .MAP_SETS (256)
  ) u_top (
    .phy_refclk  (phy_refclk),
    .dsp_rst_n   (dsp_rst_n),
    .enc_clk     (enc_clk),
    .in_l0_data  (in_l0_data),
    .in_l0_valid (in_l0_valid),
    .in_l1_data  (in_l1_data),
    .in_l1_valid (in_l1_valid),
    .in_l2_data  (in_l2_data),
    .in_l2_valid (in_l2_valid),
    .in_l3_data  (in_l3_data),
    .in_l3_valid (in_l3_valid),
    .in_sof      (in_sof),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hmastlock   (hmastlock),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
