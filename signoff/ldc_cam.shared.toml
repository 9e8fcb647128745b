# Settings of the partition's sign-off that both speed grades share; each
# grade's configuration includes this file beside its locked limits.

[files]
synth = "build/ldc_cam/synth/ldc_cam.v"
def = "build/ldc_cam/final/ldc_cam.def"
gds = "build/ldc_cam/final/ldc_cam.gds"

# The SRAMs simulate on the project's models, which fail a write that reads
# through (plan, Levels and units)
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# The return buffer of the top, which the top-level bench around the partition holds
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# Partition port budgets, derived from the top floorplan in the plan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# The flow builds with the kit's LEF, whose TopVia rules differ from those
# of the LEF that sign-off reads by default
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Window origins are aligned by rule: x to 8 pixels (4 quads), y to an even quad row
[[allow]]
what = "constant_output"
names = ["treq_x[0]", "treq_x[1]", "treq_y[0]"]
reason = "the plan aligns every window to 8 pixels in x and to an even quad row in y, so these port bits are always 0"

[[allow]]
what = "unread_input"
names = ["cam_id"]
reason = "the camera number is part of the partition's fixed port list for the top's tie-off; no function inside the partition depends on it"

# The locked bench again, on the second case root (model/gen_cases.py). It
# counts for coverage and mutants, though not at a release.
[[extra_bench]]
top = "ldc_top_tb"
files = ["rtl/ldc_cfg_dec.v", "rtl/ldc_cfg_if.v", "rtl/ldc_fetch.v", "rtl/ldc_fill.v", "rtl/ldc_out_slice.v", "rtl/ldc_ready_mux.v", "rtl/ldc_retbuf.v", "rtl/ldc_rst_sync.v", "rtl/sram_256x64.v", "rtl/sync_2ff.v", "rtl/ldc_top.v", "tb/ldc_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=edges +cases=tests/cases/extra", "+test=cfa_tiles +cases=tests/cases/extra"]
