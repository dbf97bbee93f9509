set flow_dir [file dirname [file normalize [info script]]]
set level $::env(CHECK_LEVEL)
source $flow_dir/$level/settings.tcl

# DESIGN
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {$level eq "top"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# A case in tests/cases/ changes the design here, and the check must then fail.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# RESULTS
set failures 0
set passes 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
  } else {
    incr ::failures
    puts "FAIL $message"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc instances_of {pattern} {
  set pairs {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend pairs [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc pin_centre_x {bterm} {
  lassign [pin_box $bterm] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2.0}]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Die edge that a port's pin touches, or "none".
proc pin_side {bterm} {
  set box [pin_box $bterm]
  if {$box eq {}} {
    return none
  }
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  if {$y1 >= [um [$die yMax]] - 0.01} { return north }
  if {$y0 <= [um [$die yMin]] + 0.01} { return south }
  if {$x0 <= [um [$die xMin]] + 0.01} { return west }
  if {$x1 >= [um [$die xMax]] - 0.01} { return east }
  return none
}

# SCAN TRACING
# Buffers and inverter pairs that repairs put on scan nets are passed through, counting inversions.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inverts {inst} {
  return [string match "sg13g2_inv*" [[$inst getMaster] getName]]
}

proc reached_loads {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out_net [[$inst getFirstOutput] getNet]
      if {$out_net ne "NULL"} {
        lappend loads {*}[reached_loads $out_net [expr {$parity ^ [inverts $inst]}]]
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm $parity]
    }
  }
  return $loads
}

# Follows one chain from a net to the next pin that its scan data reaches: a scan flop's SCD,
# the lockup latch's D, a partition's scan input or a scan output port.
proc next_scan_pin {net} {
  set found {}
  foreach item [reached_loads $net] {
    lassign $item term parity
    if {[string match "*dbBTerm*" $term]} {
      if {[string match "scan_out*" [$term getName]]} {
        lappend found [list port $term $parity]
      }
      continue
    }
    set master [[$term getInst] getMaster]
    set pin [[$term getMTerm] getName]
    if {[string match "sg13g2_sdf*" [$master getName]] && $pin eq "SCD"} {
      lappend found [list flop $term $parity]
    } elseif {[$master getName] eq $::scan_lockup_master && $pin eq "D"} {
      lappend found [list latch $term $parity]
    } elseif {[$master isBlock] && [string match "scan_in*" $pin]} {
      lappend found [list block $term $parity]
    }
  }
  return $found
}

# Returns the flops of one chain from a scan input net, in order, and where the chain ended.
proc trace_chain {chain start_net} {
  set flops {}
  set net $start_net
  set ends_in none
  set end_term {}
  while {1} {
    set next [next_scan_pin $net]
    if {[llength $next] != 1} {
      expect 0 "chain $chain: [llength $next] scan pins follow [$net getName] after [llength $flops] flops"
      break
    }
    lassign [lindex $next 0] kind term parity
    expect {$parity == 0} "chain $chain: scan data inverted before [$term getName]"
    if {$kind ne "flop"} {
      set ends_in $kind
      set end_term $term
      break
    }
    set inst [$term getInst]
    if {[lsearch -exact $flops $inst] >= 0} {
      expect 0 "chain $chain: loop at [$inst getName]"
      break
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      expect 0 "chain $chain: [$inst getName] has no Q net"
      break
    }
  }
  return [list $flops $ends_in $end_term]
}

proc check_scan_flops {} {
  set scan_count 0
  foreach inst [$::block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    expect {![regexp {^sg13g2_df} $master]} "[$inst getName] is a flop without scan ($master)"
    if {[string match "sg13g2_sdf*" $master]} {
      incr scan_count
      set enable [[$inst findITerm SCE] getNet]
      set from_port 0
      if {$enable ne "NULL"} {
        set from_port [scan_enable_reaches $enable]
      }
      expect $from_port "[$inst getName] SCE is not driven from scan_en without inversion"
    }
  }
  return $scan_count
}

