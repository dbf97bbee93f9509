# FLAT_CONSTRAINTS names another release's constraints, to time its layout as it was signed off.
set flat_constraints [file dirname [file dirname [file normalize [info script]]]]/constraints
if {[info exists ::env(FLAT_CONSTRAINTS)] && $::env(FLAT_CONSTRAINTS) ne ""} {
  set flat_constraints $::env(FLAT_CONSTRAINTS)
}

# FAILURES
# Anything that keeps a check from timing the whole design stops it with a FAIL line and exit 1.
proc flat_fail {check message} {
  puts "$check FAIL: $message"
  exit 1
}

proc flat_setting {check name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail $check "$name is not set"
  }
  return $::env($name)
}

proc flat_file {check name} {
  set file [flat_setting $check $name]
  if {![file readable $file]} {
    flat_fail $check "$name $file is missing"
  }
  return $file
}

proc flat_load {check} {
  # SETTINGS
  set corner [flat_setting $check FLAT_CORNER]
  set mode [flat_setting $check FLAT_MODE]
  set top_netlist [flat_file $check FLAT_TOP_NETLIST]
  set top_spef [flat_file $check FLAT_TOP_SPEF]
  set partition_netlist [flat_file $check FLAT_PARTITION_NETLIST]
  set partition_spef [flat_file $check FLAT_PARTITION_SPEF]
  set platform_dir [flat_setting $check PLATFORM_DIR]
  set sram_dir [flat_setting $check PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set constraints $::flat_constraints
  set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
  set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
  set mode_sdc [dict create \
    func [list $constraints/rop_top.sdc $constraints/rop_top_func.sdc] \
    shift [list $constraints/rop_top_shift.sdc]]
  if {![dict exists $corner_suffix $corner]} {
    flat_fail $check "corner $corner is neither slow nor fast"
  }
  if {![dict exists $mode_sdc $mode]} {
    flat_fail $check "mode $mode is neither func nor shift"
  }

  # LIBRARIES
  # One corner a session, so that a divided clock's latency is not mixed across corners.
  set libraries [list $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib]
  foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $sram_dir/${master}_[dict get $sram_suffix $corner].lib
  }
  foreach library $libraries {
    if {![file readable $library]} {
      flat_fail $check "library $library is missing"
    }
    read_liberty $library
  }

  # NETLISTS
  # The hierarchy is kept, so that each partition instance has its own pins and parasitics.
  read_verilog $top_netlist
  read_verilog $partition_netlist
  if {![link_design -hier rop_top]} {
    flat_fail $check "the netlists do not link"
  }
  set instances [get_cells -quiet -filter "ref_name == rop_partition" *]
  if {[llength $instances] != 4} {
    flat_fail $check "the top holds [llength $instances] partition instances, not 4"
  }
  set names [lsort [lmap instance $instances {get_full_name $instance}]]

  # PARASITICS
  read_spef $top_spef
  foreach name $names {
    read_spef -path $name $partition_spef
  }
  lassign [flat_unannotated] missing partial

  # CONSTRAINTS
  # The clock tree is built at both levels, so every clock is propagated.
  set ::clock_tree_built 1
  foreach sdc [dict get $mode_sdc $mode] {
    read_sdc $sdc
  }

  # A failing case edits the loaded design here.
  if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
    set ::flat_instances $names
    uplevel #0 [list source $::env(FLAT_EDIT)]
  }

  return [dict create corner $corner mode $mode instances $names missing $missing partial $partial]
}

# Drivers with loads but no parasitics, and drivers with parasitics in part. A driver without loads,
# such as an unused SRAM output or an unused input port, needs none.
proc flat_unannotated {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  set partial {}
  set list ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found [0-9]+ unannotated} $line]} {
      set list missing
      continue
    }
    if {[regexp {^Found [0-9]+ partially} $line]} {
      set list partial
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $list eq ""} {
      continue
    }
    if {[flat_driver_loads $name] > 0} {
      lappend $list $name
    }
  }
  return [list $missing $partial]
}

proc flat_driver_loads {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] == 0} {
    return 1
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $driver] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  return $loads
}

# Signal pins of one partition instance, the clock pin left out.
proc flat_instance_pins {name direction} {
  set pins {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne $direction} {
      continue
    }
    if {[string match */clk_core [get_full_name $pin]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc flat_ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}
