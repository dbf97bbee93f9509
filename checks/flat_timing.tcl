source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set check "FLAT TIMING"
set design [flat_load $check]
set corner [dict get $design corner]
set mode [dict get $design mode]
set infinity 1e20

# {worst total groups}: worst slack and total negative slack in seconds of the paths that pass the pins,
# and the number of path groups that have one.
proc port_slack {pins side} {
  set worst ""
  set count 0
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$slack > $::infinity} {
      continue
    }
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  if {$count > 0 && $worst < 0} {
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
      set total [expr {$total + min(0.0, [$end slack])}]
    }
  }
  return [list $worst $total $count]
}

# WHOLE DESIGN
set figures {}
foreach side {max min} name {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > $infinity} {
    flat_fail $check "$corner $mode has no constrained $name path"
  }
  dict set figures $name [list $worst [sta::total_negative_slack_cmd $side]]
}
puts [format "%s %s %s: design setup WNS %s TNS %s ns, hold WNS %s TNS %s ns" $check $corner $mode \
  [flat_ns [lindex [dict get $figures setup] 0]] [flat_ns [lindex [dict get $figures setup] 1]] \
  [flat_ns [lindex [dict get $figures hold] 0]] [flat_ns [lindex [dict get $figures hold] 1]]]

# INSTANCE PORTS
# A path at an instance's ports passes one of its input pins (it ends inside) or output pins (it
# starts inside). The clock pin is the clock tree's, judged by the clock tree check.
if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  set report $::env(FLAT_REPORT)
  file mkdir [file dirname $report]
  close [open $report w]
} else {
  set report ""
}
set problems {}
set worst_port [dict create setup {} hold {}]
puts [format "%-20s %-5s %8s %10s %8s %10s" instance pins setup "setup TNS" hold "hold TNS"]
foreach instance [dict get $design instances] {
  foreach direction {input output} label {in out} {
    set pins [flat_instance_pins $instance $direction]
    if {[llength $pins] == 0} {
      lappend problems "$instance has no $direction pins"
      continue
    }
    set row [list $instance $label]
    foreach side {max min} name {setup hold} {
      lassign [port_slack $pins $side] worst total count
      if {$count == 0} {
        lappend problems "no $name path at $instance $direction pins"
        lappend row - -
        continue
      }
      lappend row [flat_ns $worst] [flat_ns $total]
      set held [dict get $worst_port $name]
      if {$held eq "" || $worst < [lindex $held 0]} {
        dict set worst_port $name [list $worst "$instance $label"]
      }
      if {$worst < 0} {
        lappend problems "$name slack [flat_ns $worst] ns at $instance $direction pins"
      }
      if {$report ne ""} {
        report_checks -through $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
          -format full_clock_expanded -fields {slew capacitance input_pin} -digits 3 >> $report
      }
    }
    puts [format "%-20s %-5s %8s %10s %8s %10s" {*}$row]
  }
}

# PARASITICS
set missing [dict get $design missing]
set partial [dict get $design partial]
if {[llength $missing] > 0} {
  lappend problems "[llength $missing] loaded drivers without parasitics (first [lindex $missing 0])"
}
if {[llength $partial] > 0} {
  lappend problems "[llength $partial] drivers with parasitics in part (first [lindex $partial 0])"
}

# VERDICT
set summary {}
foreach name {setup hold} {
  set held [dict get $worst_port $name]
  if {$held eq ""} {
    lappend summary "ports $name none"
  } else {
    lappend summary "ports $name [flat_ns [lindex $held 0]] ns ([lindex $held 1])"
  }
}
lappend summary "design setup WNS [flat_ns [lindex [dict get $figures setup] 0]] TNS [flat_ns [lindex [dict get $figures setup] 1]]"
lappend summary "hold WNS [flat_ns [lindex [dict get $figures hold] 0]] TNS [flat_ns [lindex [dict get $figures hold] 1]] ns"
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "  $problem"
  }
  puts "$check FAIL $corner $mode: [join $summary {, }]"
  exit 1
}
puts "$check PASS $corner $mode: [join $summary {, }]"
