# ldc_top, flow constraints: the functional mode with scan_en and test_mode left free
set ::ldc_test_inputs_free 1
# The flow closes the layout at the 170 MHz grade's 5.88 ns, which serves both grades
if {![info exists ::env(CORE_PERIOD)]} {
    set ::env(CORE_PERIOD) 5.88
}
source [file join [file dirname [info script]] ldc_top.func.sdc]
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

# Output hold
# The chip's reference is the register nearest the mean of all registers,
# the partitions' included. With the partitions balanced on their registers'
# branch, flat timing read the outputs' hold within 0.01 ns of the top's own,
# so they are repaired against 0.03 ns more. At 5.88 ns the pixel outputs
# are bound by this repair, whose delay costs setup almost three times over.
# The AXI outputs have over 1.6 ns of setup and read 0.077 ns of flat hold
# with 0.03 ns more, so they take 0.06 ns more.
set_output_delay {*}$core_outside -min -0.03 [concat $pixel_outputs $core_scan_out]
set_output_delay {*}$core_outside -min -0.06 $axi_outputs

# Input hold
# Flat timing read the ready inputs' hold into the slices up to 0.06 ns below
# the top's own at the fast corner: the slices' clock comes over the band's
# longest wires, whose delay shrinks less than the cells' from the slow corner
# to the fast one, so the slices are clocked late against the chip's
# reference there. The ready inputs are repaired against 0.05 ns more.
set_input_delay {*}$core_outside -min -0.05 $pixel_inputs
