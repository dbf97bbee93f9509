# CLOCK
create_clock -name clk_shift -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN SHIFT
# Every flop shifts through its scan input, and test mode holds every reset pin inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The clock arrival model and the wire figures are those of the functional constraints. The top's
# ports take 10 ns each way in shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]

# max 10.0 + 0.45 + 0.3 = 10.75, min 0.0 - 0.45 + 0.05 = -0.40
set drain_inputs [get_ports {drain_valid[*] drain_hit[*]}]
set_input_delay {*}$outside -max 10.75 $drain_inputs
set_input_delay {*}$outside -min -0.40 $drain_inputs

set drain_outputs [get_ports {drain_ready[*]}]
set_output_delay {*}$outside -max 10.75 $drain_outputs
set_output_delay {*}$outside -min -0.40 $drain_outputs

# max 0.45 + 0.5 + 2.0 = 2.95, min -0.45 + 0.15 = -0.30
set top_inputs [get_ports -filter "direction == input" {rst_n bx_* cfg_* rec_* scan_en test_mode}]
set_input_delay {*}$outside -max 2.95 $top_inputs
set_input_delay {*}$outside -min -0.30 $top_inputs

# max 0.45 + 2.0 + 1.5 + 0.2 = 4.15, min -0.45
set top_outputs [get_ports -filter "direction == output" {rec_* cnt_*}]
set_output_delay {*}$outside -max 4.15 $top_outputs
set_output_delay {*}$outside -min -0.45 $top_outputs

# SCAN CHAINS
# A chain's input comes from a top register or from the previous instance's lockup latch, which
# opens on the falling edge one instance pitch (1.76 mm, 1.0 ns) away.
# max 20.0 + 0.45 + 0.5 + 1.0 = 21.95, min -0.30
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 21.95 $scan_inputs
set_input_delay {*}$outside -min -0.30 $scan_inputs

# The last instance's chain ends at the top's scan_out port on the west edge, 7 mm away (3.5 ns),
# which takes the top's 10 ns.
# max 10.0 + 0.45 + 3.5 = 13.95, min -0.45
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 13.95 $scan_outputs
set_output_delay {*}$outside -min -0.45 $scan_outputs