# Walks back from an SCE net through repeaters to the scan_en port.
proc scan_enable_reaches {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$parity == 0}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set inst [$driver getInst]
    set parity [expr {$parity ^ [inverts $inst]}]
    set net [[input_iterm $inst] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc check_chain_lengths {lengths tolerance} {
  if {[llength $lengths] == 0} {
    return
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  expect {$longest - $shortest <= $tolerance} "chain lengths $lengths differ by more than $tolerance"
  expect {$shortest > 0} "a chain holds no flop"
}

# SPARE CELLS
# The planned set stands fixed, every input on a spare tie cell's net and every output open, out of
# the chains and clear of every macro and its halo.
proc check_spares {halo} {
  set expected 0
  foreach {region x y kind} $::spare_clusters {
    incr expected [llength [dict get $::spare_kinds $kind]]
  }
  set spares 0
  set ties 0
  set loose 0
  set unfixed 0
  set driven 0
  set inside 0
  set macro_zones {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_zones [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*" $name]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      incr unfixed
    }
    set box [$inst getBBox]
    foreach zone $macro_zones {
      lassign $zone x0 y0 x1 y1
      if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
        incr inside
      }
    }
    if {[string match "spare_tie_*" $name]} {
      incr ties
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && ![string match "spare_*" [[$load getInst] getName]]} {
              incr loose
            }
          }
          if {[llength [[$iterm getNet] getBTerms]] > 0} {
            incr loose
          }
        }
      }
      continue
    }
    incr spares
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set tied 0
        if {$net ne "NULL"} {
          foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [string match "spare_tie_*" [[$source getInst] getName]]} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          incr loose
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr driven
      }
    }
  }
  expect {$spares == $expected} "$spares spare cells, the settings plan $expected"
  expect {$ties > 0} "no spare tie cell"
  expect {$unfixed == 0} "$unfixed spare cells are not fixed"
  expect {$loose == 0} "$loose spare inputs or tie loads are not on the spares' own tie nets"
  expect {$driven == 0} "$driven spare outputs drive a load"
  expect {$inside == 0} "$inside spare cells lie inside a macro's halo"
  puts "spare cells $spares, tie cells $ties"
}

# ROUTING SETTINGS AND PIN LAYERS
proc check_layers {} {
  expect {[layer_number $::max_signal_layer] <= [layer_number Metal5]} "signal layers reach $::max_signal_layer, above Metal5"
  expect {[layer_number $::min_signal_layer] >= [layer_number Metal1]} "signal layers start at $::min_signal_layer"
  foreach bterm [$::block getBTerms] {
    set type [$bterm getSigType]
    set layers [pin_layers $bterm]
    if {$type in {POWER GROUND}} {
      expect {$layers eq [list $::supply_pin_layer]} "supply pin [$bterm getName] on $layers, not $::supply_pin_layer"
    } else {
      foreach layer $layers {
        expect {[layer_number $layer] <= [layer_number Metal5]} "pin [$bterm getName] on $layer, above Metal5"
      }
    }
  }
}

proc check_placed {} {
  set unplaced 0
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  expect {$unplaced == 0} "$unplaced instances are not placed"
}

