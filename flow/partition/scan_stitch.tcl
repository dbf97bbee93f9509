source $flow_dir/scan.tcl

stitch_scan_chains $scan_chains $scan_sync_pattern

# CHAIN ENDS
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end_master [[[[[block] findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  if {[[$end_master getMaster] getName] ne $scan_lockup_master} {
    error "scan_out\[$chain\] is not driven by a lockup latch"
  }
}
