set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
source $flow_dir/partition/settings.tcl
set base_dir $::env(ECO_BASE)

# BASE LAYOUT
# The base's routed and finished database, with its extracted parasitics.
read_corner_libraries
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_wire_values {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/6_final_$corner.spef
}
report_stage eco_before

proc component_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set base_places [component_places]

# FREE SPARES
# A spare is free while every input sits on a spare tie net and its output drives nothing.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match "spare_low_*" [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The free spare of a master nearest a point, from the named region.
proc take_spare {master region x y} {
  set best {}
  foreach inst [[block] getInsts] {
    if {![string match "spare_${region}_*" [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [dict exists $::used_spares [$inst getName]] || ![spare_is_free $inst]} {
      continue
    }
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    lappend best [list $distance [$inst getName] $inst]
  }
  if {[llength $best] == 0} {
    error "no free $master left among the $region spares"
  }
  set inst [lindex [lsort -integer -index 0 [lsort -index 1 $best]] 0 2]
  dict set ::used_spares [$inst getName] $master
  return $inst
}

set used_spares {}
set touched {}

# Spares and their tie nets are dont_touch, which also bars rewiring, so the flags are lifted for
# the edit and set again after it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create [block] $name]
}

# SATURATING COUNTERS
# Each count's clock gate is enabled by nand2b(A_N = drop, B = reset), that is drop or reset. The
# drop input now takes drop and not full: four NAND4 of the count's bits, an OR4 of those and an AND2
# with the drop, all from the spares beside the counters.
foreach region {0 1} {
  foreach kind {overflow late} {
    set gate [[block] findInst "u_counters.g_region\[$region\].u_${kind}_gate.u_cell"]
    if {$gate eq "NULL"} {
      error "no clock gate for the $kind count of region $region"
    }
    set enable [[$gate findITerm GATE] getNet]
    set enable_driver [[$enable getFirstOutput] getInst]
    if {[[$enable_driver getMaster] getName] ne "sg13g2_nand2b_1"} {
      error "the $kind gate of region $region is enabled by [[$enable_driver getMaster] getName], not sg13g2_nand2b_1"
    }
    set drop_pin [$enable_driver findITerm A_N]
    set drop [$drop_pin getNet]

    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
      set flop [[block] findInst "u_counters.${kind}_count\[$region\]\[$bit\]\$_DFF_PN0_"]
      if {$flop eq "NULL"} {
        error "no register for bit $bit of the $kind count of region $region"
      }
      lappend bits [[$flop findITerm Q] getNet]
    }
    lassign [inst_centre $gate] x y

    set not_full [new_net "eco_${kind}_${region}_not_full"]
    set or_cell [take_spare sg13g2_or4_1 counters $x $y]
    for {set group 0} {$group < 4} {incr group} {
      set nand_cell [take_spare sg13g2_nand4_1 counters $x $y]
      set group_net [new_net "eco_${kind}_${region}_group_$group"]
      foreach pin {A B C D} bit [lrange $bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
        rewire [$nand_cell findITerm $pin] $bit
      }
      rewire [$nand_cell findITerm Y] $group_net
      rewire [$or_cell findITerm [lindex {A B C D} $group]] $group_net
    }
    rewire [$or_cell findITerm X] $not_full

    set and_cell [take_spare sg13g2_and2_1 counters $x $y]
    set open_drop [new_net "eco_${kind}_${region}_drop"]
    rewire [$and_cell findITerm A] $drop
    rewire [$and_cell findITerm B] $not_full
    rewire [$and_cell findITerm X] $open_drop
    rewire $drop_pin $open_drop
    puts "ECO: $kind count of region $region gated by [$or_cell getName] and [$and_cell getName]"
  }
}

# CELLS UNCHANGED
# No cell may be added, removed, moved, flipped, resized or unfixed.
set eco_places [component_places]
set changed {}
dict for {name place} $base_places {
  if {![dict exists $eco_places $name] || [dict get $eco_places $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $eco_places {
  if {![dict exists $base_places $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "the ECO changed [llength $changed] cells: [lrange $changed 0 9]"
}

# ROUTING
# Only the touched nets lose their wires. The router may still move a neighbour's wires.
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco.congestion.rpt
set_routing_rules $min_signal_layer $max_signal_layer $metal2_adjustment
detailed_route -output_drc $reports_dir/eco.drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer

# CHANGE LIST
set file [open $reports_dir/eco_changes.txt w]
puts $file "spare cells used: [dict size $used_spares]"
dict for {name master} $used_spares {
  set inst [[block] findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "spare %s %s %.2f %.2f" $name $master [microns $x] [microns $y]]
}
puts $file "nets rewired: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $file "net $name"
}
close $file

# FINAL CHECKS
# Antenna diodes and timing repairs would add cells, so a fault here is reported as one that needs
# the base layers, and the stage fails.
set faults {}
set antenna_count [check_antennas -report_file $reports_dir/6_final.antenna.rpt]
if {$antenna_count > 0} {
  lappend faults "$antenna_count antenna violations, which need diodes on the base layers"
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
if {[dict size [component_places]] != [dict size $base_places]} {
  lappend faults "the router changed the cells"
}

# FINAL VIEWS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
save_stage 6_final
write_verilog -remove_cells $fill_cells $results_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results_dir/6_final_power.v

# FINAL TIMING
extract_stage 6_final
report_stage 6_final [dict merge [clock_pin_figures] [list router_violations $violations \
  antenna_violations $antenna_count open_supply_pins $open_supplies spare_cells_used [dict size $used_spares] \
  nets_rewired [dict size $touched]]]
foreach {check name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $check]
  if {$worst < 0} {
    lappend faults [format "%s slack %.3f ns, which spare cells and rewiring did not mend" $name $worst]
  }
}

if {[llength $faults] > 0} {
  error "ECO checks failed: [join $faults {, }]"
}
