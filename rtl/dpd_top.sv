// Four-lane transmit predistorter with its PHY, register access and calibration.
module dpd_top #(
  parameter int MAP_SETS = 64,                      // 64 in the base, 256 in dpd_top_m256
  localparam int ADDR_BITS = (MAP_SETS > 64) ? 17 : 16,   // the derivative's map sets lie from 0x10000
  localparam int SET_BITS = $clog2(MAP_SETS),
  localparam int CFG_ADDR_BITS = 2 + ((SET_BITS + 3 > 10) ? SET_BITS + 3 : 10)
) (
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
  input  logic [ADDR_BITS-1:0] haddr,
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

  // CLOCKS AND RESETS
  logic              phy_dsp_clk;
  logic              dsp_clk;
  logic              bus_clk;
  logic              dsp_rst_sync_n;
  logic [3:0]        lane_rst_n;
  logic              top_rst_n;
  logic              bus_rst_n;
  logic              bus_rst_dsp_n;

  // LANE DATAPATH
  logic [3:0][95:0]  sym_data;
  logic [3:0]        sym_valid;
  logic [3:0]        sym_sof;
  logic [3:0][767:0] phy_drv;
  logic [3:0][23:0]  phy_trim;
  logic [3:0][11:0]  phy_pd;
  logic [3:0]        phy_pd_valid;
  logic [3:0][3:0]   lane_scan_out;

  // LANE REGISTER BUSES
  logic [3:0]        cfg_req;
  logic [3:0]        cfg_write;
  logic [3:0][CFG_ADDR_BITS-1:0] cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][31:0]  cfg_rdata;

  // CAPTURE AND CONTEXT
  logic [3:0]        cap_start;
  logic [3:0][7:0]   cap_window;
  logic [3:0]        ctx_req;
  logic [3:0][7:0]   ctx_addr;
  logic [3:0][5:0]   ctx_pos;
  logic [3:0]        ctx_valid;
  logic [3:0][7:0]   ctx_data;
  logic [3:0][11:0]  cal_sample;
  logic [3:0]        cal_valid;

  // HANDSHAKE
  logic              bus_req;
  logic [ADDR_BITS-1:2] held_addr;
  logic              held_write;
  logic [31:0]       held_wdata;
  logic              held_valid;
  logic              bus_ack;
  logic              engine_idle;
  logic [31:0]       rsp_data;
  logic              rsp_error;

  // CALIBRATION
  logic [15:0]       cal_windows;
  logic [9:0]        cal_delay;
  logic [5:0]        cal_pos;
  logic              capture_hold_enable;
  logic              start_run;
  logic              stop_run;
  logic [2:0]        hold_clear;
  logic [3:0]        sat_clear;
  logic              capture_read_busy;
  logic              run_active;
  logic              run_waiting;
  logic              capture_active;
  logic              capture_cycle;
  logic              correlating;
  logic [7:0]        windows_done;
  logic [2:0]        hold_flags;
  logic [3:0]        sat_flags;
  logic              window_start;
  logic              window_half;
  logic [9:0]        window_number;
  logic              window_filled;
  logic              correlation_done;
  logic              accum_req;
  logic              accum_write;
  logic [1:0]        accum_lane;
  logic [7:0]        accum_entry;
  logic [63:0]       accum_wdata;
  logic              accum_done;
  logic [63:0]       accum_rdata;
  logic              buffer_req;
  logic [7:0]        buffer_addr;
  logic              buffer_done;
  logic [31:0]       buffer_rdata;

  // PHY
  dpd_txphy u_phy (
    .ref_clk     (phy_refclk),
    .dsp_clk     (phy_dsp_clk),
    .drv_l0      (phy_drv[0]),
    .drv_l1      (phy_drv[1]),
    .drv_l2      (phy_drv[2]),
    .drv_l3      (phy_drv[3]),
    .trim_l0     (phy_trim[0]),
    .trim_l1     (phy_trim[1]),
    .trim_l2     (phy_trim[2]),
    .trim_l3     (phy_trim[3]),
    .pd_l0       (phy_pd[0]),
    .pd_l1       (phy_pd[1]),
    .pd_l2       (phy_pd[2]),
    .pd_l3       (phy_pd[3]),
    .pd_valid_l0 (phy_pd_valid[0]),
    .pd_valid_l1 (phy_pd_valid[1]),
    .pd_valid_l2 (phy_pd_valid[2]),
    .pd_valid_l3 (phy_pd_valid[3])
  );

  // CLOCK MUXES
  dpd_clock_mux u_dsp_clk_mux (
    .clk_in    (phy_dsp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dsp_clk)
  );

  dpd_clock_mux u_hclk_mux (
    .clk_in    (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clk)
  );

  // The encoder is clocked from the dsp_clk tree after the mux
  assign enc_clk = dsp_clk;

  // RESET SYNCHRONIZERS
  dpd_reset_sync u_dsp_rst_sync (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_sync_n)
  );

  dpd_reset_sync u_hrst_sync (
    .clk       (bus_clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_n)
  );

  // The AHB reset, seen in dsp_clk, aborts the engine's service
  dpd_reset_sync u_hrst_dsp_sync (
    .clk       (dsp_clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_dsp_n)
  );

  // RESET DISTRIBUTION
  // One register per lane and one for the top, all loaded in the same cycle, so every
  // lane and the top leave reset on the same edge.
  always_ff @(posedge dsp_clk) begin
    lane_rst_n <= {4{dsp_rst_sync_n}};
    top_rst_n <= dsp_rst_sync_n;
  end

  // INGRESS REGISTERS
  dpd_ingress u_ingress0 (
    .clk       (dsp_clk),
    .rst_n     (top_rst_n),
    .in_data   (in_l0_data),
    .in_valid  (in_l0_valid),
    .in_sof    (in_sof),
    .sym_data  (sym_data[0]),
    .sym_valid (sym_valid[0]),
    .sym_sof   (sym_sof[0])
  );

  dpd_ingress u_ingress1 (
    .clk       (dsp_clk),
    .rst_n     (top_rst_n),
    .in_data   (in_l1_data),
    .in_valid  (in_l1_valid),
    .in_sof    (in_sof),
    .sym_data  (sym_data[1]),
    .sym_valid (sym_valid[1]),
    .sym_sof   (sym_sof[1])
  );

  dpd_ingress u_ingress2 (
    .clk       (dsp_clk),
    .rst_n     (top_rst_n),
    .in_data   (in_l2_data),
    .in_valid  (in_l2_valid),
    .in_sof    (in_sof),
    .sym_data  (sym_data[2]),
    .sym_valid (sym_valid[2]),
    .sym_sof   (sym_sof[2])
  );

  dpd_ingress u_ingress3 (
    .clk       (dsp_clk),
    .rst_n     (top_rst_n),
    .in_data   (in_l3_data),
    .in_valid  (in_l3_valid),
    .in_sof    (in_sof),
    .sym_data  (sym_data[3]),
    .sym_valid (sym_valid[3]),
    .sym_sof   (sym_sof[3])
  );

  // LANES
