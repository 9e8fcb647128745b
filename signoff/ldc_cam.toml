# Camera partition, 155 MHz grade (core_clk 6.45 ns)
include = ["signoff/ldc_cam.limits.toml", "signoff/ldc_cam.shared.toml"]
design = "designs/ldc_cam.json"

[[mode]]
name = "func"
sdc = ["constraints/ldc_cam.func.sdc"]
vars = { CORE_PERIOD = "6.45" }

[[mode]]
name = "shift"
sdc = ["constraints/ldc_cam.shift.sdc"]
