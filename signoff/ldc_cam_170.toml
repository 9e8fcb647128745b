# Camera partition, 170 MHz grade (core_clk 5.88 ns), on the same layout as
# the 155 MHz grade; its design description runs the bench at 5.88 ns
include = ["signoff/ldc_cam_170.limits.toml", "signoff/ldc_cam.shared.toml"]
design = "designs/ldc_cam_170.json"

[[mode]]
name = "func"
sdc = ["constraints/ldc_cam.func.sdc"]
vars = { CORE_PERIOD = "5.88" }

[[mode]]
name = "shift"
sdc = ["constraints/ldc_cam.shift.sdc"]
