set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
source $flow_dir/partition/settings.tcl
load_corner_stage 4_1_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_rules $min_signal_layer $max_signal_layer $metal2_adjustment

# GLOBAL ROUTE
# An overflow stops the flow here with the congestion report, before detailed routing.
set congestion_report $reports_dir/5_1_grt.congestion.rpt
set overflow [global_route_overflow $congestion_report]
check_overflow $overflow $congestion_report
estimate_parasitics -global_routing
report_stage 5_1_grt_unrepaired [list global_route_overflow $overflow]

# TIMING REPAIR
# The repaired placement is routed again in full, so the overflow is read on the final routes.
set hold_margin 0.1
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
set overflow [global_route_overflow $congestion_report]
check_overflow $overflow $congestion_report

# ANTENNAS
set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -ratio_margin 20
set antenna_count [check_antennas -report_file $reports_dir/5_1_grt.antenna.rpt]
estimate_parasitics -global_routing

report_stage 5_1_grt [dict merge [clock_pin_figures] \
  [list global_route_overflow $overflow antenna_violations $antenna_count]]
save_stage 5_1_grt
write_guides $results_dir/5_1_grt.guide

# DETAILED ROUTE
# GLOBAL_ROUTE_ONLY=1 ends the run at the global routes, to judge timing and congestion first.
if {![info exists ::env(GLOBAL_ROUTE_ONLY)] || !$::env(GLOBAL_ROUTE_ONLY)} {
  detailed_route -output_drc $reports_dir/5_2_route.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer
  save_stage 5_2_route
  extract_stage 5_2_route
  report_stage 5_2_route [list router_violations [router_violations $reports_dir/5_2_route.drc.rpt]]
}
