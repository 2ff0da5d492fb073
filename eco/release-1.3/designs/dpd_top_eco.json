{
 "top": "dpd_top",
 "files": [
  "rtl/dpd_pkg.sv",
  "rtl/dpd_sram_64x256.sv",
  "rtl/dpd_sram_256x128.sv",
  "rtl/dpd_lane_input.sv",
  "rtl/dpd_map_index.sv",
  "rtl/dpd_map_lookup.sv",
  "rtl/dpd_segment_delay.sv",
  "rtl/dpd_map_store.sv",
  "rtl/dpd_capture.sv",
  "rtl/dpd_lane_regs.sv",
  "rtl/dpd_lane.sv",
  "build/dpd_top_eco/src/rtl/dpd_top_pkg.sv",
  "build/dpd_top_eco/src/rtl/dpd_clock_mux.sv",
  "build/dpd_top_eco/src/rtl/dpd_sync.sv",
  "build/dpd_top_eco/src/rtl/dpd_reset_sync.sv",
  "build/dpd_top_eco/src/rtl/dpd_sram_256x64.sv",
  "build/dpd_top_eco/src/rtl/dpd_sram_256x32.sv",
  "build/dpd_top_eco/src/rtl/dpd_txphy.sv",
  "build/dpd_top_eco/src/rtl/dpd_ingress.sv",
  "build/dpd_top_eco/src/rtl/dpd_ahb_slave.sv",
  "build/dpd_top_eco/src/rtl/dpd_reg_engine.sv",
  "build/dpd_top_eco/src/rtl/dpd_sequencer.sv",
  "build/dpd_top_eco/src/rtl/dpd_correlator.sv",
  "build/dpd_top_eco/src/rtl/dpd_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "phy_refclk",
   "period_ns": 0.9033,
   "target_ns": 0.9033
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
   "build/dpd_top_eco/src/tb/dpd_phy_pkg.sv",
   "build/dpd_top_eco/src/tb/dpd_ref_pkg.sv",
   "build/dpd_top_eco/src/tb/dpd_tb.sv"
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
   "+test=capture_invalid"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/dpd_top_eco/src/tb/dpd_ref_pkg.sv",
 "macros": [
  "dpd_lane",
  "dpd_txphy",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_64x256",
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
