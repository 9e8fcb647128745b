# ldc_top, flow constraints: the functional mode with scan_en and test_mode left free
set ::ldc_test_inputs_free 1
source [file join [file dirname [info script]] ldc_top.func.sdc]
unset ::ldc_test_inputs_free

# Test inputs
# Sign-off holds both at a constant, so they only need a buffer tree that settles
# within a core_clk period.
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

# Output hold
# The top's tree meets the partitions' insertion delay at the slow corner, but
# at the fast corner the partitions' registers clock up to 0.25 ns after the
# top's own. Flat timing takes the port reference among all the registers, so
# the core outputs are repaired for hold against 0.15 ns more than sign-off asks.
set_output_delay {*}$core_outside -min -0.15 [concat $axi_outputs $pixel_outputs $core_scan_out]
