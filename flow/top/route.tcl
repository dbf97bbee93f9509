set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/modes.tcl
load_corner_stage 4_1_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_rules $min_signal_layer $max_signal_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer

# PARTITION ANTENNAS
# The partitions' abstracts carry no antenna values, so a diode stands beside each partition input,
# outside the partition, and beside each gate that a partition drives.
set diode_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_places {}
foreach partition [instances_of_master $partition_master] {
  set partition_box [$partition getBBox]
  set partition_middle [expr {([$partition_box yMin] + [$partition_box yMax]) / 2}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y > $partition_middle ? [$partition_box yMax] : [$partition_box yMin] - [dbu $row_height]}]
      lappend diode_places [list $net $x $y]
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $partition && [$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        lappend diode_places [list $net $x $y]
      }
    }
  }
}
set diode_index 0
foreach place $diode_places {
  lassign $place net x y
  set diode [odb::dbInst_create [block] $diode_master partition_antenna_$diode_index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_index
}
global_connect
detailed_placement
puts "Partition antennas: $diode_index diodes, [open_supply_pins] supply pins without a net"

# GLOBAL ROUTE
# An overflow stops the flow here with the congestion report, before detailed routing.
set congestion_report $reports_dir/5_1_grt.congestion.rpt
set overflow [global_route_overflow $congestion_report]
check_overflow $overflow $congestion_report
estimate_parasitics -global_routing
report_stage 5_1_grt_unrepaired [list global_route_overflow $overflow]

# TIMING REPAIR
# Only the nets that the repair touches are routed again. A full second route spread the new
# buffers' wires over gcells that the first route had just filled, and overflowed there.
set setup_margin 0.1
set hold_margin 0.1
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}[hold_repair_options]
repair_shift_hold $hold_margin {estimate_parasitics -global_routing}
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}[hold_repair_options]
puts "Dead cells removed: [remove_dead_cells $diode_cell]"
detailed_placement
sta::redirect_string_begin
global_route -end_incremental -verbose -congestion_report_file $congestion_report
set route_log [sta::redirect_string_end]
puts -nonewline $route_log
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "the incremental global route printed no congestion total"
}
check_overflow $overflow $congestion_report

# ANTENNAS
repair_antennas $diode_cell -ratio_margin 20
set antenna_count [check_antennas -report_file $reports_dir/5_1_grt.antenna.rpt]
estimate_parasitics -global_routing

report_stage 5_1_grt [dict merge [clock_pin_figures clk_core] \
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
