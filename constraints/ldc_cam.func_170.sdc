# ldc_cam, functional mode at the 170 MHz grade: core_clk at 5.88 ns
set ::env(CORE_PERIOD) 5.88
source [file join [file dirname [info script]] ldc_cam.func.sdc]
