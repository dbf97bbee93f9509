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
# Budgets count from this instance's mean register arrival. The first budgets came from the plan's
# clock and wire model (kept with the hand-off as the first budget version). They were set again
# from the first flat timing across both levels, as run record "Partition rebudget from flat
# timing" gives it. Each budget below is the worst outside delay that flat timing gave over the four
# instances, both corners and both modes, plus 0.25 ns on a maximum and less 0.15 ns on a minimum,
# rounded out to 0.05 ns. A budget that the top met with more room than that kept its first value.
# The top's flow times the partition through views built from these budgets, so that its rebuild
# keeps to them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# DRAIN INPUTS
# The top takes 4.2 ns and one north strip buffer, up to 4.49 ns after the mean (u_part3). The
# earliest is -0.05 ns, so the first minimum of -0.40 ns asked for hold delay that no instance needs.
set drain_inputs [get_ports {drain_valid[*] drain_hit[*]}]
set_input_delay {*}$outside -max 4.95 $drain_inputs
set_input_delay {*}$outside -min -0.20 $drain_inputs

# DRAIN OUTPUTS
# The top's registers, from which its drain_ready port budget counts, are clocked up to 0.3 ns
# after this instance's, so the top's path from here to the port needs hold delay. The partition's
# own path is one flop with 0.93 ns of room at the first 4.95 ns, so the maximum gives the top
# 0.3 ns more. The minimum follows the earliest outside delay, 0.02 ns.
set drain_outputs [get_ports {drain_ready[*]}]
set_output_delay {*}$outside -max 5.25 $drain_outputs
set_output_delay {*}$outside -min -0.15 $drain_outputs

# RESET AND BX INPUTS
# The BX count runs from the west end to the far instance, 3.76 ns after its mean (u_part3), not the
# 2.95 ns of the first model. The reset arrives by 2.13 ns. Both arrive 0.10 ns or more after the
# mean at the fast corner.
set_input_delay {*}$outside -max 2.95 [get_ports rst_n]
set_input_delay {*}$outside -max 4.05 [get_ports {bx_*}]
set_input_delay {*}$outside -min -0.10 [get_ports {rst_n bx_*}]

# CONFIGURATION INPUTS
# The register block's outputs reach the middle and far instances 4.61 ns after their mean
# (u_part2), 1.66 ns over the first model. They change only while RUN is 0 or between windows.
set config_inputs [get_ports {cfg_*}]
set_input_delay {*}$outside -max 4.90 $config_inputs
set_input_delay {*}$outside -min -0.05 $config_inputs

# RECORD LINK INPUTS
# The level-1 node's registered ready and the framer's hold limit, up to 2.80 ns (u_part0).
set link_inputs [get_ports {rec_ready rec_hold_ts[*]}]
set_input_delay {*}$outside -max 3.10 $link_inputs
set_input_delay {*}$outside -min -0.05 $link_inputs

# RECORD LINK OUTPUTS
# The level-1 node's skid and compare logic takes up to 4.61 ns after the pin (rec_ts of u_part0),
# 0.46 ns over the first model.
set link_outputs [get_ports -filter "direction == output" {rec_valid rec_addr[*] rec_ts[*] rec_map[*] rec_map_len[*] rec_tot[*] rec_hits[*] rec_done_ts[*]}]
set_output_delay {*}$outside -max 4.90 $link_outputs
set_output_delay {*}$outside -min -0.05 $link_outputs

# COUNT OUTPUTS
# Counts and the empty flag end in the register block's pipelines, at most 1.59 ns after the pin.
# The first maximum stays.
set count_outputs [get_ports {cnt_* rec_empty}]
set_output_delay {*}$outside -max 4.15 $count_outputs
set_output_delay {*}$outside -min -0.10 $count_outputs

# SCAN PORTS
# The enable and test mode come from the top's west edge port, up to 6.2 mm away. They change only
# between shift and capture at the 25 MHz shift clock, so at the functional period the top gets
# 5.0 ns to bring them here and the partition keeps 3.1 ns for its own tree. In this mode only the
# flow times the enable and nothing times test mode, so flat timing gives no figure and these stay.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 5.0 $scan_controls
set_input_delay {*}$outside -min -0.30 $scan_controls

# A chain's input comes from the top's scan_in port or from the previous instance's lockup latch,
# which opens on the falling edge. It arrives 5.67 ns after the mean at the latest (u_part3),
# within the first maximum, and 0.44 ns at the earliest.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 6.12 $scan_inputs
set_input_delay {*}$outside -min 0.25 $scan_inputs

# A chain's output leaves this instance's lockup latch for the next instance's first flop, which
# takes up to 2.41 ns after the pin (u_part2), 0.76 ns over the first model. The minimum stays,
# because the output meets the next instance's chain input directly, whose minimum rose to 0.25 ns.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 2.70 $scan_outputs
set_output_delay {*}$outside -min -0.45 $scan_outputs
