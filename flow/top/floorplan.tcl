set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

# NETLIST
foreach file $lef_files {
  read_lef $file
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# OUTLINE
# The die holds the band, the partitions and the strip for the drain port buffers, in whole rows.
set partitions [instances_of_master $partition_master]
if {[llength $partitions] != 4} {
  error "expected 4 instances of $partition_master, found [llength $partitions]"
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
if {[info exists ::env(TOP_BAND_HEIGHT)]} {
  set band_height $::env(TOP_BAND_HEIGHT)
}
# The core stops one row inside the south edge, so that no rail or via stack of the grid lies
# beside the lane pins there.
set core_rows [expr {int(ceil(($band_height + $partition_height + $north_strip) / $row_height))}]
set die_top [expr {($core_rows + 1) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_top] \
  -core_area [list 0 $row_height $die_width $die_top]
source $flow_dir/tracks.tcl
set die_height [microns [[[block] getDieArea] yMax]]
puts [format "Outline: die %.2f x %.2f um, band %.2f um" $die_width $die_height \
  [expr {$die_height - $north_strip - $partition_height}]]

# PARTITIONS
# Instance i sits at x = 10 + 1760 i, 10 um below the die's north edge, unmirrored.
set partition_y [expr {$die_height - $north_strip - $partition_height}]
set index 0
foreach partition $partitions {
  set x [expr {$partition_first_x + $partition_pitch * $index}]
  place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  incr index
}

# LANE FIFOS
# Two FIFOs on each side of the centre, flipped so that their pins face the framer above them.
set fifos [instances_of_master $fifo_master]
if {[llength $fifos] != 4} {
  error "expected 4 instances of $fifo_master, found [llength $fifos]"
}
set fifo_width [microns [[[lindex $fifos 0] getMaster] getWidth]]
set centre [expr {$die_width / 2.0}]
set fifo_x [list \
  [expr {$centre - $fifo_centre_gap / 2.0 - 2.0 * $fifo_width - $fifo_gap}] \
  [expr {$centre - $fifo_centre_gap / 2.0 - $fifo_width}] \
  [expr {$centre + $fifo_centre_gap / 2.0}] \
  [expr {$centre + $fifo_centre_gap / 2.0 + $fifo_width + $fifo_gap}]]
foreach fifo $fifos x $fifo_x {
  place_macro -macro_name [$fifo getName] -location [list $x $fifo_south_gap] -orientation MX -exact
  $fifo setPlacementStatus FIRM
}

# ROWS
# cut_rows also drops the rows in the narrow strip above the partitions, so the strip's rows are laid
# again across the die after it, with their former orientation. Pieces narrower than 25 um, in the
# channels between partitions and at the die's ends beside them, are dropped, and so are the rows
# under the FIFOs, where the lane wires run. The rows stop a halo short of every macro, since the
# rails that ran up to the FIFOs' sides broke Metal1 spacing to the SRAMs' own shapes. The FIFOs'
# halo is a placement blockage too.
set strip_bottom [expr {$die_height - $north_strip}]
set strip_rows {}
foreach row [[block] getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {[microns $row_y] >= $strip_bottom} {
    lappend strip_rows [list [$row getName] [$row getSite] [lindex [$row getOrigin] 0] $row_y [$row getOrient] [$row getSiteCount]]
  }
}
cut_rows -halo_width_x $fifo_halo -halo_width_y $fifo_halo
proc under_fifo {row} {
  set row_box [$row getBBox]
  foreach fifo $::fifos {
    set box [$fifo getBBox]
    if {[$row_box yMax] <= [$box yMin] && [$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax]} {
      return 1
    }
  }
  return 0
}
foreach row [[block] getRows] {
  if {[microns [lindex [$row getOrigin] 1]] >= $strip_bottom || [microns [[$row getBBox] dx]] < 25.0 || [under_fifo $row]} {
    odb::dbRow_destroy $row
  }
}
foreach item $strip_rows {
  lassign $item name site x y orientation count
  odb::dbRow_create [block] $name $site $x $y $orientation HORIZONTAL $count [$site getWidth]
}
foreach fifo $fifos {
  set box [$fifo getBBox]
  create_blockage -region [list \
    [expr {max(0.0, [microns [$box xMin]] - $fifo_halo)}] [expr {max(0.0, [microns [$box yMin]] - $fifo_halo)}] \
    [expr {[microns [$box xMax]] + $fifo_halo}] [expr {[microns [$box yMax]] + $fifo_halo}]]
}

# PARTITION PIN CHANNELS
# Each partition's south pins stand in the channel between its region buffers, and several hundred
# wires turn there from the pins to run along the band. A soft blockage keeps the placer's logic out
# of a strip below each channel, so that the turns find horizontal tracks. Buffers may still go there.
foreach partition $partitions {
  set partition_box [$partition getBBox]
  set pins_west {}
  set pins_east {}
  foreach iterm [$partition getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] - [$partition_box yMin] < [dbu 1.0]} {
      set pins_west [expr {$pins_west eq {} ? [$box xMin] : min($pins_west, [$box xMin])}]
      set pins_east [expr {$pins_east eq {} ? [$box xMax] : max($pins_east, [$box xMax])}]
    }
  }
  create_blockage -soft -region [list [microns $pins_west] [expr {$partition_y - $pin_channel_depth}] \
    [microns $pins_east] $partition_y]
}

# DRAIN PORTS
# Each top drain port lies straight above the partition pin that it feeds.
foreach bterm [ports_matching "drain_*"] {
  set pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq {}} {
    error "[$bterm getName] reaches no partition pin"
  }
  set box [$pin getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name [$bterm getName] -layer $drain_pin_layer -location [list $x $die_height] -force_to_die_boundary
}

# WEST AND SOUTH PINS
place_pin -pin_name clk_core -layer Metal3 -location [list 0 10.0] -force_to_die_boundary
set west_pins {}
foreach bterm [[block] getBTerms] {
  if {[regexp {^(s_axi_|axi_aclk|bx_strobe|rst_n|scan_|test_mode)} [$bterm getName]]} {
    lappend west_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$row_height * 6}]-[expr {$die_height - $north_strip - $partition_height}]
# Each lane's pins stand in front of its FIFO, at the end away from its neighbour in the pair. Its
# wires then leave the pin edge round that end and reach the pins through the channel under the
# FIFO, and the gap between the two FIFOs of a pair carries none.
foreach fifo $fifos lane {0 1 2 3} {
  set names [list "lane_ready\[$lane\]"]
  for {set bit [expr {66 * $lane}]} {$bit < 66 * $lane + 66} {incr bit} {
    lappend names "lane_data\[$bit\]"
  }
  set box [$fifo getBBox]
  if {$lane % 2 == 0} {
    set pins_west [expr {[microns [$box xMin]] + 1.0}]
    set pins_east [expr {$pins_west + $lane_pin_span}]
  } else {
    set pins_east [expr {[microns [$box xMax]] - 1.0}]
    set pins_west [expr {$pins_east - $lane_pin_span}]
  }
  set_io_pin_constraint -pin_names $names -region bottom:$pins_west-$pins_east
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# DRAIN PORT BUFFERS
# Every drain port gets a buffer of its own in the north strip, above its pin. They are placed in
# the strip's rows from west to east, in the upper row where it has room, and fixed there.
set strip_rows {}
foreach row [[block] getRows] {
  set row_y [microns [lindex [$row getOrigin] 1]]
  if {$row_y >= $strip_bottom} {
    lappend strip_rows [list $row_y $row]
  }
}
set strip_rows [lmap item [lsort -real -decreasing -index 0 $strip_rows] {lindex $item 1}]
if {[llength $strip_rows] == 0} {
  error "the north strip holds no row"
}
set buffer_master [[ord::get_db] findMaster $drain_buffer_cell]
set buffer_width [microns [$buffer_master getWidth]]
set row_ends [lmap row $strip_rows {expr {-1.0}}]
set ports {}
foreach bterm [ports_matching "drain_*"] {
  lappend ports [list [microns [[$bterm getBBox] xMin]] $bterm]
}
foreach item [lsort -real -index 0 $ports] {
  lassign $item pin_x bterm
  set net [$bterm getNet]
  set x [expr {round(($pin_x - $buffer_width / 2.0) / $site_width) * $site_width}]
  set chosen -1
  for {set index 0} {$index < [llength $strip_rows]} {incr index} {
    if {$x >= [lindex $row_ends $index]} {
      set chosen $index
      break
    }
  }
  if {$chosen < 0} {
    set chosen [lsearch -exact $row_ends [tcl::mathfunc::min {*}$row_ends]]
    set x [lindex $row_ends $chosen]
  }
  set row [lindex $strip_rows $chosen]
  set row_y [microns [lindex [$row getOrigin] 1]]
  set buffer [insert_buffer -buffer_cell $drain_buffer_cell -net [$net getName] -location [list $x $row_y] \
    -buffer_name drain_buffer -net_name drain_net]
  set inst [[block] findInst [get_full_name $buffer]]
  $inst setOrient [$row getOrient]
  $inst setLocation [dbu $x] [dbu $row_y]
  $inst setPlacementStatus FIRM
  set_dont_touch $buffer
  lset row_ends $chosen [expr {$x + $buffer_width}]
}

# SPARE CELLS
source $flow_dir/spares.tcl
place_spares $spare_clusters $spare_kinds $spare_row_width

save_stage 2_1_floorplan
