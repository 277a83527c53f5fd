{
 "top": "fmbconv",
 "files": [
  "rtl/fmb_clock_gate.sv",
  "rtl/fmb_expand_array.sv",
  "rtl/fmb_feat_in.sv",
  "rtl/fmb_line_buffer.sv",
  "rtl/fmb_out.sv",
  "rtl/fmb_project_array.sv",
  "rtl/fmb_project_lane.sv",
  "rtl/fmb_regs.sv",
  "rtl/fmb_regs_port.sv",
  "rtl/fmb_requant.sv",
  "rtl/fmb_reset_sync.sv",
  "rtl/fmb_residual.sv",
  "rtl/fmb_revision.sv",
  "rtl/fmb_sequencer.sv",
  "rtl/fmb_sram_128x64.sv",
  "rtl/fmb_sram_256x128.sv",
  "rtl/fmb_sram_256x64.sv",
  "rtl/fmb_sram_32x46.sv",
  "rtl/fmb_sync.sv",
  "rtl/fmb_tap_weights.sv",
  "rtl/fmb_window.sv",
  "rtl/fmb_wload.sv",
  "rtl/fmbconv.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "rclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rrst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fmbconv_tb",
  "files": [
   "tb/fmbconv_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=3",
   "+test=shapes",
   "+test=feed +seed=5",
   "+test=core_reset",
   "+test=short_reset",
   "+test=port_reset",
   "+test=registers",
   "+test=wload_busy",
   "+test=done_clear",
   "+test=bounds",
   "+test=status"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fmbconv_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeram_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/fmbconv.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixel_cycles",
  "claimed": 512
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "NVDLA architecture and convolution pipeline",
   "NVDLA primer"
  ]
 }
}