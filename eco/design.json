{
 "top": "ldc_top",
 "files": [
  "build/ldc_top_eco/src/rtl/cam_arb.v",
  "build/ldc_top_eco/src/rtl/cam_ctrl.v",
  "build/ldc_top_eco/src/rtl/cam_lane.v",
  "build/ldc_top_eco/src/rtl/cam_mesh.v",
  "build/ldc_top_eco/src/rtl/cam_out.v",
  "build/ldc_top_eco/src/rtl/cam_plan.v",
  "build/ldc_top_eco/src/rtl/cam_step.v",
  "build/ldc_top_eco/src/rtl/cam_tile.v",
  "build/ldc_top_eco/src/rtl/clock_gate.v",
  "build/ldc_top_eco/src/rtl/sram_256x32.v",
  "build/ldc_top_eco/src/rtl/sram_256x48.v",
  "build/ldc_top_eco/src/rtl/ldc_cam.v",
  "build/ldc_top_eco/src/rtl/ldc_cfg_dec.v",
  "build/ldc_top_eco/src/rtl/ldc_cfg_if.v",
  "build/ldc_top_eco/src/rtl/ldc_fetch.v",
  "build/ldc_top_eco/src/rtl/ldc_fill.v",
  "build/ldc_top_eco/src/rtl/ldc_out_slice.v",
  "build/ldc_top_eco/src/rtl/ldc_retbuf.v",
  "build/ldc_top_eco/src/rtl/ldc_rst_sync.v",
  "build/ldc_top_eco/src/rtl/sram_256x64.v",
  "build/ldc_top_eco/src/rtl/sync_2ff.v",
  "build/ldc_top_eco/src/rtl/ldc_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 6.45,
   "target_ns": 6.45
  },
  {
   "port": "cfg_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ldc_top_tb",
  "files": [
   "build/ldc_top_eco/src/tb/ldc_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/ldc_top_eco/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stalls",
   "+test=cfa_tiles",
   "+test=conflict",
   "+test=roll_oversize",
   "+test=edge",
   "+test=mesh_credit",
   "+test=errors",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_both",
   "+test=latency"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "build/ldc_top_eco/src/model/pixel.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "ldc_cam"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/ldc_top/setup.tcl",
  "sdc": [
   "constraints/ldc_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_rate_permille",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
