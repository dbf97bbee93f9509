source $flow_dir/scan.tcl

# CHAIN ENTRY
# Each chain passes the four partitions as the RTL wires them, leaves the last one and then runs
# west through the top's flops to its scan_out port on the west edge. Only the scan_out ports are
# rewired, never a partition pin.
set partitions [instances_of_master $partition_master]
set last_partition [lindex $partitions end]
foreach partition $partitions {
  if {[inst_x $partition] > [inst_x $last_partition]} {
    error "[$last_partition getName] is not the eastmost partition"
  }
}

set chain_starts {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [[block] findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] ne $last_partition || [[$driver getMTerm] getName] ne "scan_out\[$chain\]"} {
    error "scan_out\[$chain\] is not driven by [$last_partition getName]"
  }
  dict set chain_starts $chain [$port getNet]
}

# BANDS
# The top's flops are cut into bands of equal count from south to north, and the chains take them
# in the order of their scan_out ports up the west edge. Within a band a chain snakes north and
# south across strips of about one flop spacing, from the east end to the west end.
proc band_order {flops} {
  set xs [lmap flop $flops {inst_x $flop}]
  set ys [lmap flop $flops {inst_y $flop}]
  set east [tcl::mathfunc::max {*}$xs]
  set area [expr {max(1.0, ($east - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set strip [expr {max(4.0, sqrt($area / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    set column [expr {int(floor(($east - [inst_x $flop]) / $strip))}]
    set y [inst_y $flop]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# A chain must not end on a synchroniser's first stage, nor on the clk_axi divider, whose output
# would then run to the scan_out port buffer and be rebuffered ahead of the clock mux. Nor may it end
# on an AXI register: in shift these take clk_core through the clock mux, ahead of the other flops,
# and scan_out then missed its hold at the fast corner by 0.064 ns. The last flop that matches none
# of them moves to the end.
proc keep_off_chain_end {ordered patterns} {
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $ordered $index] getName]
    if {[llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]] == 0} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of a chain matches one of $patterns"
  }
  set flop [lindex $ordered $index]
  return [concat [lreplace $ordered $index $index] [list $flop]]
}

# CLOCK GROUPS
# In shift, the AXI registers and the divider take clk_core through the clock mux ahead of the core's
# free registers, and the gated registers lie after the free ones of their tree. A link into a later
# flop needs hold buffers for the difference, so each band takes its flops from the latest group to
# the earliest: gated core, free core, gated AXI, then free AXI and the divider.
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {[string match $::divider_pattern [$flop getName]]} {
    return 3
  }
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  if {[string match $::clock_mux_pattern [$source getName]]} {
    return 3
  }
  if {[[$source getMaster] getName] eq $::clock_gate_master} {
    set gate_net [[$source findITerm CLK] getNet]
    set gate_driver [$gate_net getFirstOutput]
    if {$gate_driver ne "NULL" && [string match $::clock_mux_pattern [[$gate_driver getInst] getName]]} {
      return 2
    }
    return 0
  }
  return 1
}

proc group_order {flops} {
  set ordered {}
  foreach group {0 1 2 3} {
    set members [lmap flop $flops {expr {[clock_group $flop] == $group ? $flop : [continue]}}]
    if {[llength $members]} {
      lappend ordered {*}[band_order $members]
    }
  }
  return $ordered
}

set axi_register_pattern "u_reg_block.u_axi_slave.*"
set flops {}
foreach inst [[block] getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
    lappend flops [list [inst_y $inst] $inst]
  }
}
set flops [lmap item [lsort -real -index 0 $flops] {lindex $item 1}]

set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ports [list [lindex [bterm_location [[block] findBTerm "scan_out\[$chain\]"]] 1] $chain]
}
set chains [lmap item [lsort -real -index 0 $ports] {lindex $item 1}]

# STITCHING
# The net from the last partition is renamed, so that the name scan_out stays with the port.
set total [llength $flops]
set band 0
set lengths {}
foreach chain $chains {
  set first [expr {$total * $band / $scan_chains}]
  set last [expr {$total * ($band + 1) / $scan_chains - 1}]
  set ordered [group_order [lrange $flops $first $last]]
  set ordered [keep_off_chain_end $ordered [list $scan_sync_pattern {*}$axi_clock_patterns $axi_register_pattern]]

  set port [[block] findBTerm "scan_out\[$chain\]"]
  set previous_net [dict get $chain_starts $chain]
  $port disconnect
  $previous_net rename "scan_chain${chain}_entry"
  set index 0
  foreach flop $ordered {
    [$flop findITerm SCD] connect $previous_net
    set q [$flop findITerm Q]
    set previous_net [$q getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create [block] "scan_chain${chain}_$index"]
      $q connect $previous_net
    }
    incr index
  }
  $port connect $previous_net

  dict set lengths $chain [llength $ordered]
  incr band
}
puts "Scan: $total flops in $scan_chains chains after [$last_partition getName], lengths [dict values $lengths]"
