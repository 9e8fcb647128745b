# ldc_cam, scan shift mode

# Clocks
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Shift: every flop takes its scan input, the clock gates are open and core_rst_n
# reaches every flop
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Partition ports
# Ports that meet a flop at the top keep the functional outside share. The scan ends
# and core_rst_n come straight from the chip's west edge, which has 20 ns outside, over
# up to 3.7 mm of the top's wiring (the south-east partition), given 4 ns.
set port_budget 2.0
set chip_budget 24.0
set port_inputs [get_ports {cam_id* fill_* treq_* creg_* pix_*} -filter "direction == input"]
set port_outputs [get_ports {fill_* treq_* mesh_free* stat_* pix_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max $port_budget $port_inputs
set_input_delay {*}$core_outside -min 0.0 $port_inputs
set_output_delay {*}$core_outside -max $port_budget $port_outputs
set_output_delay {*}$core_outside -min 0.0 $port_outputs

set chip_inputs [get_ports {scan_in* core_rst_n}]
set_input_delay {*}$core_outside -max $chip_budget $chip_inputs
set_input_delay {*}$core_outside -min 0.0 $chip_inputs
set_output_delay {*}$core_outside -max $chip_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Design rules
set_max_fanout 8 [current_design]
