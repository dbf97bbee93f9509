source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow budgets.tcl]
set check "PORT BUDGETS"
set design [flat_load $check]
set corner [dict get $design corner]
set mode [dict get $design mode]
set infinity 1e20

# PARTITION BUDGETS
set partition_sdc [dict create \
  func [list $flat_constraints/rop_partition.sdc $flat_constraints/rop_partition_func.sdc] \
  shift [list $flat_constraints/rop_partition_shift.sdc]]
set budget_files [dict get $partition_sdc $mode]
if {[info exists ::env(BUDGET_EXTRA)] && $::env(BUDGET_EXTRA) ne ""} {
  lappend budget_files {*}$::env(BUDGET_EXTRA)
}

if {[catch {read_port_budgets $budget_files} budget_entries]} {
  flat_fail $check $budget_entries
}

# CLOCK ARRIVAL AT EACH INSTANCE
# The mean of the rising-edge registers' clock arrivals, midway between early and late, with macros
# and clock gates left out. Counting from the midway mean is stricter than the partition's own timing,
# which takes the reference register's late arrival for setup and its early one for hold.
proc mean_arrival {instance} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > $::infinity} {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    flat_fail $::check "no clocked register in $instance"
  }
  return [expr {$sum / $count}]
}

# OUTSIDE DELAY AT ONE PIN
# An input's delay is its arrival after the mean. An output's is what the outside takes after it:
# the capture edge at the mean, less the setup uncertainty and the pin's required time, and for hold
# the mean plus the hold uncertainty less the pin's earliest allowed arrival. Times are in ns.
proc first_number {pin names pick} {
  set values {}
  foreach name $names {
    set value [get_property $pin $name]
    if {$value ne "" && abs($value) < $::infinity} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

proc outside_delay {pin direction side mean period} {
  if {$direction eq "input"} {
    if {$side eq "max"} {
      set arrival [first_number $pin {arrival_max_rise arrival_max_fall} max]
      if {$arrival eq ""} { return "" }
      return [expr {$arrival - $mean}]
    }
    set arrival [first_number $pin {arrival_min_rise arrival_min_fall} min]
    if {$arrival eq ""} { return "" }
    return [expr {$arrival - $mean}]
  }
  if {$side eq "max"} {
    set required [first_number $pin {required_max_rise required_max_fall} min]
    if {$required eq ""} { return "" }
    return [expr {$period + $mean - $::setup_uncertainty - $required}]
  }
  set required [first_number $pin {required_min_rise required_min_fall} max]
  if {$required eq ""} { return "" }
  return [expr {$mean + $::hold_uncertainty - $required}]
}

# A pin that case analysis holds has no arrival. An input that nothing inside reads has no timing
# vertex at all, and an output that no outside register captures in this mode has no required time.
proc pin_state {pin direction} {
  if {[catch {with_output_to_variable text [list report_arrival $pin]}]} {
    return unread
  }
  if {[string trim $text] eq ""} {
    return constant
  }
  if {$direction eq "output"} {
    with_output_to_variable text [list report_required $pin]
    if {![regexp {[0-9]} $text]} {
      return uncaptured
    }
  }
  return timed
}

# COMPARISON
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set setup_uncertainty 0.25
set hold_uncertainty 0.05
set least_margin 0.05 ;# ns to spare on every budget
set problems {}
set groups [dict create]
set skipped [dict create constant {} unread {} uncaptured {}]
foreach instance [dict get $design instances] {
  set mean [mean_arrival $instance]
  puts [format "%s %s %s: mean register clock arrival %.3f ns" $check $corner $instance $mean]
  set budgets [expand_port_budgets $budget_entries $instance/]
  foreach direction {input output} {
    foreach pin [flat_instance_pins $instance $direction] {
      set name [get_full_name $pin]
      if {![dict exists $budgets $name]} {
        lappend problems "$name has no budget"
        continue
      }
      set port [string range $name [string length $instance/] end]
      regsub {\[[0-9]+\]$} $port {[*]} group
      foreach side {max min} {
        if {![dict exists $budgets $name $side]} {
          lappend problems "$name has no $side budget"
          continue
        }
        set budget [dict get $budgets $name $side]
        set outside [outside_delay $pin $direction $side $mean $period]
        if {$outside eq ""} {
          set state [pin_state $pin $direction]
          if {$state ne "timed"} {
            dict lappend skipped $state "$name $side"
            continue
          }
          lappend problems "$name is not timed ($side)"
          continue
        }
        if {$side eq "max"} {
          set margin [expr {$budget - $outside}]
        } else {
          set margin [expr {$outside - $budget}]
        }
        set key [list $group $direction $side]
        if {![dict exists $groups $key] || $margin < [lindex [dict get $groups $key] 1]} {
          dict set groups $key [list $budget $margin $outside $name]
        }
        if {$margin < 0} {
          lappend problems [format "%s %s delay %.3f ns outside its budget %.3f ns" $name $side $outside $budget]
        } elseif {$margin < $least_margin} {
          lappend problems [format "%s %s delay %.3f ns within %.3f ns of its budget %.3f ns, less than %.3f ns" \
            $name $side $outside $margin $budget $least_margin]
        }
      }
    }
  }
}

# TABLE
# The worst pin of each bus over all four instances, against the budget.
puts [format "%-22s %-6s %-4s %8s %8s %8s  %s" port dir side budget outside margin "worst pin"]
foreach key [lsort [dict keys $groups]] {
  lassign $key group direction side
  lassign [dict get $groups $key] budget margin outside name
  puts [format "%-22s %-6s %-4s %8.3f %8.3f %8.3f  %s" $group $direction $side $budget $outside $margin $name]
}

# VERDICT
dict for {state sides} $skipped {
  if {[llength $sides] > 0} {
    puts "  $state, left out: [lrange $sides 0 7][expr {[llength $sides] > 8 ? " and [expr {[llength $sides] - 8}] more" : ""}]"
  }
}
set worst {}
foreach side {max min} {
  set held ""
  dict for {key row} $groups {
    if {[lindex $key 2] ne $side} continue
    if {$held eq "" || [lindex $row 1] < [lindex $held 1]} {
      set held $row
    }
  }
  if {$held eq ""} {
    lappend problems "no $side delay was measured"
    continue
  }
  lappend worst [format "%s margin %.3f ns (%s)" $side [lindex $held 1] [lindex $held 3]]
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
  puts "$check FAIL $corner $mode: [llength $problems] problems, [join $worst {, }]"
  exit 1
}
set counts [lmap {state sides} $skipped {format "%d %s" [llength $sides] $state}]
puts "$check PASS $corner $mode: [join $worst {, }], pin sides left out: [join $counts {, }]"