# PARTITION
proc check_partition {} {
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  expect {[near $width [expr {$::core_sites * $::site_width}] 0.001]} "block is $width um wide, not [expr {$::core_sites * $::site_width}]"
  expect {[near $width 1740.0 0.001]} "block width $width um differs from 1740 um"
  expect {[near [um [$core dx]] $width 0.001]} "core and die differ in width"
  expect {[near [um [$core yMin]] [expr {[um [$die yMin]] + $::edge_margin}] 0.001]
    && [near [um [$core yMax]] [expr {[um [$die yMax]] - $::edge_margin}] 0.001]} "rows do not stop $::edge_margin um inside the south and north edges"
  set rows [expr {$height / $::row_height}]
  expect {[near $rows [expr {round($rows)}] 0.001]} "height $height um is not a whole number of rows"

  # Utilization
  expect {[near $::target_utilization 0.53 0.0001]} "settings aim at utilization $::target_utilization, not 0.53"
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "utilization %.2f%%" [expr {100.0 * $utilization}]]
  # The clock tree and timing repairs still add up to a tenth of the cell area after placement.
  expect {$utilization <= 0.53 && $utilization >= 0.47} [format "utilization %.1f%% is outside 47 to 53%%" [expr {100.0 * $utilization}]]

  # Region buffers
  set buffers [instances_of $::buffer_master]
  expect {[llength $buffers] == 2} "[llength $buffers] region buffers, expected 2"
  if {[llength $buffers] == 2} {
    lassign $buffers west east
    foreach buffer $buffers {
      expect {[$buffer getOrient] eq $::buffer_orientation && $::buffer_orientation eq "MX"} "[$buffer getName] is [$buffer getOrient], not MX"
      expect {[$buffer getPlacementStatus] in {FIRM FIXED LOCKED COVER}} "[$buffer getName] is not fixed"
      expect {[um [[$buffer getBBox] yMin]] == [um [$core yMin]]} "[$buffer getName] is not flush with the south core edge"
    }
    expect {[um [[$west getBBox] xMin]] == [um [$core xMin]]} "[$west getName] is not flush with the west core edge"
    expect {[um [[$east getBBox] xMax]] == [um [$core xMax]]} "[$east getName] is not flush with the east core edge"
    check_keepouts $west $east
  }

  # Drain pins
  for {set pair 0} {$pair < 16} {incr pair} {
    set low [expr {max(0.0, 110.0 * $pair - 10.0)}]
    set high [expr {min(1740.0, 110.0 * $pair + 100.0)}]
    set names [list "drain_valid\[$pair\]" "drain_ready\[$pair\]"]
    for {set bit [expr {25 * $pair + 24}]} {$bit >= 25 * $pair} {incr bit -1} {
      lappend names "drain_hit\[$bit\]"
    }
    set previous -1.0
    foreach name $names {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        expect 0 "port $name is missing"
        continue
      }
      expect {[pin_side $bterm] eq "north"} "$name is on the [pin_side $bterm] edge, not north"
      lassign [pin_box $bterm] x0 y0 x1 y1
      expect {$x0 >= $low && $x1 <= $high} "$name at x $x0 to $x1 is outside $low to $high"
      expect {$x0 > $previous} "$name is out of column order"
      set previous $x0
    }
  }

  # South pins
  set channel_low [expr {[um [[$west getBBox] xMax]] + $::buffer_halo}]
  set channel_high [expr {[um [[$east getBBox] xMin]] - $::buffer_halo}]
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match "drain_*" $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    expect {[pin_side $bterm] eq "south"} "$name is on the [pin_side $bterm] edge, not south"
    lassign [pin_box $bterm] x0 y0 x1 y1
    expect {$x0 >= $channel_low && $x1 <= $channel_high} "$name at x $x0 is outside the channel $channel_low to $channel_high"
  }
  set clock [$::block findBTerm clk_core]
  expect {[near [pin_centre_x $clock] [expr {($channel_low + $channel_high) / 2.0}] 5.0]} "clk_core is not at the channel centre"

  # Scan
  expect {$::scan_chains == 8} "settings give $::scan_chains chains, not 8"
  set scan_count [check_scan_flops]
  set covered {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      expect 0 "port scan_in\[$chain\] is missing"
      continue
    }
    lassign [trace_chain $chain [$port getNet]] flops ends_in end_term
    expect {$ends_in eq "latch"} "chain $chain ends in $ends_in, not the lockup latch"
    if {$ends_in eq "latch"} {
      set reaches [next_scan_pin [[[$end_term getInst] findITerm Q] getNet]]
      set to_port [expr {[llength $reaches] == 1 && [lindex $reaches 0 0] eq "port" && [[lindex $reaches 0 1] getName] eq "scan_out\[$chain\]"}]
      expect $to_port "chain $chain's lockup latch does not drive scan_out\[$chain\]"
    }
    if {[llength $flops] > 0} {
      expect {![string match $::scan_sync_pattern [[lindex $flops end] getName]]} "chain $chain ends on synchroniser [[lindex $flops end] getName]"
    }
    lappend covered {*}$flops
    lappend lengths [llength $flops]
  }
  expect {[llength [lsort -unique $covered]] == $scan_count} "chains hold [llength [lsort -unique $covered]] of $scan_count scan flops"
  check_chain_lengths $lengths 2
  puts "scan chains $lengths"
}

