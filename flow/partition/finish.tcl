set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
source $flow_dir/partition/settings.tcl
set source_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_2_route"}]
load_corner_stage $source_stage
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_rules $min_signal_layer $max_signal_layer $metal2_adjustment

# ANTENNAS
# Each repair reroutes the nets it touches, which can break the rule on a neighbour again.
set diode_cell sg13g2_antennanp
set antenna_rounds 3
set antenna_count [check_antennas]
for {set round 0} {$round < $antenna_rounds && $antenna_count > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin 10
  detailed_route -output_drc $reports_dir/6_1_finish.drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer
  set antenna_count [check_antennas]
}

# FILL
# Decap cells break Metal1 spacing to the routed wires, so the rows get plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
save_stage 6_1_finish

# FINAL CHECKS
set faults {}
if {[catch {check_placement -report_file_name $reports_dir/6_final.placement.rpt} message]} {
  lappend faults "placement: $message"
}
set antenna_count [check_antennas -report_file $reports_dir/6_final.antenna.rpt]
if {$antenna_count > 0} {
  lappend faults "$antenna_count antenna violations"
}
drt::check_drc -output_file $reports_dir/6_final.drc.rpt
set violations [router_violations $reports_dir/6_final.drc.rpt]
if {$violations > 0} {
  lappend faults "$violations routing violations"
}
set open_supplies [open_supply_pins]
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins without a net"
}

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $fill_cells $results_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results_dir/6_final_power.v

# FINAL TIMING
extract_stage 6_final
report_stage 6_final [dict merge [clock_pin_figures] [list router_violations $violations \
  antenna_violations $antenna_count open_supply_pins $open_supplies]]

if {[llength $faults] > 0} {
  error "final checks failed: [join $faults {, }]"
}
