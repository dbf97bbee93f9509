set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
load_stage 2_3_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# AXI CLOCK SOURCE
# The clk_axi divider and the test-mode clock mux are fixed side by side at the west end, where the
# AXI registers gather between them and the AXI pins, so that the AXI clock's lead from the
# divider's clock pin to its registers stays short. A fence around the registers packed them
# against its edge, and the global route overflowed there.
set clock_row {}
foreach row [[block] getRows] {
  set row_y [microns [lindex [$row getOrigin] 1]]
  if {$row_y <= $axi_clock_y && ($clock_row eq {} || $row_y > [microns [lindex [$clock_row getOrigin] 1]])} {
    set clock_row $row
  }
}
set x [expr {round($axi_clock_x / $site_width) * $site_width}]
foreach pattern $axi_clock_patterns {
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setOrient [$clock_row getOrient]
      $inst setLocation [dbu $x] [lindex [$clock_row getOrigin] 1]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
      puts "AXI clock source: [$inst getName] at [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]"
    }
  }
}

# FIRST PLACEMENT
# Only for stitching: the chains are ordered by where this placement puts the flops.
global_placement -density $place_density
save_stage 3_1_place_global

# SCAN CHAINS
source $flow_dir/top/scan_stitch.tcl
save_stage 3_2_scan_stitch

# PORT BUFFERS
# Every switching port meets a buffer of its own. The drain ports have theirs in the north strip
# from the floorplan. Every other port gets one here, between the port and its net, placed at the
# pin and kept by dont_touch through the later repairs. The forwarded AXI clock gets its buffer on
# the port alone, so the AXI registers' clock net is left as the tree stage expects it. An unread
# input gets none.
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $name eq "clk_core" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 0} {
    continue
  }
  if {[llength $pins] == 1 && [string match "sg13g2_buf_*" [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    continue
  }
  # The port keeps its net, whose name the netlist gives the port, and the cells move to a new one.
  set base [string map {[ _ ] {}} $name]
  set inner [odb::dbNet_create [block] "${base}_buffered"]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create [block] $port_buffer_master "port_buffer_$base"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
global_connect

# TIMING-DRIVEN PLACEMENT
# Routability-driven as well: the level-1 merge nodes' payload buses met their registers in one
# gcell column, and the first global route overflowed there by one Metal3 track.
global_placement -timing_driven -routability_driven -incremental -density $place_density
estimate_parasitics -placement

# The scan enable is under case analysis in the functional constraints, so its tree needs -case_ports.
repair_design -case_ports

# The scan enable runs 7 mm to the last partition, and the long nets' last drivers came out small.
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source $flow_dir/reports.tcl
report_placement $reports_dir/3_3_place
save_stage 3_3_place
write_verilog $results_dir/3_3_place.v
check_flow_rules $reports_dir/3_3_place
