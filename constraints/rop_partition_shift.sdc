# CLOCK
create_clock -name clk_shift -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Test mode holds every reset pin inactive. The scan enable is left free, so this mode times it
# from its pin to every scan flop and clock gate, and times the shift and capture paths alike.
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
# The clock arrival model and the rebudget rule are those of the functional constraints. The top's
# ports take 10 ns each way in shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]

# DRAIN PORTS
# Up to 10.29 ns in (u_part3), within the first maximum of 10.75 ns. The outputs get the functional
# constraints' 0.3 ns more for the top's hold delay.
set drain_inputs [get_ports {drain_valid[*] drain_hit[*]}]
set_input_delay {*}$outside -max 10.75 $drain_inputs
set_input_delay {*}$outside -min -0.20 $drain_inputs

set drain_outputs [get_ports {drain_ready[*]}]
set_output_delay {*}$outside -max 11.05 $drain_outputs
set_output_delay {*}$outside -min -0.15 $drain_outputs

# INPUTS FROM TOP REGISTERS
set_input_delay {*}$outside -max 2.95 [get_ports {rst_n test_mode}]
set_input_delay {*}$outside -max 4.05 [get_ports {bx_*}]
set_input_delay {*}$outside -max 4.90 [get_ports {cfg_*}]
set_input_delay {*}$outside -max 3.10 [get_ports {rec_ready rec_hold_ts[*]}]
set_input_delay {*}$outside -min -0.10 [get_ports {rst_n bx_*}]
set_input_delay {*}$outside -min -0.05 [get_ports {cfg_* rec_ready rec_hold_ts[*]}]
set_input_delay {*}$outside -min -0.30 [get_ports test_mode]

# SCAN ENABLE
# The top brings the enable from its west edge port, which takes this mode's 10 ns, through its own
# tree. Flat timing gives it up to 12.55 ns after the mean (u_part1, slow) and 0.55 ns at the
# earliest (u_part2, fast).
set_input_delay {*}$outside -max 12.85 [get_ports scan_en]
set_input_delay {*}$outside -min 0.40 [get_ports scan_en]

# OUTPUTS TO TOP REGISTERS
set link_outputs [get_ports -filter "direction == output" {rec_valid rec_addr[*] rec_ts[*] rec_map[*] rec_map_len[*] rec_tot[*] rec_hits[*] rec_done_ts[*]}]
set_output_delay {*}$outside -max 4.90 $link_outputs
set_output_delay {*}$outside -min -0.05 $link_outputs

set count_outputs [get_ports {cnt_* rec_empty}]
set_output_delay {*}$outside -max 4.15 $count_outputs
set_output_delay {*}$outside -min -0.10 $count_outputs

# SCAN CHAINS
# A chain's input comes from the top's scan_in port or from the previous instance's lockup latch,
# which opens on the falling edge. It arrives up to 21.50 ns after the mean, within the first
# maximum.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 21.95 $scan_inputs
set_input_delay {*}$outside -min 0.25 $scan_inputs

# When the budgets were set, the last instance's chain ended at the top's scan_out port on the
# west edge, 7 mm away, which took 17.65 ns after the pin in flat timing, not the 13.95 ns of the
# first model. It now enters the top's own segment at the band's east end, and the budget stays.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 17.95 $scan_outputs
set_output_delay {*}$outside -min -0.45 $scan_outputs
