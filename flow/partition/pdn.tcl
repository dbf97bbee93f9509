set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/partition/settings.tcl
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
# Rails reach the TopMetal1 straps through via stacks. The Metal5 straps join the TopMetal1 straps
# across the rows and lie between two rails (offset half a row), so they block no stack.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 60.48 -offset 17.01
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# REGION BUFFER GRID
# The buffers' supplies are upright Metal4 pins, so Metal5 stripes cross them and meet the
# TopMetal1 straps above.
define_pdn_grid -name buffers -macro -cells $buffer_master -halo 0 -voltage_domains CORE
add_pdn_stripe -grid buffers -layer Metal5 -width 2.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
# Rails and stripes that touch the block's edge come out as pins too. Only the TopMetal1 straps stay
# pins, so the top joins the block from above alone.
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
