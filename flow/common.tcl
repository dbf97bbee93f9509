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
# Before the clock tree only the slow corner is read, and its estimates take the slow corner's wire
# values.
proc load_stage {name} {
  read_libraries
  read_db $::results_dir/$name.odb
  read_constraints
  set_wire_values {}
}

# WIRE VALUES
# Sign-off extracts once at nominal and scales the capacitance in each corner's SPEF file: maximum
# at the slow corner, minimum at the fast one. The flow's estimates and extractions take the same
# factors.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# The technology LEF's via resistances, in ohms, which sign-off also sets. The platform's estimate
# values are a tenth of these, and set_layer_rc -via writes them into the database, where extraction
# reads them too.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# The platform's layer and wire values for each corner, or for the slow corner alone without a list
# of corners.
proc set_wire_values {corners} {
  source $::platform_dir/setRC.tcl
  set file [open $::platform_dir/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || [lsearch -exact $line -capacitance] < 0} {
      continue
    }
    set index [expr {[lsearch -exact $line -capacitance] + 1}]
    set capacitance [lindex $line $index]
    if {[llength $corners] == 0} {
      eval [lreplace $line $index $index [expr {$capacitance * [dict get $::corner_capacitance slow]}]]
    }
    foreach corner $corners {
      eval [lreplace $line $index $index [expr {$capacitance * [dict get $::corner_capacitance $corner]}]] \
        -corner $corner
    }
  }
  # Liberty's resistance unit is the kilohm.
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::via_resistance {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    if {abs([[$tech findLayer $layer] getResistance] - $ohms) > 1e-6} {
      error "$layer has [[$tech findLayer $layer] getResistance] ohms, not $ohms"
    }
  }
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
