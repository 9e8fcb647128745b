# ldc_top, flow constraints: the functional mode with scan_en and test_mode left free
set ::ldc_test_inputs_free 1
source [file join [file dirname [info script]] ldc_top.func.sdc]
unset ::ldc_test_inputs_free

# Test inputs
# Sign-off holds both at a constant, so they only need a buffer tree that settles
# within a core_clk period.
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

# Boundary hold
# The partitions are macros here, so the port reference is the mean clock
# arrival of the top's own registers. In the whole chip it is the mean over
# every register, and at the fast corner the two differed by -0.017 to
# +0.057 ns on our routes. The core outputs are repaired for hold against
# 0.15 ns more than sign-off asks, and the core inputs against 0.08 ns more,
# which covers that spread. The inputs get no more, because each ready fans
# out to a whole output slice and its hold delay adds to a setup path with
# 35% of the period inside.
set_input_delay {*}$core_outside -min -0.08 [concat $axi_inputs $pixel_inputs $core_scan_in [get_ports core_rst_n]]
set_output_delay {*}$core_outside -min -0.15 [concat $axi_outputs $pixel_outputs $core_scan_out]
