# ldc_cam, functional mode

# Clocks
# core_clk's period is the mode's variable CORE_PERIOD: 6.45 ns for the 155 MHz
# grade and 5.88 ns for the 170 MHz grade (plan, Speed grades). The flow
# constraints set 5.88 ns, since one layout serves both grades.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 6.45
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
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

# Clock skew before the tree
# With ideal clocks the flow's placement sees none of the derates on the
# tree's unshared branches, so until the tree is built the block's allowance
# for them joins the setup uncertainty.
if {[info exists ::clock_tree_built] && !$::clock_tree_built && [info exists ::block(pre_tree_skew)]} {
    set_clock_uncertainty -setup [expr {0.2 + $::block(pre_tree_skew)}] [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# The flow SDC sets ldc_test_inputs_free so that repair also meets the shift paths.
if {![info exists ::ldc_test_inputs_free]} {
    # Functional operation: no scan shift, clock gates and reset mux in normal use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Partition ports
# Every port meets a flop right behind it here and another at the top. The top's side
# is budgeted for 2.5 mm of buffered TopMetal1, the longest run being a south
# partition's pixels to the output slices at the band's east end (about 2.3 mm). At the
# slow corner with derates that measured 0.40 ns clock to output and 0.47 ns for the
# wire and its two buffers. With 0.3 ns of skew between the levels and half as much
# again for detours it comes to 1.76 ns, so the outside gets 2.0 ns and the inside the
# remaining 4.25 ns after uncertainty. The scan ends have no flop at the port, but they
# carry no data in this mode and take the same budget.
set port_budget 2.0
set port_inputs [get_ports {core_rst_n cam_id* fill_* treq_* creg_* pix_* scan_in*} -filter "direction == input"]
set port_outputs [get_ports {fill_* treq_* mesh_free* stat_* pix_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core_outside -max $port_budget $port_inputs
set_input_delay {*}$core_outside -min 0.0 $port_inputs
set_output_delay {*}$core_outside -max $port_budget $port_outputs
set_output_delay {*}$core_outside -min 0.0 $port_outputs

# Design rules
set_max_fanout 8 [current_design]