# No standard cell may sit within the halo on the buffers' inner sides.
proc check_keepouts {west east} {
  set halo $::buffer_halo
  expect {[near $halo 10.0 0.001]} "settings give a halo of $halo um, not 10"
  set zones {}
  foreach buffer [list $west $east] {
    set box [$buffer getBBox]
    lappend zones [list [expr {[um [$box xMin]] - $halo}] [um [$box yMin]] [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
  set intruders 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
        incr intruders
      }
    }
  }
  expect {$intruders == 0} "$intruders cells lie inside a region buffer's halo"
}

# TOP
proc check_top {} {
  set die [$::block getDieArea]
  set die_top [um [$die yMax]]
  expect {[near [um [$die dx]] 7040.0 0.001]} "die is [um [$die dx]] um wide, not 7040"

  # Partitions
  set partitions [instances_of $::partition_master]
  expect {[llength $partitions] == 4} "[llength $partitions] partitions, expected 4"
  set index 0
  foreach partition $partitions {
    set box [$partition getBBox]
    expect {[near [um [$box xMin]] [expr {10.0 + 1760.0 * $index}] 0.001]} "[$partition getName] at x [um [$box xMin]], not [expr {10 + 1760 * $index}]"
    expect {[near [um [$box yMax]] [expr {$die_top - 10.0}] 0.001]} "[$partition getName] top edge is not 10 um below the die"
    expect {[$partition getOrient] eq "R0"} "[$partition getName] is [$partition getOrient], not R0"
    incr index
  }

  # Lane FIFOs
  set fifos [instances_of $::fifo_master]
  expect {[llength $fifos] == 4} "[llength $fifos] lane FIFOs, expected 4"
  if {[llength $fifos] == 4} {
    set low [um [[[lindex $fifos 0] getBBox] xMin]]
    set high [um [[[lindex $fifos 3] getBBox] xMax]]
    expect {[near [expr {($low + $high) / 2.0}] [expr {[um [$die dx]] / 2.0}] 1.0]} "lane FIFOs are not centred"
    foreach fifo $fifos {
      expect {[$fifo getOrient] eq "MX"} "[$fifo getName] is [$fifo getOrient], not MX"
      expect {[um [[$fifo getBBox] yMin]] <= [um [$die yMin]] + $::fifo_south_gap + 0.001} "[$fifo getName] is not along the south edge"
    }
  }

  # Ports
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match "drain_*" $name]} {
      expect {$side eq "north"} "$name is on the $side edge, not north"
      check_drain_port $bterm $die_top
    } elseif {[string match "lane_*" $name]} {
      expect {$side eq "south"} "$name is on the $side edge, not south"
      check_lane_port $bterm $fifos
    } elseif {$name eq "clk_core"} {
      lassign [pin_box $bterm] x0 y0 x1 y1
      expect {($side eq "west" && $y0 <= 50.0) || ($side eq "south" && $x0 <= 50.0)} "clk_core is not at the southwest corner"
    } elseif {[regexp {^(s_axi_|axi_aclk|bx_strobe|rst_n|scan_|test_mode)} $name]} {
      expect {$side eq "west"} "$name is on the $side edge, not west"
    } else {
      expect 0 "$name has no side in the floorplan"
    }
  }

  # Scan
  set scan_count [check_scan_flops]
  set covered {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      expect 0 "port scan_in\[$chain\] is missing"
      continue
    }
    # The scan input leads straight into the first partition, as in the RTL.
    lassign [trace_chain $chain [$port getNet]] flops ends_in end_term
    foreach partition $partitions {
      expect {[llength $flops] == 0} "chain $chain passes [llength $flops] top flops ahead of [$partition getName]"
      set ok [expr {$ends_in eq "block" && [$end_term getInst] eq $partition && [[$end_term getMTerm] getName] eq "scan_in\[$chain\]"}]
      expect $ok "chain $chain does not enter [$partition getName] at scan_in\[$chain\]"
      if {!$ok} {
        break
      }
      set exit_net [[$partition findITerm "scan_out\[$chain\]"] getNet]
      lassign [trace_chain $chain $exit_net] flops ends_in end_term
    }

    # The top's segment follows the last partition and ends at the chain's output port.
    expect {$ends_in eq "port" && [$end_term getName] eq "scan_out\[$chain\]"} "chain $chain does not run from the last partition to scan_out\[$chain\]"
    expect {[llength $flops] > 0} "chain $chain holds no top flop"
    if {[llength $flops] > 0} {
      expect {![string match $::scan_sync_pattern [[lindex $flops end] getName]]} "chain $chain's top segment ends on synchroniser [[lindex $flops end] getName]"
      expect {[um [lindex [[lindex $flops 0] getLocation] 0]] > [um [lindex [[lindex $flops end] getLocation] 0]]} "chain $chain's top segment does not run west"
    }
    lappend covered {*}$flops
    lappend lengths [llength $flops]
  }
  expect {[llength [lsort -unique $covered]] == $scan_count} "chains hold [llength [lsort -unique $covered]] of $scan_count scan flops"
  check_chain_lengths $lengths 2
  puts "scan chains (top segments) $lengths"
}

