set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
set corner [expr {[info exists ::env(ABSTRACT_CORNER)] ? $::env(ABSTRACT_CORNER) : "slow"}]

# CONSTRAINTS
# The top drives the ports, and a driving cell would be counted into every arc of the view, so the
# views read the flow's constraints without set_driving_cell.
set file [open $::env(SDC_FILE)]
set lines [split [read $file] "\n"]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$::env(SDC_FILE) has no set_driving_cell line to leave out"
}
set view_sdc $results_dir/rop_partition_views_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file [join $kept "\n"]
close $file
set ::env(SDC_FILE) $view_sdc

# ONE CORNER
# Each view is written in a session of its own. With several corners loaded, the fast view takes
# the slow corner's clock-to-output, which hides hold misses at the top.
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_suffix $corner].lib
}
read_db $results_dir/$stage.odb

# The clocks are propagated through the built tree, on the routed parasitics.
set ::clock_tree_built 1
read_constraints
read_spef [corner_spef $stage $corner]

# VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/rop_partition.lef
}
write_timing_model -corner $corner -library_name rop_partition_$corner $results_dir/rop_partition_$corner.lib

# BUDGETS FOR THE TOP'S FLOW
# The mean register clock arrival behind the clock pin at this corner and each port's budget, from
# which the budget view is built.
source $flow_dir/budgets.tcl
set budgets [expand_port_budgets [read_port_budgets [list $view_sdc]] ""]
set budget_file [open $results_dir/rop_partition_$corner.budgets w]
puts $budget_file "period [get_property [get_clocks clk_core] period]"
puts $budget_file "mean [mean_clock_arrival clk_core]"
dict for {port sides} $budgets {
  puts $budget_file "port $port [get_property [get_ports $port] direction] [dict get $sides max] [dict get $sides min]"
}
close $budget_file
