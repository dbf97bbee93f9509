set check "UTILIZATION"

# The specification's partition utilization of 53%, standard cells and macros over the core, within
# half a point either way.
set utilization_low 52.5
set utilization_high 53.5

proc fail {message} {
  puts "$::check FAIL: $message"
  exit 1
}

# LAYOUT
foreach name {UTILIZATION_DEF PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set def_file $::env(UTILIZATION_DEF)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
foreach file [concat $lef_files [list $def_file]] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
foreach file $lef_files {
  read_lef $file
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$def_file holds no design"
}

if {[info exists ::env(UTILIZATION_EDIT)] && $::env(UTILIZATION_EDIT) ne ""} {
  source $::env(UTILIZATION_EDIT)
}

# AREAS
# Filler cells only fill the rows, so they are left out.
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
if {$core_area <= 0} {
  fail "$def_file has no core area"
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }

  # Spare cells and their ties count in the cell area and are also given apart.
  if {[string match "spare_*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  }
}
if {$cells == 0} {
  fail "$def_file holds no standard cells"
}

# VERDICT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "%s %.2f%% (limit %.1f to %.1f%%), %d cells %.0f um2 (spare cells and ties %d, %.0f um2, %.2f%%), %d macros %.0f um2, core %.1f x %.1f um" \
  [$block getName] $utilization $utilization_low $utilization_high $cells $cell_area $spares $spare_area \
  [expr {100.0 * $spare_area / $core_area}] $macros $macro_area [expr {[$core dx] / $units}] [expr {[$core dy] / $units}]]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  puts "$check FAIL $summary"
  exit 1
}
puts "$check PASS $summary"
