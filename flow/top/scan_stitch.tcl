source $flow_dir/scan.tcl

# Each chain runs through the top's flops first and then enters the first partition.
set first_partition [lindex [instances_of_master $partition_master] 0]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end_pin [chain_end_pin "scan_in\[$chain\]"]
  if {[$end_pin getInst] ne $first_partition || [[$end_pin getMTerm] getName] ne "scan_in\[$chain\]"} {
    error "scan_in\[$chain\] does not lead to [$first_partition getName]"
  }
}

stitch_scan_chains $scan_chains $scan_sync_pattern
