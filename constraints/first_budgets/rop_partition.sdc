# CLOCK
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST MODE
# Test mode is static, 0 in this mode, and holds the reset gate open for the local reset register.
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

# CLOCK ARRIVAL MODEL
# Budgets count from this instance's mean register arrival. The plan clocks a partition's registers
# at its trunk (about 2.5 ns) plus its own tree (about 1.5 ns), and the top's registers on the same
# 4.0 ns. Every sink of both levels lies within the 0.6 ns skew limit, and this instance's port
# registers lie within 0.15 ns of their own mean, so a top register or another instance is clocked
# at most 0.45 ns before or after this mean. The top register's clock-to-Q is 0.5 ns at the slow
# corner with derate and 0.15 ns at the fast one. A run across the band to the top's merge and
# relay registers is at most 3.5 mm, which we budget at 2.0 ns repeated at the slow corner.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# DRAIN INPUTS
# The top takes 4.2 ns after its mean arrival at these same registers and puts one buffer in the
# north strip (0.3 ns slow, 0.05 ns fast). An instance clocked 0.45 ns early has that much less.
# max 4.2 + 0.45 + 0.3 = 4.95, min 0.0 - 0.45 + 0.05 = -0.40
set drain_inputs [get_ports {drain_valid[*] drain_hit[*]}]
set_input_delay {*}$outside -max 4.95 $drain_inputs
set_input_delay {*}$outside -min -0.40 $drain_inputs

# DRAIN OUTPUTS
# The top gives 4.2 ns after its mean arrival, behind the north strip buffer. An instance clocked
# 0.45 ns late launches that much later, and one clocked 0.45 ns early must still hold past the mean.
# max 4.2 + 0.45 + 0.3 = 4.95, min -(0.45 - 0.05) = -0.40
set drain_outputs [get_ports {drain_ready[*]}]
set_output_delay {*}$outside -max 4.95 $drain_outputs
set_output_delay {*}$outside -min -0.40 $drain_outputs

# INPUTS FROM TOP REGISTERS
# Reset and BX pipelines, configuration, the level-1 node's registered ready and the framer's hold
# limit.
# max 0.45 + 0.5 + 2.0 = 2.95, min -0.45 + 0.15 = -0.30
set top_inputs [get_ports -filter "direction == input" {rst_n bx_* cfg_* rec_*}]
set_input_delay {*}$outside -max 2.95 $top_inputs
set_input_delay {*}$outside -min -0.30 $top_inputs

# OUTPUTS TO TOP REGISTERS
# The record link ends in the level-1 node's skid and compare logic, budgeted at 1.5 ns with 0.2 ns
# of setup. Counts and the empty flag end in the register block's pipelines.
# max 0.45 + 2.0 + 1.5 + 0.2 = 4.15, min -0.45
set top_outputs [get_ports -filter "direction == output" {rec_* cnt_*}]
set_output_delay {*}$outside -max 4.15 $top_outputs
set_output_delay {*}$outside -min -0.45 $top_outputs

# SCAN PORTS
# The flow leaves the scan enable free, so that shift paths get hold repair at the functional
# period. The enable and test mode come from the top's west edge port, up to 6.2 mm away. They
# change only between shift and capture at the 25 MHz shift clock, so at the functional period the
# top gets 5.0 ns to bring them here and the partition keeps 3.1 ns for its own tree.
# max 5.0, min -0.30 as from a top register
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 5.0 $scan_controls
set_input_delay {*}$outside -min -0.30 $scan_controls

# A chain's input comes from a top register or from the previous instance's lockup latch, which
# opens on the falling edge and lies one instance pitch (1.76 mm, 1.0 ns) away.
# max 4.17 + 0.45 + 0.5 + 1.0 = 6.12, min as from a top register -0.30
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 6.12 $scan_inputs
set_input_delay {*}$outside -min -0.30 $scan_inputs

# A chain's output leaves this instance's lockup latch for the next instance's first flop.
# max 0.45 + 1.0 + 0.2 = 1.65, min -0.45
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 1.65 $scan_outputs
set_output_delay {*}$outside -min -0.45 $scan_outputs
