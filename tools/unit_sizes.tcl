# SYNTHESIS WITH EVERY MODULE KEPT
# With borders "across" logic is optimised over the module borders and only then grouped into the
# modules, so the cells are those of the level's own synthesis but for the buffers at the kept
# ports. With borders "kept" nothing crosses a module's ports, and each unit is built as written
# where it stands. The clock mux stays flat, because the constraints name its cell by the flat name.
set borders $::env(UNIT_SIZES_BORDERS)
if {$borders eq "across"} {
  set_keep_hierarchy -all -across -as_named {u_clock_mux.u_cell}
} elseif {$borders eq "kept"} {
  set_keep_hierarchy -all -in_place -as_named {u_clock_mux.u_cell}
} else {
  error "UNIT_SIZES_BORDERS is across or kept, not '$borders'"
}
source [file join [file dirname [info script]] synth.tcl]

# CELLS BY INSTANCE
# A cell belongs to the instance named before the first slash of its name, and to the sub-instance
# named before the second. A flat wrapper's cell counts with its instance, and other cells without a
# slash are the level's own logic.
set own "(own logic)"
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

set units {}
array set count {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set path [split $name /]
  if {[llength $path] > 1} {
    set unit [lindex $path 0]
  } elseif {[regexp {^(u_[a-z_0-9]+)\.u_cell$} $name -> wrapper]} {
    set unit $wrapper
  } else {
    set unit $own
  }
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
  }
  if {[get_property $cell is_buffer]} {
    set kind buffers
  } elseif {[string match "sg13g2_tie*" [get_property $cell ref_name]]} {
    set kind ties
  } else {
    set kind logic_cells
  }
  incr count($unit,$kind)
  if {[dict exists $register_names $name]} {
    incr count($unit,registers)
  }
  if {[get_property $cell is_macro]} {
    incr count($unit,macros)
  }

  # Sub-instances by name with the indices of generate loops left out
  if {$kind eq "logic_cells" && [llength $path] > 2} {
    regsub -all {\[[0-9]+\]} "[lindex $path 0]/[lindex $path 1]" {[*]} part
    incr part_count($part)
  }
}

# REPORT
set kinds {logic_cells registers buffers ties macros}
proc count_of {key} {
  upvar count count
  if {[info exists count($key)]} {
    return $count($key)
  }
  return 0
}

set lines {}
lappend lines "UNIT SIZES $top, borders $borders"
lappend lines [format "%-40s %8s %10s %8s %5s %7s" instance logic registers buffers ties macros]
foreach unit [lsort -dictionary $units] {
  set row [list $unit]
  foreach kind $kinds {
    lappend row [count_of $unit,$kind]
    incr total($kind) [count_of $unit,$kind]
  }
  lappend lines [format "%-40s %8d %10d %8d %5d %7d" {*}$row]
}
set row [list total]
foreach kind $kinds {
  lappend row $total($kind)
}
lappend lines [format "%-40s %8d %10d %8d %5d %7d" {*}$row]

# Units of the same module, by name with the loop indices left out
set groups {}
foreach unit $units {
  regsub -all {\[[0-9]+\]} $unit {[*]} group
  if {[lsearch -exact $groups $group] < 0} {
    lappend groups $group
  }
  incr group_cells($group) [count_of $unit,logic_cells]
  incr group_instances($group)
}
lappend lines ""
lappend lines [format "%-40s %8s %9s" "instances alike" logic instances]
foreach group [lsort -dictionary $groups] {
  lappend lines [format "%-40s %8d %9d" $group $group_cells($group) $group_instances($group)]
}

lappend lines ""
lappend lines [format "%-40s %8s" "sub-instances, all alike together" logic]
foreach part [lsort -dictionary [array names part_count]] {
  lappend lines [format "%-40s %8d" $part $part_count($part)]
}

# FLAT SYNTHESIS
# The counts of the level's own synthesis, when named, for the difference
if {[info exists ::env(UNIT_SIZES_FLAT)] && $::env(UNIT_SIZES_FLAT) ne ""} {
  set file [open $::env(UNIT_SIZES_FLAT)]
  set flat [dict create]
  foreach {name value} [read $file] {
    dict set flat $name $value
  }
  close $file
  lappend lines ""
  lappend lines [format "%-40s %8s %10s %8s" "" logic registers buffers]
  lappend lines [format "%-40s %8d %10d %8d" "flat synthesis" [dict get $flat logic_cells] \
    [dict get $flat registers] [dict get $flat buffers]]
  lappend lines [format "%-40s %8d %10d %8d" "units minus flat" \
    [expr {$total(logic_cells) - [dict get $flat logic_cells]}] \
    [expr {$total(registers) - [dict get $flat registers]}] \
    [expr {$total(buffers) - [dict get $flat buffers]}]]
}

set file [open $reports_dir/unit_sizes.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
