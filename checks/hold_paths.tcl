source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set check "HOLD PATHS"
set design [flat_load $check]
set corner [dict get $design corner]
set mode [dict get $design mode]
set report [flat_setting $check HOLD_PATHS_REPORT]
set pin_name [expr {[info exists ::env(HOLD_PATHS_PIN)] ? $::env(HOLD_PATHS_PIN) : "D"}]
set gate_master sg13g2_slgcp_1
set hold_pattern {^hold[0-9]+$}

# One line of a full clock report: increment, time, pin and cell.
proc path_point {line} {
  if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> increment time pin cell]} {
    return [list $increment $time $pin $cell]
  }
  return {}
}

proc report_value {text label} {
  if {[regexp "\\n\\s+(-?\[0-9.\]+)\\s+(?:-?\[0-9.\]+\\s+)?$label" $text -> value]} {
    return $value
  }
  return 0.0
}

# TOP REGISTERS
# The earliest path into each register of the top, with both clock paths in full.
set file [open $report w]
puts $file [join {endpoint startpoint capture_gated launch_gated launch_clock capture_clock parting_pin \
  parting_launch parting_capture crpr data_delay hold_cells hold_delay slack} "\t"]
set registers [lsort [lmap cell [all_registers -edge_triggered] {get_full_name $cell}]]
set registers [lsearch -all -inline -regexp $registers {^[^/]+$}]
set traced 0
foreach register $registers {
  set pin [get_pins -quiet $register/$pin_name]
  if {[llength $pin] == 0} {
    continue
  }
  with_output_to_variable text {
    report_checks -path_delay min -to $pin -format full_clock_expanded -digits 4
  }
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    continue
  }

  # Launch clock and data up to the data arrival, then the capture clock.
  set section launch
  set launch {}
  set capture {}
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    set point [path_point $line]
    if {$point eq ""} {
      continue
    }
    if {$section eq "launch"} {
      lappend launch $point
    } elseif {[llength $capture] == 0 || [lindex $capture end 2] ne "$register/CLK"} {
      lappend capture $point
    }
  }
  set launch_clock NA
  set clock_points {}
  set data_points $launch
  foreach point $launch {
    lappend clock_points $point
    if {[lindex $point 2] eq "$start/CLK"} {
      set launch_clock [lindex $point 1]
      set data_points [lrange $launch [llength $clock_points] end]
      break
    }
  }
  if {$launch_clock eq "NA"} {
    set clock_points {}
  }

  # The last pin that both clock paths pass.
  set parting NA
  set parting_launch NA
  set parting_capture NA
  foreach early $clock_points late $capture {
    if {$early eq "" || $late eq "" || [lindex $early 2] ne [lindex $late 2]} {
      break
    }
    set parting [lindex $early 2]
    set parting_launch [lindex $early 1]
    set parting_capture [lindex $late 1]
  }

  # Hold buffers on the data path and their share of its delay.
  set hold_cells 0
  set hold_delay 0.0
  foreach point $data_points {
    if {[regexp $hold_pattern [file dirname [lindex $point 2]]]} {
      set hold_delay [expr {$hold_delay + [lindex $point 0]}]
      if {[string match */X [lindex $point 2]]} {
        incr hold_cells
      }
    }
  }
  set arrival [lindex $data_points end 1]
  set data_delay [expr {$launch_clock eq "NA" ? "NA" : [format %.4f [expr {$arrival - $launch_clock}]]}]
  set capture_gated [expr {[lsearch -glob $capture "*$gate_master*"] >= 0}]
  set launch_gated [expr {[lsearch -glob $clock_points "*$gate_master*"] >= 0}]
  puts $file [join [list $register $start $capture_gated $launch_gated $launch_clock [lindex $capture end 1] \
    $parting $parting_launch $parting_capture [report_value $text "clock reconvergence pessimism"] \
    $data_delay $hold_cells [format %.4f $hold_delay] [report_value $text "slack"]] "\t"]
  incr traced
}
close $file

if {$traced == 0} {
  flat_fail $check "no path into a top register's $pin_name pin in $corner $mode"
}
puts "$check: $traced registers traced at $corner in $mode, written to $report"
