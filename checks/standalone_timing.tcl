set check "STANDALONE TIMING"
set infinity 1e20

proc fail {message} {
  puts "$::check FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  return $file
}

# SETTINGS
set corner [setting STANDALONE_CORNER]
set mode [setting STANDALONE_MODE]
set constraints [readable [setting STANDALONE_SDC]]
set report [setting STANDALONE_REPORT]
set corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {![dict exists $corner_suffix $corner]} {
  fail "corner $corner is not one of [dict keys $corner_suffix]"
}

# DESIGN
# The partition's final netlist and parasitics alone, under one standalone file.
read_liberty [readable [setting PLATFORM_DIR]/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib]
foreach master $sram_masters {
  read_liberty [readable [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_suffix $corner].lib]
}
read_verilog [readable [setting STANDALONE_NETLIST]]
if {![link_design rop_partition]} {
  fail "the netlist does not link"
}
read_spef [readable [setting STANDALONE_SPEF]]
if {[catch {read_sdc $constraints} message]} {
  fail "$constraints does not read: $message"
}
set clock_ports [lmap port [get_property [lindex [all_clocks] 0] sources] {get_full_name $port}]

# SLACK AT EACH PORT
# The worst setup and hold slack of the paths that start at an input or end at an output. A port
# that case analysis holds has no arrival and no path, and one that reaches no cell has no path
# either. Both are listed apart.
proc figure {value} {
  if {$value eq "" || abs($value) > $::infinity} {
    return none
  }
  return $value
}

set groups {}
set held {}
set unused {}
set untimed {}
set failing {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set setup [figure [get_property $object slack_max]]
  set hold [figure [get_property $object slack_min]]
  if {$setup eq "none" && $hold eq "none"} {
    set net [get_nets -quiet -of_objects $object]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
    if {[llength $loads] == 0} {
      lappend unused $port
    } elseif {[get_property $object direction] eq "input" && [figure [get_property $object arrival_max_rise]] eq "none"} {
      lappend held $port
    } else {
      lappend untimed $port
    }
    continue
  }
  set group [regsub {\[[0-9]+\]$} $port ""]
  foreach side {setup hold} value [list $setup $hold] {
    if {$value eq "none"} {
      continue
    }
    if {![dict exists $groups $group $side] || $value < [lindex [dict get $groups $group $side] 0]} {
      dict set groups $group $side [list $value $port]
    }
    if {$value < 0} {
      lappend failing [format "%s %s %.3f ns" $port $side $value]
    }
  }
  dict set groups $group direction [get_property $object direction]
}

# REPORT
set handle [open $report.new w]
puts $handle [format "%-14s %-9s %-26s %10s   %-26s %10s" group direction "least setup at" "setup ns" "least hold at" "hold ns"]
dict for {group entry} $groups {
  set line [list $group [dict get $entry direction]]
  foreach side {setup hold} {
    if {[dict exists $entry $side]} {
      lassign [dict get $entry $side] value port
      lappend line $port [format %.3f $value]
    } else {
      lappend line none none
    }
  }
  puts $handle [format "%-14s %-9s %-26s %10s   %-26s %10s" {*}$line]
}
if {[llength $held] > 0} {
  puts $handle "held by case analysis: [join $held { }]"
}
if {[llength $unused] > 0} {
  puts $handle "connected to no cell: [join $unused { }]"
}
close $handle
file rename -force $report.new $report
set handle [open $report]
puts -nonewline [read $handle]
close $handle

# VERDICT
set least_setup $infinity
set least_hold $infinity
dict for {group entry} $groups {
  if {[dict exists $entry setup]} {
    set least_setup [expr {min($least_setup, [lindex [dict get $entry setup] 0])}]
  }
  if {[dict exists $entry hold]} {
    set least_hold [expr {min($least_hold, [lindex [dict get $entry hold] 0])}]
  }
}
if {[dict size $groups] == 0 || $least_setup >= $infinity || $least_hold >= $infinity} {
  fail "no port slack was read from $constraints"
}
set summary [format "%s %s: %d port groups, least setup %.3f ns, least hold %.3f ns, %d ports held by case analysis, %d connected to no cell" \
  $corner $mode [dict size $groups] $least_setup $least_hold [llength $held] [llength $unused]]
set problems {}
foreach port $untimed {
  lappend problems "$port has no timed path"
}
lappend problems {*}$failing
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
  puts "$check FAIL $summary, [llength $problems] problems"
  exit 1
}
puts "$check PASS $summary"
