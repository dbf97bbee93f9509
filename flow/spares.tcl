# SPARE CELLS
# Each cluster is a block of cells in whole rows around its centre, fixed before placement. Every
# input is tied low through tie cells of the cluster, at most $spare_tie_fanout inputs to a tie cell,
# and every output is open. Instances are spare_<region>_<cluster>_<n>, their tie cells
# spare_tie_<region>_<cluster>_<n> and the tie nets spare_low_<region>_<cluster>_<n>, since a netlist
# may not give a net the name of a cell. Flops keep no dont_touch, since it stops the tree builder,
# and stay out of the tree because their clock is tied.
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8

# The rows nearest y that hold the whole span around x. Rows cut at a macro's halo are pieces, so a
# piece elsewhere on the same line does not count.
proc spare_rows_near {x y width rows_needed} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] > $x - $width / 2.0 - 1.0 || [microns [$box xMax]] < $x + $width / 2.0 + 1.0} {
      continue
    }
    lappend rows [list [expr {abs([microns [lindex [$row getOrigin] 1]] - $y)}] $row]
  }
  if {[llength $rows] < $rows_needed} {
    error "no $rows_needed rows hold a spare cluster at $x $y"
  }
  set rows [lsort -real -index 0 $rows]
  return [lmap item [lrange $rows 0 [expr {$rows_needed - 1}]] {lindex $item 1}]
}

proc spare_inputs {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  return $inputs
}

proc place_spare_cluster {region cluster x y cell_names row_width} {
  set db [ord::get_db]
  set tie_master [$db findMaster $::spare_tie_cell]

  # Cells and their ties, in row order
  set masters {}
  set input_count 0
  foreach name $cell_names {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare cell master $name"
    }
    lappend masters $master
    incr input_count [llength [spare_inputs $master]]
  }
  set tie_count [expr {($input_count + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  set items {}
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    lappend items [list tie $tie_master]
  }
  foreach master $masters {
    lappend items [list cell $master]
  }

  # Rows
  set width 0.0
  foreach item $items {
    set width [expr {$width + [microns [[lindex $item 1] getWidth]]}]
  }
  set rows_needed [expr {int(ceil($width / $row_width))}]
  set rows [lsort -command spare_compare_rows [spare_rows_near $x $y $row_width $rows_needed]]

  # Placement, row by row from the south
  set site_width [microns [[[lindex $rows 0] getSite] getWidth]]
  set placed {}
  set row_index 0
  set row_start [expr {round(($x - $row_width / 2.0) / $site_width) * $site_width}]
  set position $row_start
  set ties {}
  set spares {}
  foreach item $items {
    lassign $item kind master
    set cell_width [microns [$master getWidth]]
    if {$position + $cell_width > $row_start + $row_width + 0.001} {
      incr row_index
      set position $row_start
    }
    set row [lindex $rows $row_index]
    set row_x [microns [lindex [$row getOrigin] 0]]
    set row_box [$row getBBox]
    if {$position < $row_x || [dbu [expr {$position + $cell_width}]] > [$row_box xMax]} {
      error "spare cluster $region $cluster leaves its row at x $position"
    }
    if {$kind eq "tie"} {
      set name spare_tie_${region}_${cluster}_[llength $ties]
    } else {
      set name spare_${region}_${cluster}_[llength $spares]
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $position] [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    if {$kind eq "tie"} {
      lappend ties $inst
    } else {
      lappend spares $inst
    }
    set position [expr {$position + $cell_width}]
  }

  # Tie nets
  set tie_index 0
  set loads 0
  set net NULL
  set nets {}
  foreach inst $spares {
    foreach pin [spare_inputs [$inst getMaster]] {
      if {$net eq "NULL" || $loads == $::spare_tie_fanout} {
        set tie [lindex $ties $tie_index]
        set net [odb::dbNet_create [block] [string map {spare_tie_ spare_low_} [$tie getName]]]
        [$tie findITerm L_LO] connect $net
        lappend nets $net
        incr tie_index
        set loads 0
      }
      [$inst findITerm $pin] connect $net
      incr loads
    }
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  return [list [llength $spares] [llength $ties]]
}

proc spare_compare_rows {first second} {
  return [expr {[lindex [$first getOrigin] 1] - [lindex [$second getOrigin] 1]}]
}

# spare_clusters holds region, centre x, centre y and kind for each cluster, and spare_kinds the
# cells of each kind.
proc place_spares {clusters kinds row_width} {
  set cells 0
  set ties 0
  set counts {}
  foreach {region x y kind} $clusters {
    set cluster [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
    dict set counts $region [expr {$cluster + 1}]
    lassign [place_spare_cluster $region $cluster $x $y [dict get $kinds $kind] $row_width] placed tied
    incr cells $placed
    incr ties $tied
  }
  puts "Spare cells: $cells in [expr {[llength $clusters] / 4}] clusters, $ties tie cells"
}

proc is_spare {inst} {
  return [string match "spare_*" [$inst getName]]
}
