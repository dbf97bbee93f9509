set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
load_stage 2_3_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# AXI CLOCK GROUP
# The clk_axi divider, the test-mode clock mux and the AXI registers stay together at the west end,
# beside the AXI pins, so that the AXI clock's lead from the divider's clock pin to its registers
# stays short. The region leaves the southwest corner free for the clock's port buffer. The group is
# made after the scan swap, which replaces the flops.
set band_top [microns [[[lindex [instances_of_master $partition_master] 0] getBBox] yMin]]
set axi_region [odb::dbRegion_create [block] axi_clock]
$axi_region setRegionType INCLUSIVE
odb::dbBox_create $axi_region 0 [dbu $axi_region_bottom] [dbu $axi_region_width] [dbu $band_top]
set axi_group [odb::dbGroup_create $axi_region axi_clock]
set axi_count 0
foreach inst [[block] getInsts] {
  foreach pattern $axi_group_patterns {
    if {[string match $pattern [$inst getName]]} {
      $axi_group addInst $inst
      incr axi_count
      break
    }
  }
}
puts "AXI clock group: $axi_count instances west of x = $axi_region_width um"

# FIRST PLACEMENT
# Only for stitching: the chains are ordered by where this placement puts the flops.
global_placement -density $place_density
save_stage 3_1_place_global

# SCAN CHAINS
source $flow_dir/top/scan_stitch.tcl
save_stage 3_2_scan_stitch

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
