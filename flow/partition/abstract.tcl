set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_3_place"}]

# The views can take constraints without the ports' driving cells, since the top drives the ports.
if {[info exists ::env(ABSTRACT_SDC_FILE)]} {
  set ::env(SDC_FILE) $::env(ABSTRACT_SDC_FILE)
}
load_stage $stage
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results_dir/rop_partition.lef
write_timing_model -library_name rop_partition $results_dir/rop_partition_slow.lib
