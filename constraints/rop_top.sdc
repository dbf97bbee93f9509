# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# The AXI clock is the divider's output behind the test mode clock mux. It is defined on the mux
# output, because a clock on the divider's own output stops the tree builder.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_mux.u_cell/X]

# The AXI master is clocked by axi_aclk, so the interface is timed against that pin.
create_generated_clock -name clk_axi_out -source [get_pins u_clock_mux.u_cell/X] -master_clock clk_axi -divide_by 1 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST MODE
# Test mode is static, 0 in this mode. Held here, the clock mux passes the divided clock alone, and
# the forwarded clock's latency is traced through the divider rather than the mux's core clock input.
set_case_analysis 0 [get_ports test_mode]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Core ports count from the mean clock arrival at their registers, the AXI4-Lite ports from axi_aclk
# at its pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# DRAIN PORTS
set drain_inputs [get_ports {drain_valid[*] drain_hit[*]}]
set_input_delay {*}$core -max 4.2 $drain_inputs
set_input_delay {*}$core -min 0.0 $drain_inputs

set drain_outputs [get_ports {drain_ready[*]}]
set_output_delay {*}$core -max 4.2 $drain_outputs
set_output_delay {*}$core -min 0.0 $drain_outputs

# LANES
set lane_inputs [get_ports {lane_ready[*]}]
set_input_delay {*}$core -max 3.6 $lane_inputs
set_input_delay {*}$core -min 0.0 $lane_inputs

set lane_outputs [get_ports {lane_data[*]}]
set_output_delay {*}$core -max 3.3 $lane_outputs
set_output_delay {*}$core -min 0.0 $lane_outputs

# STROBE AND RESET
set west_inputs [get_ports {bx_strobe rst_n}]
set_input_delay {*}$core -max 3.0 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay -clock clk_axi_out -max 7.5 $axi_inputs
set_input_delay -clock clk_axi_out -min 0.0 $axi_inputs

set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay -clock clk_axi_out -max 7.5 $axi_outputs
set_output_delay -clock clk_axi_out -min 0.0 $axi_outputs

# SCAN PORTS
# The scan inputs enter on the west edge beside the strobe and reset and take their budget.
set scan_inputs [get_ports {test_mode scan_in[*]}]
set_input_delay {*}$core -max 3.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs

# The scan enable changes only between shift and capture, at the 25 MHz shift clock. Only the flow
# times it at the functional period, and since it has to cross the die to the last partition, it
# gets the whole cycle up to the partition's own budget.
set_input_delay {*}$core -max 0.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# The chain outputs carry data in scan shift alone, which the shift mode times with the 10 ns of
# its budget.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 10.0 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_false_path -to $scan_outputs
