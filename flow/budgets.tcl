# PARTITION PORT BUDGETS
# The partition's constraints are read in an interpreter of their own, which records each port delay
# with its port patterns and ignores every other command. Each entry is
# {direction side value filter patterns}. A later delay replaces an earlier one on the same side of
# a port, as in the timer.
proc record_port_delay {direction args} {
  set sides {max min}
  set value ""
  set ports ""
  set index 0
  while {$index < [llength $args]} {
    set word [lindex $args $index]
    switch -- $word {
      -max { set sides max }
      -min { set sides min }
      -clock - -reference_pin { incr index }
      -clock_fall - -add_delay {}
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set ports $word
        }
      }
    }
    incr index
  }
  if {$value eq "" || [lindex $ports 0] ne "PORTS"} {
    error "cannot read the port delay: $args"
  }
  foreach side $sides {
    lappend ::port_delay_entries [list $direction $side $value [lindex $ports 1] [lindex $ports 2]]
  }
}

proc read_port_budgets {files} {
  set ::port_delay_entries {}
  set reader [interp create]
  $reader eval {
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {args} {
      set filter ""
      if {[lindex $args 0] eq "-filter"} {
        set filter [lindex $args 1]
        set args [lrange $args 2 end]
      }
      list PORTS $filter [lindex $args 0]
    }
    proc all_inputs {} { list PORTS {direction == input} * }
    proc all_outputs {} { list PORTS {direction == output} * }
    proc at_mean_arrival {clock} { list -clock $clock }
  }
  $reader alias set_input_delay record_port_delay input
  $reader alias set_output_delay record_port_delay output
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[catch {$reader eval $text} message]} {
      interp delete $reader
      error "cannot read $file: $message"
    }
  }
  interp delete $reader
  if {[llength $::port_delay_entries] == 0} {
    error "the constraints in $files set no port delay"
  }
  return $::port_delay_entries
}

# {pin {max value min value}} of the pins that match the entries, with prefix before each pattern
# ("" for the ports of a loaded partition, INSTANCE/ for an instance's pins).
proc expand_port_budgets {entries prefix} {
  set budgets {}
  foreach entry $entries {
    lassign $entry direction side value filter patterns
    foreach pattern $patterns {
      if {$prefix eq ""} {
        set objects [get_ports -quiet $pattern]
      } else {
        set objects [get_pins -quiet $prefix$pattern]
      }
      foreach object $objects {
        set object_direction [get_property $object direction]
        if {$object_direction ne $direction} {
          continue
        }
        if {$filter ne "" && ![string match "*$object_direction" $filter]} {
          continue
        }
        dict set budgets [get_full_name $object] $side $value
      }
    }
  }
  return $budgets
}
