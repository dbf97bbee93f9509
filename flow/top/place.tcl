set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
load_stage 2_3_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# FIRST PLACEMENT
# Only for stitching: the chains are ordered by where this placement puts the flops.
global_placement -density $place_density
save_stage 3_1_place_global

# SCAN CHAINS
source $flow_dir/top/scan_stitch.tcl
save_stage 3_2_scan_stitch

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# The scan enable is under case analysis in the functional constraints, so its tree needs -case_ports.
repair_design -case_ports
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source $flow_dir/reports.tcl
report_placement $reports_dir/3_3_place
save_stage 3_3_place
write_verilog $results_dir/3_3_place.v
check_flow_rules $reports_dir/3_3_place
