set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/modes.tcl
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
load_corner_stage $source_stage
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_rules $min_signal_layer $max_signal_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer

# EXTRACTED PARASITICS
read_stage_spef $source_stage
report_stage ${eco_stage}_before

# REPAIR
set setup_margin 0.1
set hold_margin 0.1
set diode_cell sg13g2_antennanp

# Unchanged cells are locked while the new and resized ones are legalized. Only the nets of changed
# cells lose their wires, so the router keeps the rest of the layout.
remove_fillers
set before [instance_places]
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}[hold_repair_options]
repair_shift_hold $hold_margin [list read_stage_spef $source_stage]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}[hold_repair_options]
puts "Dead cells removed: [remove_dead_cells $diode_cell]"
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
global_route -end_incremental -congestion_report_file $reports_dir/$eco_stage.congestion.rpt
detailed_route -output_drc $reports_dir/$eco_stage.drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer

# ANTENNAS
if {[check_antennas] > 0} {
  repair_antennas $diode_cell -ratio_margin 10
  detailed_route -output_drc $reports_dir/$eco_stage.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer
}

save_stage $eco_stage
extract_stage $eco_stage
set violations [router_violations $reports_dir/$eco_stage.drc.rpt]
report_stage $eco_stage [list touched_nets [llength $touched] router_violations $violations]
