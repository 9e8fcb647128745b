# ldc_cam, flow constraints: the functional mode with scan_en and test_mode left free
set ::ldc_test_inputs_free 1
# The flow closes the layout at the 170 MHz grade's 5.88 ns, which serves both grades
if {![info exists ::env(CORE_PERIOD)]} {
    set ::env(CORE_PERIOD) 5.88
}
source [file join [file dirname [info script]] ldc_cam.func.sdc]
unset ::ldc_test_inputs_free

# Test inputs
# Sign-off holds both at a constant in the functional mode. They change only
# under the tester's 40 ns shift clock, which leaves them 16 ns inside at
# either level (shift mode constraints), so the flow times them against that
# rather than against a core_clk period. A negative input delay would set
# their early arrival too, so the bound is a maximum delay.
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set_max_delay 16.0 -from [get_ports {scan_en test_mode}]

# Input hold
# Sign-off takes the port reference at the fast corner from a register that
# the flow's timing does not pick, and read pix_ready's hold 0.055 ns below
# the flow's. The inputs are repaired against 0.05 ns more.
set_input_delay {*}$core_outside -min -0.05 $port_inputs
