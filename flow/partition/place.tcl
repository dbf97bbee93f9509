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