`ifdef DPD_M256
  dpd_lane_m256 u_lane0 (
`else
  dpd_lane u_lane0 (
`endif
    .clk          (dsp_clk),
    .rst_n        (lane_rst_n[0]),
    .sym_data     (sym_data[0]),
    .sym_valid    (sym_valid[0]),
    .sym_sof      (sym_sof[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .cap_start    (cap_start[0]),
    .cap_window   (cap_window[0]),
    .ctx_req      (ctx_req[0]),
    .ctx_addr     (ctx_addr[0]),
    .ctx_pos      (ctx_pos[0]),
    .ctx_valid    (ctx_valid[0]),
    .ctx_data     (ctx_data[0]),
    .cal_sample   (cal_sample[0]),
    .cal_valid    (cal_valid[0]),
    .phy_drv      (phy_drv[0]),
    .phy_trim     (phy_trim[0]),
    .phy_pd       (phy_pd[0]),
    .phy_pd_valid (phy_pd_valid[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (lane_scan_out[0])
  );

`ifdef DPD_M256
  dpd_lane_m256 u_lane1 (
`else
  dpd_lane u_lane1 (
`endif
    .clk          (dsp_clk),
    .rst_n        (lane_rst_n[1]),
    .sym_data     (sym_data[1]),
    .sym_valid    (sym_valid[1]),
    .sym_sof      (sym_sof[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .cap_start    (cap_start[1]),
    .cap_window   (cap_window[1]),
    .ctx_req      (ctx_req[1]),
    .ctx_addr     (ctx_addr[1]),
    .ctx_pos      (ctx_pos[1]),
    .ctx_valid    (ctx_valid[1]),
    .ctx_data     (ctx_data[1]),
    .cal_sample   (cal_sample[1]),
    .cal_valid    (cal_valid[1]),
    .phy_drv      (phy_drv[1]),
    .phy_trim     (phy_trim[1]),
    .phy_pd       (phy_pd[1]),
    .phy_pd_valid (phy_pd_valid[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (lane_scan_out[1])
  );

`ifdef DPD_M256
  dpd_lane_m256 u_lane2 (
`else
  dpd_lane u_lane2 (
`endif
    .clk          (dsp_clk),
    .rst_n        (lane_rst_n[2]),
    .sym_data     (sym_data[2]),
    .sym_valid    (sym_valid[2]),
    .sym_sof      (sym_sof[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .cap_start    (cap_start[2]),
    .cap_window   (cap_window[2]),
    .ctx_req      (ctx_req[2]),
    .ctx_addr     (ctx_addr[2]),
    .ctx_pos      (ctx_pos[2]),
    .ctx_valid    (ctx_valid[2]),
    .ctx_data     (ctx_data[2]),
    .cal_sample   (cal_sample[2]),
    .cal_valid    (cal_valid[2]),
    .phy_drv      (phy_drv[2]),
    .phy_trim     (phy_trim[2]),
    .phy_pd       (phy_pd[2]),
    .phy_pd_valid (phy_pd_valid[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (lane_scan_out[2])
  );

`ifdef DPD_M256
  dpd_lane_m256 u_lane3 (
`else
  dpd_lane u_lane3 (
`endif
    .clk          (dsp_clk),
    .rst_n        (lane_rst_n[3]),
    .sym_data     (sym_data[3]),
    .sym_valid    (sym_valid[3]),
    .sym_sof      (sym_sof[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .cap_start    (cap_start[3]),
    .cap_window   (cap_window[3]),
    .ctx_req      (ctx_req[3]),
    .ctx_addr     (ctx_addr[3]),
    .ctx_pos      (ctx_pos[3]),
    .ctx_valid    (ctx_valid[3]),
    .ctx_data     (ctx_data[3]),
    .cal_sample   (cal_sample[3]),
    .cal_valid    (cal_valid[3]),
    .phy_drv      (phy_drv[3]),
    .phy_trim     (phy_trim[3]),
    .phy_pd       (phy_pd[3]),
    .phy_pd_valid (phy_pd_valid[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (lane_scan_out[3])
  );

  // The top's own chains 16 to 19 are stitched after synthesis
  assign scan_out = {4'd0, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

  // AHB-LITE SLAVE
  dpd_ahb_slave #(
    .MAP_SETS (MAP_SETS)
  ) u_ahb_slave (
    .clk             (bus_clk),
    .rst_n           (bus_rst_n),
    .bus_reset_n     (hresetn),
    .test_mode       (test_mode),
    .dsp_logic_rst_n (top_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .req             (bus_req),
    .held_addr       (held_addr),
    .held_write      (held_write),
    .held_wdata      (held_wdata),
    .held_valid      (held_valid),
    .ack             (bus_ack),
    .engine_idle     (engine_idle),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error)
  );

  // REGISTER ENGINE
  dpd_reg_engine #(
    .MAP_SETS (MAP_SETS)
  ) u_reg_engine (
    .clk                 (dsp_clk),
    .rst_n               (top_rst_n),
    .bus_rst_n           (bus_rst_dsp_n),
    .req                 (bus_req),
    .held_addr           (held_addr),
    .held_write          (held_write),
    .held_wdata          (held_wdata),
    .held_valid          (held_valid),
    .ack                 (bus_ack),
    .engine_idle         (engine_idle),
    .rsp_data            (rsp_data),
    .rsp_error           (rsp_error),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cal_windows         (cal_windows),
    .cal_delay           (cal_delay),
    .cal_pos             (cal_pos),
    .capture_hold_enable (capture_hold_enable),
    .start_run           (start_run),
    .stop_run            (stop_run),
    .hold_clear          (hold_clear),
    .sat_clear           (sat_clear),
    .capture_read_busy   (capture_read_busy),
    .run_active          (run_active),
    .run_waiting         (run_waiting),
    .capture_active      (capture_active),
    .correlating         (correlating),
    .windows_done        (windows_done),
    .hold_flags          (hold_flags),
    .sat_flags           (sat_flags),
    .capture_cycle       (capture_cycle),
    .ingress_valid       (sym_valid),
    .accum_req           (accum_req),
    .accum_write         (accum_write),
    .accum_lane          (accum_lane),
    .accum_entry         (accum_entry),
    .accum_wdata         (accum_wdata),
    .accum_done          (accum_done),
    .accum_rdata         (accum_rdata),
    .buffer_req          (buffer_req),
    .buffer_addr         (buffer_addr),
    .buffer_done         (buffer_done),
    .buffer_rdata        (buffer_rdata)
  );

  // SEQUENCER
  dpd_sequencer u_sequencer (
    .clk                 (dsp_clk),
    .rst_n               (top_rst_n),
    .start_run           (start_run),
    .stop_run            (stop_run),
    .cal_windows         (cal_windows),
    .capture_hold_enable (capture_hold_enable),
    .hold_clear          (hold_clear),
    .capture_read_busy   (capture_read_busy),
    .cap_start           (cap_start),
    .cap_window          (cap_window),
    .window_start        (window_start),
    .window_half         (window_half),
    .window_number       (window_number),
    .window_filled       (window_filled),
    .correlation_done    (correlation_done),
    .run_active          (run_active),
    .run_waiting         (run_waiting),
    .capture_active      (capture_active),
    .capture_cycle       (capture_cycle),
    .correlating         (correlating),
    .windows_done        (windows_done),
    .hold_flags          (hold_flags)
  );

  // CORRELATOR
  dpd_correlator u_correlator (
    .clk              (dsp_clk),
    .rst_n            (top_rst_n),
    .window_start     (window_start),
    .window_half      (window_half),
    .window_number    (window_number),
    .cal_delay        (cal_delay),
    .cal_pos          (cal_pos),
    .window_filled    (window_filled),
    .correlation_done (correlation_done),
    .cal_sample       (cal_sample),
    .cal_valid        (cal_valid),
    .ctx_req          (ctx_req),
    .ctx_addr         (ctx_addr),
    .ctx_pos          (ctx_pos),
    .ctx_valid        (ctx_valid),
    .ctx_data         (ctx_data),
    .sat_clear        (sat_clear),
    .sat_flags        (sat_flags),
    .accum_req        (accum_req),
    .accum_write      (accum_write),
    .accum_lane       (accum_lane),
    .accum_entry      (accum_entry),
    .accum_wdata      (accum_wdata),
    .accum_done       (accum_done),
    .accum_rdata      (accum_rdata),
    .buffer_req       (buffer_req),
    .buffer_addr      (buffer_addr),
    .buffer_done      (buffer_done),
    .buffer_rdata     (buffer_rdata)
  );

  // CELL CHECK
  // The lane cells are chosen by DPD_M256, so the define must agree with MAP_SETS.
`ifdef DPD_M256
  localparam int LANE_MAP_SETS = 256;
`else
  localparam int LANE_MAP_SETS = 64;
`endif

  if (MAP_SETS != LANE_MAP_SETS) begin : g_cell_check
    $error("dpd_top: MAP_SETS is %0d but the lane cells hold %0d sets (DPD_M256)", MAP_SETS, LANE_MAP_SETS);
  end

endmodule
