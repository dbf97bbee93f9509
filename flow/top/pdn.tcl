set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
load_stage 2_2_scan_replace

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps run the whole width and join the partitions' TopMetal1 pins, and a narrower pair
# runs in the north strip. TopMetal1 pairs in the channels between partitions feed the strip's rails,
# and the band has its own TopMetal1 straps, which feed the rails directly. The band has no Metal5
# straps, since its horizontal tracks are what its routes run short of. Each TopMetal1 strap reaches
# the rails by a via stack on every row, which takes horizontal tracks on Metal3 and Metal5 along its
# whole length. Under a partition's pin channel several hundred wires turn onto those tracks, so the
# band's straps stand in groups between the channels, and clear of the pairs between partitions.
set die_height [microns [[[block] getDieArea] yMax]]
set core_south [microns [[[block] getCoreArea] yMin]]
set strap_pitch 75.6

# Strap offsets count from the core's corner to the first strap's centre, and each pair starts
# with VSS. The full TopMetal2 pairs stop below the north strip. TopMetal1 keeps its spacing to
# the partitions' TopMetal1, so a via stack from the rails up to TopMetal2 fits only into the
# strip's upper 7 um, which takes a pair of 2 um straps but not a full pair.
set band_pair_offset [expr {fmod($die_height - $north_strip / 2.0 - 2.5 - $core_south, $strap_pitch)}]
set band_pairs [expr {int(($die_height - $north_strip - 6.5 - $core_south - $band_pair_offset) / $strap_pitch) + 1}]
set strip_pair_offset [expr {$die_height - 6.0 - $core_south}]

# A Metal4 strap under a TopMetal1 strap gets no via stack from either: the rails there lose
# their feed. The Metal4 straps therefore take the offset that keeps them farthest from the
# TopMetal1 pairs between partitions, and the band's TopMetal1 straps stand midway between them.
set pair_offset [expr {$partition_pitch - 3.1}]
set pair_straps {}
for {set x $pair_offset} {$x < $die_width} {set x [expr {$x + $partition_pitch}]} {
  lappend pair_straps $x [expr {$x + 4.0}]
}
set metal4_offset 0.0
set metal4_clearance 0.0
for {set step 0} {$step * 0.1 < $strap_pitch / 2.0} {incr step} {
  set offset [expr {$step * 0.1}]
  set clearance $strap_pitch
  foreach x $pair_straps {
    set phase [expr {fmod($x - $offset, $strap_pitch / 2.0)}]
    set clearance [expr {min($clearance, $phase, $strap_pitch / 2.0 - $phase)}]
  }
  if {$clearance > $metal4_clearance} {
    set metal4_offset $offset
    set metal4_clearance $clearance
  }
}
set band_phase [expr {$metal4_offset + $strap_pitch / 4.0}]

set kept_out {}
foreach partition [instances_of_master $partition_master] {
  set partition_box [$partition getBBox]
  set pins_west {}
  set pins_east {}
  foreach iterm [$partition getITerms] {
    set box [$iterm getBBox]
    if {[$iterm getSigType] eq "SIGNAL" && [$box yMin] - [$partition_box yMin] < [dbu 1.0]} {
      set pins_west [expr {$pins_west eq {} ? [microns [$box xMin]] : min($pins_west, [microns [$box xMin]])}]
      set pins_east [expr {$pins_east eq {} ? [microns [$box xMax]] : max($pins_east, [microns [$box xMax]])}]
    }
  }
  lappend kept_out [list [expr {$pins_west - $strap_channel_margin}] [expr {$pins_east + $strap_channel_margin}]]
  set pair_x [microns [$partition_box xMax]]
  lappend kept_out [list [expr {$pair_x - $strap_pair_margin}] [expr {$pair_x + 20.0 + $strap_pair_margin}]]
}
set strap_groups {}
set group_west 0.0
foreach span [lsort -real -index 0 $kept_out] {
  lassign $span west east
  if {$west - $group_west > $strap_pitch} {
    lappend strap_groups [list $group_west $west]
  }
  set group_west [expr {max($group_west, $east)}]
}
if {$die_width - $group_west > $strap_pitch} {
  lappend strap_groups [list $group_west $die_width]
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach group $strap_groups {
  lassign $group west east
  set first [expr {$west + fmod(fmod($band_phase - $west, $strap_pitch) + $strap_pitch, $strap_pitch)}]
  set count [expr {int(($east - $first - $strap_pitch / 2.0 - 2.2) / $strap_pitch) + 1}]
  if {$count < 1} continue
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch \
    -offset [expr {round($first / 0.005) * 0.005}] -number_of_straps $count
}
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 1.8 -pitch $partition_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -spacing 2.0 -pitch $strap_pitch -offset $band_pair_offset \
  -number_of_straps $band_pairs
add_pdn_stripe -grid core -layer TopMetal2 -width 2.0 -spacing 2.0 -pitch $strap_pitch -offset $strip_pair_offset \
  -number_of_straps 1

# Metal4 straps run the whole band, the pin channels too, since their via stacks to the rails take
# no Metal5 track. They also reach the rails of the north strip above the partitions, which the
# TopMetal1 straps, cut by the partitions, never did, and join the TopMetal2 straps where they cross.
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -pitch $strap_pitch -offset [format %.1f $metal4_offset]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# LANE FIFO GRID
define_pdn_grid -name fifos -macro -cells $fifo_master -halo 0 -voltage_domains CORE
add_pdn_stripe -grid fifos -layer Metal5 -width 2.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid fifos -layers {Metal4 Metal5}
add_pdn_connect -grid fifos -layers {Metal5 TopMetal1}

pdngen -failed_via_report $reports_dir/2_3_pdn.failed_vias.rpt

# SUPPLY PINS
# Only the TopMetal2 straps stay pins of the die.
foreach net_name {VDD VSS} {
  foreach bterm [[[block] findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      if {[llength $kept] > 0} {
        set pin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
}

save_stage 2_3_pdn
