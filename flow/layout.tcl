# CORNERS
# Clock tree, routing and finishing repair at both corners: slow for setup, fast for hold.
set corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

proc partition_library {corner} {
  if {$corner eq "slow"} {
    return $::env(PARTITION_LIB)
  }
  if {[info exists ::env(PARTITION_LIB_FAST)]} {
    return $::env(PARTITION_LIB_FAST)
  }
  return [string map {_slow.lib _fast.lib} $::env(PARTITION_LIB)]
}

proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_[dict get $::corner_suffix $corner].lib
    foreach master $::sram_masters {
      read_liberty -corner $corner $::sram_dir/lib/${master}_[dict get $::sram_suffix $corner].lib
    }
    if {[info exists ::env(PARTITION_LIB)]} {
      read_liberty -corner $corner [partition_library $corner]
    }
  }
}

proc load_corner_stage {name} {
  read_corner_libraries
  read_db $::results_dir/$name.odb
  read_constraints
  set_wire_values {slow fast}
}

# HOLD REPAIR
# Options of the hold repair that the build passes in HOLD_REPAIR_OPTIONS, for the router in use.
proc hold_repair_options {} {
  if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
    return $::env(HOLD_REPAIR_OPTIONS)
  }
  return {}
}

# DEAD CELLS
# A repair that rebuilds a net can leave the net's old buffer driving nothing but an antenna diode.
# Such buffers and inverters go, with the diodes on their outputs, until none is left.
proc remove_dead_cells {diode_cell} {
  set removed 0
  while 1 {
    set dead {}
    foreach inst [[block] getInsts] {
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set diodes {}
      set live 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set live 1
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          } elseif {[[[$load getInst] getMaster] getName] eq $diode_cell} {
            lappend diodes [$load getInst]
          } else {
            set live 1
          }
        }
      }
      if {!$live} {
        lappend dead $inst {*}$diodes
      }
    }
    if {[llength $dead] == 0} {
      return $removed
    }
    foreach inst $dead {
      if {![string match "*$diode_cell" [[$inst getMaster] getName]]} {
        incr removed
      }
      delete_instance [get_cells [$inst getName]]
    }
  }
}

# ROUTING RULES
# Metal2 and Metal3 carry most pin access, so they keep the larger share of their tracks free for
# the detailed router. The layer values follow the kit's notes on large blocks.
proc set_routing_rules {min_layer max_layer {metal2_adjustment 0.65}} {
  set_routing_layers -signal $min_layer-$max_layer
  set_global_routing_layer_adjustment Metal2 $metal2_adjustment
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$max_layer 0.15
}

# EXTRACTION
# The timer gets the extracted parasitics through SPEF files. A short already fails the stage's
# checks, so extraction goes on past it to report timing. The nominal file is the hand-off's. Each
# corner reads a copy whose capacitance unit carries the corner's factor, as sign-off's files do.
proc extract_stage {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $::results_dir/$name.spef
  foreach corner {slow fast} {
    write_corner_spef $name $corner
  }
  read_stage_spef $name
}

proc corner_spef {name corner} {
  if {[dict get $::corner_capacitance $corner] == 1.0} {
    return $::results_dir/$name.spef
  }
  return $::results_dir/${name}_$corner.spef
}

proc write_corner_spef {name corner} {
  set source [open $::results_dir/$name.spef]
  set target [open [corner_spef $name $corner] w]
  set factor [dict get $::corner_capacitance $corner]
  set scaled 0
  while {!$scaled && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
    }
    puts $target $line
  }
  if {!$scaled} {
    error "$name.spef has no *C_UNIT line"
  }
  fcopy $source $target
  close $source
  close $target
}

proc read_stage_spef {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $name $corner]
  }
}

# STAGE REPORTS
proc stage_figures {} {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set figures setup_wns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set figures setup_tns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    dict set figures hold_wns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    dict set figures hold_tns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set cells 0
  set buffers 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match "sg13g2_fill*" [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    if {[string match "sg13g2_buf_*" [$master getName]] || [string match "sg13g2_dlygate*" [$master getName]]} {
      incr buffers
    }
  }
  dict set figures cells $cells
  dict set figures buffers $buffers
  dict set figures utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]
  return $figures
}

# Clock pins of registers and macros: worst slew, and the spread of late arrivals (slow corner) and
# early arrivals (fast corner). With a clock named, only the pins of that clock alone count, since a
# divided clock's arrivals hold its own edges.
proc clock_pin_figures {{clock_name ""}} {
  set worst_slew 0.0
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins] {
    if {$clock_name ne "" && [lmap clock [get_property $pin clocks] {get_name $clock}] ne [list $clock_name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  return [list clock_pins [llength $late] clock_slew_max_ns [format %.3f $worst_slew] \
    clock_late_min_ns [format %.3f [lindex $late 0]] clock_late_max_ns [format %.3f [lindex $late end]] \
    clock_early_min_ns [format %.3f [lindex $early 0]] clock_early_max_ns [format %.3f [lindex $early end]]]
}

proc report_stage {name {extra {}}} {
  set prefix $::reports_dir/$name
  set figures [dict merge [stage_figures] $extra]
  set file [open $prefix.txt w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
  puts "$name: [string map {"\n" ", "} [string trim [exec cat $prefix.txt]]]"
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
}

# Violations left in the router's report, one "violation type" line each.
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {violation type} [read $file]]
  close $file
  return $count
}

# Global route that keeps its log and returns the overflow of the final congestion report. With an
# overflow the route is kept, so that the report can be read.
proc global_route_overflow {congestion_report} {
  sta::redirect_string_begin
  set failed [catch {global_route -verbose -allow_congestion -congestion_report_file $congestion_report} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "global route printed no congestion total"
  }
  return $overflow
}

proc check_overflow {overflow congestion_report} {
  if {$overflow != 0} {
    save_stage 5_1_grt_failed
    error "global route overflows on $overflow gcell edges, see $congestion_report"
  }
}

proc open_supply_pins {} {
  set count 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# ECO BOOKKEEPING
# An instance's place, master, orientation and nets. A net on a changed instance is routed again.
proc instance_place {inst} {
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}}]
  return [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] $nets]
}

proc instance_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [instance_place $inst]
  }
  return $places
}

proc touched_nets {before} {
  set nets {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_place $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc unchanged_instances {before} {
  set unchanged {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [instance_place $inst]} {
      lappend unchanged $inst
    }
  }
  return $unchanged
}
