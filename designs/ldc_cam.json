{
 "top": "ldc_cam",
 "files": [
  "rtl/cam_arb.v",
  "rtl/cam_ctrl.v",
  "rtl/cam_lane.v",
  "rtl/cam_mesh.v",
  "rtl/cam_out.v",
  "rtl/cam_plan.v",
  "rtl/cam_step.v",
  "rtl/cam_tile.v",
  "rtl/clock_gate.v",
  "rtl/sram_256x32.v",
  "rtl/sram_256x48.v",
  "rtl/ldc_cam.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 6.45,
   "target_ns": 6.45
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "ldc_top_tb",
  "files": [
   "rtl/ldc_cfg_dec.v",
   "rtl/ldc_cfg_if.v",
   "rtl/ldc_fetch.v",
   "rtl/ldc_fill.v",
   "rtl/ldc_out_slice.v",
   "rtl/ldc_ready_mux.v",
   "rtl/ldc_retbuf.v",
   "rtl/ldc_rst_sync.v",
   "rtl/sram_256x64.v",
   "rtl/sync_2ff.v",
   "rtl/ldc_top.v",
   "tb/ldc_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_cam0",
  "plusargs": [
   "+test=workload +cases=tests/cases",
   "+test=stalls +cases=tests/cases",
   "+test=cfa_tiles +cases=tests/cases",
   "+test=conflict +cases=tests/cases",
   "+test=roll_oversize +cases=tests/cases",
   "+test=edge +cases=tests/cases",
   "+test=mesh_credit +cases=tests/cases",
   "+test=errors +cases=tests/cases",
   "+test=reset_core +cases=tests/cases",
   "+test=reset_cfg +cases=tests/cases",
   "+test=reset_both +cases=tests/cases",
   "+test=latency +cases=tests/cases"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/pixel.py",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/ldc_cam/setup.tcl",
  "sdc": [
   "constraints/ldc_cam.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
