# ldc_top, functional mode

# Clocks
# core_clk's period is the mode's variable CORE_PERIOD: 6.45 ns for the 155 MHz
# grade and 5.88 ns for the 170 MHz grade (plan, Speed grades). The flow
# constraints set 5.88 ns, since one layout serves both grades.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 6.45
}
set cfg_period 20.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SRAM clock advance
# The tree clocks each SRAM ahead of the registers that capture its read data
# (plan, SRAM clock advance). Until the tree is built, the flow gives each
# SRAM clock pin that advance as a negative latency, so that placement and
# its repairs see the read and write budgets that the tree will give. With
# propagated clocks the latency is not set.
if {[info exists ::clock_tree_built] && !$::clock_tree_built && [info exists ::block(sram_clock_aims)]} {
    dict for {sram advance} $::block(sram_clock_aims) {
        set_clock_latency [expr {-$advance}] [get_pins $sram/A_CLK]
    }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# The flow SDC sets ldc_test_inputs_free so that repair also meets the shift paths.
if {![info exists ::ldc_test_inputs_free]} {
    # Functional operation: no scan shift, clock gates and reset muxes in normal use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Constant partition output
# Windows start on an even quad row, so bit 0 of each partition's tile row is
# always low (the partition's structure check finds the pin constant), and
# the partition's timing view gives that pin no arc
set_case_analysis 0 [get_pins {u_cam*/treq_y[0]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# AXI read port, north edge
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 2.6 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 2.6 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# Pixel streams, east edge
# The demosaic block's path across the die takes 4.2 ns, which does not shrink
# with our clock, and the interface gives the outside at least 65% of the
# period (4.19 ns at 6.45 ns).
set pixel_budget [expr {max(4.2, 0.65 * $core_period)}]
set pixel_inputs [get_ports pix* -filter "direction == input"]
set pixel_outputs [get_ports pix* -filter "direction == output"]
set_input_delay {*}$core_outside -max $pixel_budget $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max $pixel_budget $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# Configuration port, west edge
set cfg_inputs [get_ports {cfgi_* cfgo_*} -filter "direction == input"]
set cfg_outputs [get_ports {cfgi_* cfgo_*} -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Resets
# Both resets assert asynchronously and are released by two-flop synchronizers. In this
# mode the ports reach only synchronizers, so their paths are bounded to one core_clk
# period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The flow keeps the hold check, since the shift mode times the ports into the
# synchronizers' reset pins and the bypassed registers.
if {![info exists ::ldc_test_inputs_free]} {
    set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
}
# Each raw reset is also data for the other domain's view of it. The timer
# counts a flop whose only path is a max delay from an unclocked port as
# unconstrained, so each port is launched by its own clock; the crossing
# bounds below then apply as well.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]

# Scan ports
# The shift mode times the chains. Here the scan ports only carry the end flops' values,
# so they get a token tenth of the period outside. Top chain 7 is the cfg_clk chain, and
# every other chain, the partitions' too, runs on core_clk.
set core_scan_budget [expr {0.1 * $core_period}]
set cfg_scan_budget [expr {0.1 * $cfg_period}]
set cfg_scan_in [get_ports {scan_in[7]}]
set cfg_scan_out [get_ports {scan_out[7]}]
set core_scan_in [lsearch -all -inline -not -exact [get_ports scan_in*] $cfg_scan_in]
set core_scan_out [lsearch -all -inline -not -exact [get_ports scan_out*] $cfg_scan_out]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0.0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0.0 $cfg_scan_out

# Clock crossings
# core_clk and cfg_clk are asynchronous, and every crossing goes through a Gray-pointer
# FIFO or a two-flop synchronizer. Each path is bounded to one core_clk period, which keeps
# the skew between pointer bits below a period of either clock, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Design rules
set_max_fanout 8 [current_design]
