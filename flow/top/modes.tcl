# SHIFT MODE HOLD
# In scan shift the AXI registers take clk_core through the clock mux's core input, ahead of the
# divided clock, and the divider's own flop leads every other flop. Each repair step repairs hold once
# more under the shift constraints, which replace the functional clocks and case analysis, and then
# reads the functional constraints again. The parasitics are estimated or read anew after each read,
# by the script that the step passes.
proc repair_shift_hold {hold_margin parasitics} {
  set func_sdc $::env(SDC_FILE)
  set shift_sdc [file join [file dirname $::flow_dir] constraints rop_top_shift.sdc]
  if {[info exists ::env(SHIFT_SDC_FILE)]} {
    set shift_sdc $::env(SHIFT_SDC_FILE)
  }

  delete_clock [all_clocks]
  unset_case_analysis [get_ports test_mode]
  set ::env(SDC_FILE) $shift_sdc
  read_constraints
  uplevel #0 $parasitics
  puts [format "Shift mode before repair: hold %.3f ns" [sta::worst_slack -min]]
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  puts [format "Shift mode after repair: hold %.3f ns" [sta::worst_slack -min]]

  delete_clock [all_clocks]
  unset_case_analysis [get_ports test_mode]
  set ::env(SDC_FILE) $func_sdc
  read_constraints
  uplevel #0 $parasitics
}
