# Top level, 155 MHz grade (core_clk 6.45 ns)
include = ["signoff/ldc_top.limits.toml", "signoff/ldc_top.shared.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/ldc_top.func.sdc"]
vars = { CORE_PERIOD = "6.45" }

[[mode]]
name = "shift"
sdc = ["constraints/ldc_top.shift.sdc"]

# The camera partition, hardened once; its power and verdict are those of
# the partition's 155 MHz run
[[macro]]
name = "ldc_cam"
lef = "$cam_views/ldc_cam.lef"
gds = "build/ldc_cam/final/ldc_cam.gds"
lib = { slow = "$cam_views/ldc_cam.slow.lib", typical = "$cam_views/ldc_cam.typ.lib", fast = "$cam_views/ldc_cam.fast.lib" }
report = "build/signoff/ldc_cam/report.json"
