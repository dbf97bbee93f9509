proc report_placement {prefix} {
  set period 8.333
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set cell_count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
  }
  set file [open $prefix.txt w]
  puts $file [format "cells %d" $cell_count]
  puts $file [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $core_area}]]
  puts $file [format "setup_wns_ns %.3f" $worst]
  puts $file [format "setup_tns_ns %.3f" $total]
  puts $file [format "hold_wns_ns %.3f" $hold]
  puts $file [format "setup_wns_pct_of_period %.2f" [expr {100.0 * $worst / $period}]]
  puts $file [format "setup_wns_within_5pct %s" [expr {$worst >= -0.05 * $period ? "yes" : "no"}]]
  close $file
  puts "Placement: [string trim [exec cat $prefix.txt]]"
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
}

# FLOW RULES
# The flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
# an unconnected supply pin.
proc check_flow_rules {prefix} {
  set faults {}

  foreach line [split $::sdc_messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend faults "constraints: $line"
    }
  }

  # An output port on which a generated clock starts (a forwarded clock) takes no output delay, since
  # the timer drops it there, so it is left out of both the missing delay and unconstrained lists.
  set clock_ports {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
          lappend clock_ports [get_full_name $source]
        }
      }
    }
  }
  sta::redirect_string_begin
  check_setup -verbose
  set setup_text [sta::redirect_string_end]
  set heading {}
  set items {}
  foreach line [split $setup_text "\n"] {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {![regexp {^\s} $line]} {
      set heading [string trim $line]
      dict set items $heading {}
      continue
    }
    dict lappend items $heading [string trim $line]
  }
  # A spare flop's clock is tied, so the timer lists it as unclocked and nothing else.
  set spare_clocks 0
  dict for {heading names} $items {
    if {[llength $names] == 0} {
      lappend faults "check_setup: $heading"
    }
    foreach name $names {
      if {[regexp {unclocked register} $heading] && [string match "spare_*/CLK" $name]} {
        incr spare_clocks
        continue
      }
      if {$name ni $clock_ports || ![regexp {missing set_output_delay|unconstrained endpoint} $heading]} {
        lappend faults "check_setup: $heading $name"
      }
    }
  }

  set die [[block] getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "macro $name lies outside the die"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
  }

  set open_supplies 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        if {$open_supplies <= 5} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }

  set file [open $prefix.flow_rules.txt w]
  puts $file $setup_text
  puts $file "$spare_clocks tied clock pins of spare flops left out"
  foreach fault $faults {
    puts $file "FAIL $fault"
  }
  close $file
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "FAIL $fault"
    }
    error "[llength $faults] flow rule faults, see $prefix.flow_rules.txt"
  }
}
