{
 "top": "mpr",
 "files": [
  "rtl/mpr_icg.sv",
  "rtl/mpr_sync.sv",
  "rtl/mpr_reset_leaf.sv",
  "rtl/mpr_reset_tree.sv",
  "rtl/mpr_ram_256x64.sv",
  "rtl/mpr_ram_256x128.sv",
  "rtl/mpr_ram_128x64.sv",
  "rtl/mpr_quarter_wave.sv",
  "rtl/mpr_lane.sv",
  "rtl/mpr_codegen.sv",
  "rtl/mpr_stream.sv",
  "rtl/mpr_seq.sv",
  "rtl/mpr_render.sv",
  "rtl/mpr_cdc.sv",
  "rtl/mpr_apb.sv",
  "rtl/mpr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "mpr_tb",
  "files": [
   "tb/mpr_tb_pkg.sv",
   "tb/mpr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/workload_records.hex",
   "tests/cases/workload_plan.hex",
   "tests/cases/workload_expect.hex"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=epoch_timing",
   "+test=malformed_records",
   "+test=apb_config",
   "+test=extremes",
   "+test=code_wrap",
   "+test=restart_rays",
   "+test=early_load",
   "+test=continuity",
   "+test=refused_epoch"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/mpr_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/mpr.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "Advanced GNSS receiver design, chapter Receiver theory",
   "Real-time GPS L1 software receiver",
   "IS-GPS-200, Navstar GPS Space Segment/Navigation User Segment Interfaces"
  ]
 }
}
