source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set check "CLOCK TREE"
set design [flat_load $check]
set corner [dict get $design corner]
set mode [dict get $design mode]

# LIMITS
# The specification's clock targets, over the flops, latches and SRAMs of both levels.
set insertion_limit 5.1
set skew_limit 0.6
set clocks {clk_core clk_axi}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    flat_fail $check "the $mode constraints define no clock $clock"
  }
}

# SINK ARRIVALS
# The insertion of a sink is the late arrival, derates included, of the clock edge launched by a
# rising edge at clk_core. A divided clock's edge counts from that port through its divider.
proc sink_insertion {pin} {
  with_output_to_variable text {
    report_arrival -digits 4 $pin
  }
  set insertion ""
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$clock ni $::clocks} {
      continue
    }
    foreach late [list $rise_late $fall_late] {
      if {[string is double -strict $late] && ($insertion eq "" || $late > $insertion)} {
        set insertion $late
      }
    }
  }
  return $insertion
}

# Registers that feed a generated clock's source pin (the divider ahead of the clock mux).
set divider_pins {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
      lappend divider_pins [get_full_name $pin]
    }
  }
}

set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
  flat_fail $check "no register clock pins in the design"
}
# A register whose output is a clock (the divider) is tapped early on purpose, so it counts for
# insertion but not for skew.
# A spare flop's clock pin is tied, so it is no sink. Any other register without an arrival fails.
set arrivals {}
set dividers {}
set unclocked {}
set spare_flops 0
set sram_sinks 0
foreach pin $sinks {
  set insertion [sink_insertion $pin]
  set name [get_full_name $pin]
  if {$insertion eq "" && [regexp {(^|/)spare_[a-z]+\d*_\d+_\d+/CLK$} $name]} {
    incr spare_flops
    continue
  }
  if {$insertion eq ""} {
    lappend unclocked $name
    continue
  }
  if {$name in $divider_pins} {
    lappend dividers [list $insertion $name]
    continue
  }
  if {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
    incr sram_sinks
  }
  lappend arrivals [list $insertion $name]
}
if {[llength $arrivals] == 0} {
  flat_fail $check "no sink has an arrival of [join $clocks { or }]"
}

# FIGURES
set ranked [lsort -real -index 0 $arrivals]
set earliest [lindex $ranked 0]
set latest [lindex $ranked end]
foreach divider $dividers {
  if {[lindex $divider 0] > [lindex $latest 0]} {
    set latest $divider
  }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set level_counts [dict create top 0]
foreach instance [dict get $design instances] {
  dict set level_counts $instance 0
}
set level_range {}
foreach entry $arrivals {
  lassign $entry insertion name
  set level top
  foreach instance [dict get $design instances] {
    if {[string first "$instance/" $name] == 0} {
      set level $instance
    }
  }
  dict incr level_counts $level
  if {![dict exists $level_range $level]} {
    dict set level_range $level [list $insertion $insertion]
  }
  lassign [dict get $level_range $level] low high
  dict set level_range $level [list [expr {min($low, $insertion)}] [expr {max($high, $insertion)}]]
}

puts "$check $corner $mode: [llength $arrivals] sinks, $sram_sinks SRAM clock pins, $spare_flops spare flops with a tied clock left out"
puts [format "%-20s %7s %9s %9s" level sinks earliest latest]
dict for {level range} $level_range {
  puts [format "%-20s %7d %9.3f %9.3f" $level [dict get $level_counts $level] {*}$range]
}
foreach divider $dividers {
  puts [format "clock divider %7.3f %s" {*}$divider]
}
puts "latest sinks"
foreach entry [lrange [lreverse $ranked] 0 4] {
  puts [format "  %7.3f %s" {*}$entry]
}
puts "earliest sinks"
foreach entry [lrange $ranked 0 4] {
  puts [format "  %7.3f %s" {*}$entry]
}

# VERDICT
set problems {}
if {[llength $unclocked] > 0} {
  lappend problems "[llength $unclocked] sinks without a clock arrival (first [lindex $unclocked 0])"
}
if {[llength [dict get $design missing]] > 0} {
  lappend problems "[llength [dict get $design missing]] loaded drivers without parasitics (first [lindex [dict get $design missing] 0])"
}
if {[lindex $latest 0] > $insertion_limit} {
  lappend problems "insertion [format %.3f [lindex $latest 0]] ns over $insertion_limit ns"
}
if {$skew > $skew_limit} {
  lappend problems "skew [format %.3f $skew] ns over $skew_limit ns"
}
set summary [format "insertion %.3f ns (limit %s, %s), skew %.3f ns (limit %s, earliest %s)" \
  [lindex $latest 0] $insertion_limit [lindex $latest 1] $skew $skew_limit [lindex $earliest 1]]
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "  $problem"
  }
  puts "$check FAIL $corner: $summary"
  exit 1
}
puts "$check PASS $corner: $summary"