# A drain port sits straight above the partition pin that its buffer in the north strip drives.
proc check_drain_port {bterm die_top} {
  set name [$bterm getName]
  set net [$bterm getNet]
  set buffer {}
  set partition_pin {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set buffer $inst
    } elseif {[[$inst getMaster] isBlock]} {
      set partition_pin $iterm
    }
  }
  if {$buffer eq {}} {
    expect 0 "$name has no buffer of its own"
    return
  }
  expect {[llength [$net getITerms]] == 1} "$name drives more than its buffer"
  expect {[um [[$buffer getBBox] yMin]] >= $die_top - $::north_strip - 0.001} "buffer of $name is outside the north strip"
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [[$buffer getFirstOutput] getNet]
  } else {
    set inner [[input_iterm $buffer] getNet]
  }
  foreach iterm [$inner getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq {}} {
    expect 0 "$name reaches no partition pin"
    return
  }
  set box [$partition_pin getBBox]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  expect {[near [pin_centre_x $bterm] $pin_x 2.0]} "$name at x [pin_centre_x $bterm] is not above its partition pin at $pin_x"
}

proc check_lane_port {bterm fifos} {
  if {![regexp {\[(\d+)\]} [$bterm getName] -> bit]} {
    return
  }
  if {[string match "lane_data*" [$bterm getName]]} {
    set lane [expr {$bit / 66}]
  } else {
    set lane $bit
  }
  set fifo [lindex $fifos $lane]
  if {$fifo eq {}} {
    return
  }
  set x [pin_centre_x $bterm]
  set box [$fifo getBBox]
  expect {$x >= [um [$box xMin]] && $x <= [um [$box xMax]]} "[$bterm getName] is not in front of lane FIFO $lane"
}

# RUN
check_placed
check_layers
if {$level eq "partition"} {
  check_partition
  check_spares $::buffer_halo
} else {
  check_top
  check_spares $::fifo_halo
}
puts "floorplan check: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
