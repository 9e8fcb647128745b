include = "signoff/ldc_top.limits.toml"
design = "design.json"

# The partition's views; -D cam_views=DIR points at another build
[vars]
cam_views = "build/ldc_cam/views"

[files]
synth = "build/ldc_top/synth/ldc_top.v"
def = "build/ldc_top/final/ldc_top.def"
gds = "build/ldc_top/final/ldc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldc_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The camera partition, hardened once
[[macro]]
name = "ldc_cam"
lef = "$cam_views/ldc_cam.lef"
gds = "build/ldc_cam/final/ldc_cam.gds"
lib = { slow = "$cam_views/ldc_cam.slow.lib", typical = "$cam_views/ldc_cam.typ.lib", fast = "$cam_views/ldc_cam.fast.lib" }

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan ports carry no data in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

# The layout is built with the kit's own LEF
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
