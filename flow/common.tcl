# LIBRARY FILES
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
set liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
if {[info exists ::env(PARTITION_LEF)]} {
  lappend lef_files $::env(PARTITION_LEF)
  lappend liberty_files $::env(PARTITION_LIB)
}

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 2}]

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# STAGE DATABASES
proc load_stage {name} {
  read_libraries
  read_db $::results_dir/$name.odb
  read_constraints
  source $::platform_dir/setRC.tcl
}

# The messages of reading the constraints are kept, so that a name which matches nothing fails the
# checks at the end of placement.
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set ::sdc_messages [sta::redirect_string_end]
  puts -nonewline $::sdc_messages
  if {$failed} {
    error $message
  }
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc instances_of_master {pattern} {
  set pairs {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend pairs [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}
