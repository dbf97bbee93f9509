set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
load_stage 2_1_floorplan

replace_scan_flops scan_en

save_stage 2_2_scan_replace
