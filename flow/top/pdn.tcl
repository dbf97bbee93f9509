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
# TopMetal2 straps run the whole width and join the partitions' TopMetal1 pins. One pair of them
# lies in the north strip. TopMetal1 pairs in the channels between partitions feed the strip's rails,
# and the band has its own TopMetal1 straps, which feed the rails directly. The band has no Metal5
# straps, since its horizontal tracks are what its routes run short of. Each TopMetal1 strap reaches
# the rails by a via stack on every row, which takes horizontal tracks on Metal3 and Metal5 along its
# whole length. Under a partition's pin channel several hundred wires turn onto those tracks, so the
# band's straps stand in groups between the channels, and clear of the pairs between partitions.
set die_height [microns [[[block] getDieArea] yMax]]
set strap_pitch 75.6
set strip_offset [expr {fmod($die_height - $north_strip / 2.0 - 2.5, $strap_pitch)}]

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
  set count [expr {int(($east - $west - $strap_pitch / 2.0 - 2.2) / $strap_pitch) + 1}]
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch \
    -offset [expr {round($west / 0.005) * 0.005}] -number_of_straps $count
}
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 1.8 -pitch $partition_pitch -offset [expr {$partition_pitch - 3.1}]
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -spacing 2.0 -pitch $strap_pitch -offset $strip_offset

# Metal4 straps run the whole band, the pin channels too, since their via stacks to the rails take
# no Metal5 track. They also reach the rails of the north strip above the partitions, which the
# TopMetal1 straps, cut by the partitions, never did, and join the TopMetal2 straps where they cross.
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -pitch $strap_pitch -offset 18.9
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
