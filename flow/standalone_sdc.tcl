set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/budgets.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set corner [setting STANDALONE_CORNER]
set sources [setting STANDALONE_SOURCES]
set out [setting STANDALONE_OUT]
set helper_line {source /opt/signoff/sdc.tcl}
set corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {![dict exists $corner_suffix $corner]} {
  error "corner $corner is not one of [dict keys $corner_suffix]"
}

# DESIGN
# One corner a session, on the final netlist and its parasitics.
read_liberty [setting PLATFORM_DIR]/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
foreach master $sram_masters {
  read_liberty [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_suffix $corner].lib
}
read_verilog [setting STANDALONE_NETLIST]
if {![link_design rop_partition]} {
  error "the netlist does not link"
}
read_spef [setting STANDALONE_SPEF]

# SOURCE CONSTRAINTS
set ::clock_tree_built 1
foreach file $sources {
  read_sdc $file
}
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "the constraints define [llength $clocks] clocks, not one"
}
set clock [get_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]
set clock_ports [lmap port [get_property [lindex $clocks 0] sources] {get_full_name $port}]

# Uncertainties as the constraints set them
set reader [interp create]
$reader eval {
  set setup ""
  set hold ""
  proc unknown {args} {}
  proc source {args} {}
  proc set_clock_uncertainty {args} {
    set sides {setup hold}
    foreach word $args {
      switch -- $word {
        -setup { set sides setup }
        -hold { set sides hold }
        default {
          if {[string is double -strict $word]} {
            foreach side $sides { set ::$side $word }
          }
        }
      }
    }
  }
}
foreach file $sources {
  set handle [open $file]
  $reader eval [read $handle]
  close $handle
}
set setup_uncertainty [$reader eval {set setup}]
set hold_uncertainty [$reader eval {set hold}]
interp delete $reader
if {$setup_uncertainty eq "" || $hold_uncertainty eq ""} {
  error "the constraints set no setup or no hold uncertainty"
}

# REFERENCE REGISTER
set outside [at_mean_arrival $clock]
if {[lsearch -exact $outside -reference_pin] < 0} {
  error "at_mean_arrival gave no reference pin: $outside"
}
set reference [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
set reference_name [get_full_name $reference]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
set mean [mean_clock_arrival $clock]

# EXPLICIT DELAYS
# Inputs add the reference register's late arrival to a maximum and its early one to a minimum, as
# the timer does with a reference pin. Outputs count from the same arrivals and leave out the
# credit for the clock path that the source's registers share with the reference, because an
# integrator's capturing registers share none of it. Every delay is rounded to the stricter side.
set budgets [expand_port_budgets [read_port_budgets $sources] ""]
set infinity 1e20
proc finite {value} {
  expr {$value ne "" && abs($value) < $::infinity}
}
# Figures to 0.1 ps
proc ns {value {digits 4}} {
  set text [format %.${digits}f $value]
  if {[expr {$text == 0}]} {
    set text [format %.${digits}f 0]
  }
  return $text
}
proc stricter {side value} {
  set steps [expr {$value * 10000.0}]
  set steps [expr {$side eq "max" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [ns [expr {$steps / 10000.0}]]
}

set delays {}
set most_credit 0.0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
    error "$port has no maximum or no minimum budget in $sources"
  }
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    set budget [dict get $budgets $port $side]
    if {$direction eq "input"} {
      set value [expr {$budget + ($side eq "max" ? $late : $early)}]
    } else {
      set value [expr {$budget - ($side eq "max" ? $early : $late)}]
      foreach edge {rise fall} {
        set required [get_property [get_ports $port] required_${side}_$edge]
        if {![finite $required]} {
          continue
        }
        if {$side eq "max"} {
          set credit [expr {$value - ($period - $setup_uncertainty - $required)}]
        } else {
          set credit [expr {$hold_uncertainty - $required - $value}]
        }
        set most_credit [expr {max($most_credit, $credit)}]
      }
    }
    set value [stricter $side $value]
    dict set delays $port $side [dict create rise $value fall $value]
  }
}

