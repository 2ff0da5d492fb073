{
 "top": "dpd_lane",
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
  "rtl/dpd_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8533,
   "target_ns": 0.8533
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "dpd_tb",
  "files": [
   "rtl/dpd_top_pkg.sv",
   "rtl/dpd_clock_mux.sv",
   "rtl/dpd_sync.sv",
   "rtl/dpd_reset_sync.sv",
   "rtl/dpd_sram_256x64.sv",
   "rtl/dpd_sram_256x32.sv",
   "rtl/dpd_ingress.sv",
   "rtl/dpd_ahb_slave.sv",
   "rtl/dpd_reg_engine.sv",
   "rtl/dpd_sequencer.sv",
   "rtl/dpd_correlator.sv",
   "rtl/dpd_top.sv",
   "tb/dpd_phy_pkg.sv",
   "tb/dpd_ref_pkg.sv",
   "tb/dpd_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_lane0",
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
 "spec": "doc/plan.rst",
 "model": "tb/dpd_ref_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/dpd_lane.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}