{
 "top": "dpd_top_m256",
 "files": [
  "rtl/dpd_pkg.sv",
  "rtl/dpd_sram_64x256.sv",
  "rtl/dpd_sram_256x256.sv",
  "rtl/dpd_sram_256x128.sv",
  "rtl/dpd_lane_input.sv",
  "rtl/dpd_map_index.sv",
  "rtl/dpd_map_lookup.sv",
  "rtl/dpd_segment_delay.sv",
  "rtl/dpd_map_store.sv",
  "rtl/dpd_capture.sv",
  "rtl/dpd_lane_regs.sv",
  "rtl/dpd_lane.sv",
  "rtl/dpd_lane_m256.sv",
  "rtl/dpd_top_pkg.sv",
  "rtl/dpd_clock_mux.sv",
  "rtl/dpd_sync.sv",
  "rtl/dpd_reset_sync.sv",
  "rtl/dpd_sram_256x64.sv",
  "rtl/dpd_sram_256x32.sv",
  "rtl/dpd_txphy.sv",
  "rtl/dpd_ingress.sv",
  "rtl/dpd_ahb_slave.sv",
  "rtl/dpd_reg_engine.sv",
  "rtl/dpd_sequencer.sv",
  "rtl/dpd_correlator.sv",
  "rtl/dpd_top.sv",
  "rtl/dpd_top_m256.sv"
 ],
 "inc": [],
 "defines": [
  "DPD_M256"
 ],
 "clocks": [
  {
   "port": "phy_refclk",
   "period_ns": 0.8533,
   "target_ns": 0.8533
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "dsp_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dpd_tb",
  "files": [
   "tb/dpd_phy_pkg.sv",
   "tb/dpd_ref_pkg.sv",
   "tb/dpd_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=swap",
   "+test=delays",
   "+test=calibration",
   "+test=conflicts",
   "+test=saturation",
   "+test=ahb_errors",
   "+test=dsp_reset",
   "+test=dsp_pulse",
   "+test=hclk_reset",
   "+test=capture_invalid",
   "+test=map_sets"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/dpd_ref_pkg.sv",
 "macros": [
  "dpd_lane_m256",
  "dpd_txphy",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_256x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/dpd_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_symbols_per_cycle",
  "claimed": 48
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