# GROUPS
# {command side edges value} with its ports in order, eight to a command.
set groups {}
dict for {port sides} $delays {
  set command [expr {[get_property [get_ports $port] direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
  dict for {side edges} $sides {
    if {[dict get $edges rise] eq [dict get $edges fall]} {
      dict lappend groups [list $command $side {} [dict get $edges rise]] $port
    } else {
      dict for {edge value} $edges {
        dict lappend groups [list $command $side -$edge $value] $port
      }
    }
  }
}
set order {}
dict for {key ports} $groups {
  lappend order [list [lindex $key 0] [lindex $key 1] [lindex $ports 0] $key]
}
set budget_lines {}
foreach entry [lsort -index 0 [lsort -index 1 [lsort -dictionary -index 2 $order]]] {
  set key [lindex $entry 3]
  set ports [dict get $groups $key]
  lassign $key command side edge value
  for {set first 0} {$first < [llength $ports]} {incr first 8} {
    set words [list $command -clock $clock]
    if {$edge ne ""} {
      lappend words $edge
    }
    lappend words -$side $value "\[get_ports {[lrange $ports $first $first+7]}\]"
    lappend budget_lines [join $words " "]
  }
}

# TEXT
# The source's lines before its port budgets are kept, with the clock propagated outright. The port
# budgets take the place of the helper, the reference and every port delay.
set conditional_clock "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}"
set plain_clock "# The port delays below count on the layout's clock tree\nset_propagated_clock \[all_clocks\]"

proc budget_section {} {
  global corner reference_name early late mean most_credit budget_lines
  set lines [list \
    "# PORT BUDGETS" \
    "# The reference register's clock arrival is added to each delay, since a propagated clock adds no" \
    "# set_clock_latency to a port delay. Outputs leave out the common clock path credit that the" \
    "# source's reference pin gives, since the capturing registers outside share no clock path with it." \
    [format "# %s at the %s corner: early %s ns, late %s ns (mean register arrival %s ns), credit left out up to %s ns" \
       $reference_name $corner [ns $early 6] [ns $late 6] [ns $mean 6] [ns $most_credit 6]]]
  return [join [concat $lines $budget_lines] "\n"]
}

set parts {}
set helper_seen 0
foreach file $sources {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set lines [split [string trimright $text "\n"] "\n"]
  set at [lsearch -exact $lines $helper_line]
  if {$at < 0} {
    set head $lines
    set tail {}
  } else {
    incr helper_seen
    set start $at
    while {$start > 0 && [string match "#*" [lindex $lines $start-1]]} {
      incr start -1
    }
    set head [lrange $lines 0 $start-1]
    set tail [lrange $lines $at+1 end]
  }
  foreach line $tail {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^set \w+ \[get_ports } $line]} continue
    if {[regexp {^set outside \[at_mean_arrival \w+\]$} $line]} continue
    if {[regexp {^set_(input|output)_delay \{\*\}\$outside } $line]} continue
    error "$file: a line after the helper that is no port budget: $line"
  }
  set head [string trimright [join $head "\n"] "\n"]
  foreach word {source at_mean_arrival mean_clock_arrival set_input_delay set_output_delay} {
    if {[regexp "(^|\n)\\s*$word\\s" $head]} {
      error "$file: $word before the port budgets"
    }
  }
  if {[string first $conditional_clock $head] >= 0} {
    set head [string map [list $conditional_clock $plain_clock] $head]
  } elseif {[string first clock_tree_built $head] >= 0} {
    error "$file: the clock tree condition is not the one this script replaces"
  }
  lappend parts $head
  if {$at >= 0} {
    lappend parts [budget_section]
  }
}
if {$helper_seen != 1} {
  error "$sources source the helper $helper_seen times, not once"
}

set first_line "# Generated by flow/standalone_sdc.tcl from [join $sources { and }] for the $corner corner"
file mkdir [file dirname $out]
set handle [open $out.new w]
puts $handle $first_line
puts $handle [join $parts "\n\n"]
close $handle
file rename -force $out.new $out
puts "standalone constraints: wrote $out, [llength $budget_lines] port delay commands, reference $reference_name"
