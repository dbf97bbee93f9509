# CLOCKS
create_clock -name clk_shift -period 40.0 [get_ports clk_core]

# In test mode the clock mux passes the shift clock to the AXI domain and on to axi_aclk.
create_generated_clock -name clk_axi_out -source [get_pins u_clock_mux.u_cell/X] -master_clock clk_shift -divide_by 1 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Test mode holds every reset pin inactive and puts the AXI domain on the core clock. The scan enable
# is left free, so this mode times it from its port to every scan flop and clock gate, and times the
# shift and capture paths alike, at the shift clock.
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
# Every port takes 10 ns each way from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 10.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs

set outputs [delete_from_list [all_outputs] [get_ports axi_aclk]]
set_output_delay {*}$shift -max 10.0 $outputs
set_output_delay {*}$shift -min 0.0 $outputs
