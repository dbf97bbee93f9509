set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/partition/settings.tcl

# NETLIST
foreach file $lef_files {
  read_lef $file
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# HEIGHT FROM UTILIZATION
# Scan flops replace the plain ones, and the clock tree and repairs add about 15% on top, so the rows
# are counted for the grown area.
source $flow_dir/scan.tcl
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}
set core_width [expr {$core_sites * $site_width}]
# The outline is frozen, because the top places the partitions by it. It was sized again from the
# clock-gated netlist at the target utilization, and the rows that the present netlist would need are
# only reported.
set needed_area [expr {($cell_area + $scan_area) * $growth_after_scan + $macro_area}]
set needed_rows [expr {int(ceil($needed_area / $target_utilization / $core_width / $row_height))}]
if {[info exists ::env(CORE_ROWS)]} {
  set core_rows $::env(CORE_ROWS)
} else {
  set core_rows $frozen_core_rows
}
set core_height [expr {$core_rows * $row_height}]
puts [format "Outline: cells %.0f um2 (scan adds %.0f), macros %.0f um2, core %.2f x %.2f um (%d rows, %d needed), %.1f%% at synthesis" \
  $cell_area $scan_area $macro_area $core_width $core_height $core_rows $needed_rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_height [expr {$core_height + 2 * $edge_margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $edge_margin $core_width [expr {$edge_margin + $core_height}]]
source $flow_dir/tracks.tcl

# REGION BUFFERS
# Both buffers are flipped so that their pin edge faces north toward the logic. The one that sorts
# first (region 0) takes the southwest corner.
set buffers [instances_of_master $buffer_master]
if {[llength $buffers] != 2} {
  error "expected 2 instances of $buffer_master, found [llength $buffers]"
}
set buffer_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
place_macro -macro_name [[lindex $buffers 0] getName] -location [list 0 $edge_margin] -orientation $buffer_orientation -exact
place_macro -macro_name [[lindex $buffers 1] getName] -location [list [expr {$core_width - $buffer_width}] $edge_margin] \
  -orientation $buffer_orientation -exact
foreach buffer $buffers {
  $buffer setPlacementStatus FIRM
}
cut_rows -halo_width_x $buffer_halo -halo_width_y $buffer_halo

# DRAIN PINS
# Column pair p owns x = 110p - 10 to 110p + 100 um, clipped to the block. Its 27 pins are spread
# evenly over that window on Metal4 tracks, valid and ready first.
for {set pair 0} {$pair < $drain_pairs} {incr pair} {
  set window_low [expr {max(0.0, $drain_pair_pitch * $pair + $drain_window_start)}]
  set window_high [expr {min($core_width, $drain_pair_pitch * $pair + $drain_window_end)}]
  set names [list "drain_valid\[$pair\]" "drain_ready\[$pair\]"]
  for {set bit [expr {25 * $pair + 24}]} {$bit >= 25 * $pair} {incr bit -1} {
    lappend names "drain_hit\[$bit\]"
  }
  set step [expr {($window_high - $window_low) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$window_low + $step * ($index + 0.5)}]
    set x [expr {round($x / $site_width) * $site_width}]
    place_pin -pin_name $name -layer $drain_pin_layer -location [list $x $die_height] -force_to_die_boundary
    incr index
  }
}

# SOUTH PINS
# Every other port sits in the channel between the two buffers' halos, with the clock at its centre.
set channel_low [expr {$buffer_width + $buffer_halo}]
set channel_high [expr {$core_width - $buffer_width - $buffer_halo}]
set channel_centre [expr {round(($channel_low + $channel_high) / 2.0 / $site_width) * $site_width}]
place_pin -pin_name clk_core -layer Metal4 -location [list $channel_centre 0] -force_to_die_boundary

set south_pins {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[string match "drain_*" $name] || $name eq "clk_core" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend south_pins $name
}
# The placer holds pin centres to the region, so the region is kept one micron inside the channel.
# Five tracks apart, the pins fill the channel. Closer, they bunched at its centre, and the routes
# above them overflowed.
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$channel_low + 1.0}]-[expr {$channel_high - 1.0}]
place_pins -hor_layers Metal3 -ver_layers $south_pin_layers -min_distance 5 -min_distance_in_tracks

# SPARE CELLS
source $flow_dir/spares.tcl
place_spares $spare_clusters $spare_kinds $spare_row_width

save_stage 2_1_floorplan
