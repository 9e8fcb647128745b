# Top level, 170 MHz grade (core_clk 5.88 ns), on the same layout as the
# 155 MHz grade; its design description runs the bench at 5.88 ns
include = ["signoff/ldc_top_170.limits.toml", "signoff/ldc_top.shared.toml"]
design = "design_170.json"

[[mode]]
name = "func"
sdc = ["constraints/ldc_top.func.sdc"]
vars = { CORE_PERIOD = "5.88" }

[[mode]]
name = "shift"
sdc = ["constraints/ldc_top.shift.sdc"]

# The camera partition, hardened once; its power and verdict are those of
# the partition's 170 MHz run
[[macro]]
name = "ldc_cam"
lef = "$cam_views/ldc_cam.lef"
gds = "build/ldc_cam/final/ldc_cam.gds"
lib = { slow = "$cam_views/ldc_cam.slow.lib", typical = "$cam_views/ldc_cam.typ.lib", fast = "$cam_views/ldc_cam.fast.lib" }
report = "build/signoff/ldc_cam_170/report.json"
