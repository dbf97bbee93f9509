# SCAN FLOP SWAP
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc replace_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set enable_net [[[block] findBTerm $scan_enable_port] getNet]
  set replaced 0
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master_name]} {
      if {[string match "sg13g2_df*" $master_name]} {
        error "flop $master_name of [$inst getName] has no scan twin"
      }
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master_name]]
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr replaced
  }
  puts "Scan: $replaced flops replaced by their scan twins"
  return $replaced
}

# CHAIN STITCHING
# A chain's end is the one pin that its scan input drives in the netlist, the chain's lockup latch.
proc chain_end_pin {port_name} {
  set net [[[block] findBTerm $port_name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "$port_name drives [llength $loads] pins, expected exactly one chain end"
  }
  return [lindex $loads 0]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_x {inst} {
  return [microns [lindex [$inst getLocation] 0]]
}

proc inst_y {inst} {
  return [microns [lindex [$inst getLocation] 1]]
}

proc compare_x {first second} {
  return [expr {[inst_x $first] < [inst_x $second] ? -1 : [inst_x $first] > [inst_x $second]}]
}

# Orders the flops of one column up its west half and down its east half, snaking across bands
# of about one flop spacing, so that a chain starts and ends at the same (south) edge of its column.
proc order_column {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set by_x [lsort -command compare_x $flops]
  set half [expr {$count / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set xs [lmap flop $flops {inst_x $flop}]
  set ys [lmap flop $flops {inst_y $flop}]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set band [expr {max(4.0, sqrt($area / $count))}]
  return [concat [snake $west $band 1] [snake $east $band 0]]
}

proc snake {flops band upward} {
  set keyed {}
  foreach flop $flops {
    set row [expr {int(floor([inst_y $flop] / $band))}]
    set x [inst_x $flop]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    if {!$upward} {
      set row [expr {-$row}]
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $flop]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Chains take columns of equal flop count from west to east, in the order of their scan inputs
# along the edge.
proc stitch_scan_chains {chain_count sync_pattern} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
      lappend flops $inst
    }
  }
  set flops [lsort -command compare_x $flops]

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [[block] findBTerm "scan_in\[$chain\]"]
    lappend chains [list {*}[bterm_location $port] $chain]
  }
  set chains [lsort -real -index 1 $chains]
  set chains [lmap item [lsort -real -index 0 $chains] {lindex $item 2}]

  set total [llength $flops]
  set column 0
  set lengths {}
  foreach chain $chains {
    set first [expr {$total * $column / $chain_count}]
    set last [expr {$total * ($column + 1) / $chain_count - 1}]
    set ordered [order_column [lrange $flops $first $last]]
    set ordered [keep_synchroniser_inside $ordered $sync_pattern]
    connect_chain $chain $ordered
    dict set lengths $chain [llength $ordered]
    incr column
  }
  puts "Scan: $total flops in $chain_count chains, lengths [dict values $lengths]"
  return $lengths
}

# A chain must not end on a synchroniser's first stage, so the last flop whose name matches no
# synchroniser moves to the end.
proc keep_synchroniser_inside {ordered pattern} {
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $ordered $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of a chain matches the synchroniser pattern $pattern"
  }
  if {$index == $last} {
    return $ordered
  }
  set flop [lindex $ordered $index]
  return [concat [lreplace $ordered $index $index] [list $flop]]
}

proc connect_chain {chain flops} {
  set in_net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set end_pin [chain_end_pin "scan_in\[$chain\]"]
  $end_pin disconnect
  set previous_net $in_net
  set index 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous_net
    set q [$flop findITerm Q]
    set previous_net [$q getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create [block] "scan_chain${chain}_$index"]
      $q connect $previous_net
    }
    incr index
  }
  $end_pin connect $previous_net
}
