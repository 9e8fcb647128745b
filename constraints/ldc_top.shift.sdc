# ldc_top, scan shift mode

# Clocks
# Both clock ports shift at 25 MHz from the tester.
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Shift: every flop takes its scan input, the clock gates are open and the reset
# ports reach every flop
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Ports
# The tester owns half of the shift period on every port. Top chain 7 is the
# cfg_clk chain, and every other chain, the partitions' too, runs on core_clk.
set shift_budget [expr {$shift_period / 2}]
set cfg_scan_in [get_ports {scan_in[7]}]
set cfg_scan_out [get_ports {scan_out[7]}]
set cfg_inputs [concat [get_ports {cfgi_* cfgo_* cfg_rst_n} -filter "direction == input"] $cfg_scan_in]
set cfg_outputs [concat [get_ports {cfgi_* cfgo_*} -filter "direction == output"] $cfg_scan_out]
set core_inputs [get_ports {axi_* pix* core_rst_n} -filter "direction == input"]
set core_inputs [concat $core_inputs [lsearch -all -inline -not -exact [get_ports scan_in*] $cfg_scan_in]]
set core_outputs [get_ports {axi_* pix*} -filter "direction == output"]
set core_outputs [concat $core_outputs [lsearch -all -inline -not -exact [get_ports scan_out*] $cfg_scan_out]]

set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set_input_delay {*}$cfg_outside -max $shift_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $shift_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Clock crossings
# The shift clocks stay asynchronous to each other. No chain crosses, but the functional
# crossings and the joint reset of the crossing FIFOs are still in the netlist: they are
# bounded to one shift period, which leaves the reset ports their 20 ns, without hold.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Design rules
set_max_fanout 8 [current_design]
