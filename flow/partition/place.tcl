set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/partition/settings.tcl
load_stage 2_3_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# PIN ESCAPE
# Every south pin's wire turns north through the first rows of the channel between the region
# buffers, and around the clock pin these gcells overflowed. A soft blockage keeps the placer's
# cells off those rows, and the legalizer may still use them.
set buffer_boxes [lmap buffer [instances_of_master $buffer_master] {$buffer getBBox}]
set escape_low [tcl::mathfunc::min {*}[lmap box $buffer_boxes {$box xMax}]]
set escape_high [tcl::mathfunc::max {*}[lmap box $buffer_boxes {$box xMin}]]
set escape_bottom [[[block] getCoreArea] yMin]
set escape_top [expr {$escape_bottom + [ord::microns_to_dbu $pin_escape_depth]}]
set escape [odb::dbBlockage_create [block] $escape_low $escape_bottom $escape_high $escape_top]
$escape setSoft

# FIRST PLACEMENT
# Only for stitching: the chains are ordered by where this placement puts the flops.
global_placement -density $place_density
save_stage 3_1_place_global

# SCAN CHAINS
source $flow_dir/partition/scan_stitch.tcl
save_stage 3_2_scan_stitch

# PORT BUFFERS
# Every switching port meets a buffer of its own. They go in ahead of the timing-driven placement,
# which spreads them, since legalized at the south pins they overflowed the routes there. buffer_ports
# leaves out inputs under case analysis, so any port still without a buffer gets one by hand, kept by
# set_dont_touch through the later repairs. An unread port (bx_strobe) gets none.
set port_buffer_cell sg13g2_buf_2
buffer_ports -buffer_cell $port_buffer_cell
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk_core" || $net eq "NULL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 0} {
    continue
  }
  if {[llength $pins] == 1 && [string match "sg13g2_buf_*" [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer]
  set_dont_touch $buffer
  puts "Port buffer [get_full_name $buffer] on [$bterm getName]"
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# RESET TREE
# Left to the repairs, the local reset's buffers became a chain up to 14 deep. The tree is built
# here instead, by location: the loads are cut into groups of at most $reset_fanout by halving
# the longer side, each group gets a buffer at its centre, and the buffers are grouped in turn
# until one is left. That last buffer stands beside the reset gate, a small cell, so that the gate
# drives no long wire, which was open to crosstalk. The repairs would rebuild the buffers, so they
# and their nets are dont_touch from here on.
proc repeater_driver {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

proc location_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {$size * ((([llength $items] + $size - 1) / $size + 1) / 2)}]
  return [concat [location_groups [lrange $sorted 0 $half-1] $size] [location_groups [lrange $sorted $half end] $size]]
}

proc pin_item {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
}

# A load farther than $reset_edge_limit from its group's buffer is reached through repeaters spaced
# evenly on the way, each of the level's cell.
proc repeat_reset_edge {item x y cell} {
  lassign $item load_x load_y pin
  set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
  set segments [expr {int(ceil($distance / $::reset_edge_limit))}]
  for {set step [expr {$segments - 1}]} {$step >= 1} {incr step -1} {
    set repeater_x [expr {$x + ($load_x - $x) * $step / double($segments)}]
    set repeater_y [expr {$y + ($load_y - $y) * $step / double($segments)}]
    set repeater [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin $pin]] \
      -location [list $repeater_x $repeater_y] -buffer_name reset_repeater -net_name reset_repeater]
    set db_repeater [sta::sta_to_db_inst $repeater]
    lappend ::reset_tree $repeater [sta::db_net_to_sta [[$db_repeater findITerm X] getNet]]
    lappend ::spaced_nets [[$db_repeater findITerm X] getNet]
    incr ::reset_repeaters
    set pin [$db_repeater findITerm A]
  }
  return [list $load_x $load_y $pin]
}

set reset_pins_by_driver {}
foreach inst [[block] getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    continue
  }
  set driver [repeater_driver $reset_pin]
  if {$driver ne "NULL" && ![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
    dict lappend reset_pins_by_driver $driver $reset_pin
  }
}
set reset_driver [lindex [lsort -integer -decreasing -stride 2 -index 1 \
  [concat {*}[lmap {driver pins} $reset_pins_by_driver {list $driver [llength $pins]}]]] 0]

set reset_loads {}
set reset_buffers {}
set nets [list [$reset_driver getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend reset_buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    } else {
      lappend reset_loads [pin_item $iterm]
    }
  }
}
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}$reset_buffers
}

set reset_tree {}
set spaced_nets {}
set reset_repeaters 0
set level 0
while {[llength $reset_loads] > 1} {
  set cell [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells] - 1)}]]
  set next_loads {}
  foreach group [location_groups $reset_loads [expr {$level == 0 ? $reset_fanout : $reset_upper_fanout}]] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    if {[llength $group] == [llength $reset_loads]} {
      lassign [pin_item $reset_driver] x y
    }
    if {$level >= $reset_repeater_levels && $reset_edge_limit > 0} {
      set group [lmap item $group {repeat_reset_edge $item $x $y $cell}]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {sta::db_to_sta_pin [lindex $item 2]}] \
      -location [list $x $y] -buffer_name reset_tree_$level -net_name reset_tree_$level]
    set db_buffer [sta::sta_to_db_inst $buffer]
    lappend reset_tree $buffer [sta::db_net_to_sta [[$db_buffer findITerm X] getNet]]
    if {$level >= $reset_spacing_levels} {
      lappend spaced_nets [[$db_buffer findITerm X] getNet]
    }
    lappend next_loads [list $x $y [$db_buffer findITerm A]]
  }
  puts "Reset tree level $level: [llength $next_loads] $cell for [llength $reset_loads] loads, $reset_repeaters repeaters so far"
  set reset_loads $next_loads
  incr level
}
set_dont_touch [concat $reset_tree [sta::db_net_to_sta [$reset_driver getNet]]]
create_ndr -name reset_spacing -spacing *$reset_spacing_factor -width *$reset_width_factor
foreach net [concat $spaced_nets [list [$reset_driver getNet]]] {
  assign_ndr -ndr reset_spacing -net [$net getName]
}
puts "Reset tree: [llength $spaced_nets] nets above the leaves and the gate's net at [set reset_spacing_factor] times the spacing"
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
