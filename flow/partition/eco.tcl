set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
source $flow_dir/partition/settings.tcl
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
load_corner_stage $source_stage
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_rules $min_signal_layer $max_signal_layer $metal2_adjustment

# EXTRACTED PARASITICS
read_stage_spef $source_stage
report_stage 5_3_eco_before

# REPAIR
set setup_margin 0.1
set hold_margin 0.1

# Unchanged cells are locked while the new and resized ones are legalized. Only the nets of changed
# cells lose their wires, so the router keeps the rest of the layout.
remove_fillers
set before [instance_places]
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}[hold_repair_options]
set locked [unchanged_instances $before]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched [touched_nets $before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/5_3_eco.congestion.rpt
detailed_route -output_drc $reports_dir/5_3_eco.drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer

# ANTENNAS
set diode_cell sg13g2_antennanp
if {[check_antennas] > 0} {
  repair_antennas $diode_cell -ratio_margin 10
  detailed_route -output_drc $reports_dir/5_3_eco.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer
}

save_stage 5_3_eco
extract_stage 5_3_eco
set violations [router_violations $reports_dir/5_3_eco.drc.rpt]
report_stage 5_3_eco [list touched_nets [llength $touched] router_violations $violations]
