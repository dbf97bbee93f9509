set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set reports_dir $out_dir/reports
file mkdir $out_dir $reports_dir

# LIBRARIES
# Slow corner only. The standard cells come first, since the first file sets the units, and the
# macros' views last.
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach file $::env(SYNTH_MACRO_LIBS) {
    read_liberty $file
  }
}

read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}

# CELLS
# Clock gates are only used where the RTL places them, and the second drive of the reset flop has
# no scan twin.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers keep the names, values and polarity of the RTL, so that sign-off pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$::env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so synthesis takes every clock as
# arriving at the registers instead of adding an estimated tree to the port paths.
set_clock_latency 0 [all_clocks]

# Until layout stitches the chains, a chain's input passes straight through its lockup latch to the
# chain's output, a path that the stitched design no longer has. Nothing but the latch drives the
# output, so synthesis has nothing to build there.
set scan_outputs [get_ports -quiet {scan_out[*]}]
if {[llength $scan_outputs] > 0} {
  set_false_path -to $scan_outputs
}

# An always-enabled clock gate would else be removed.
set clock_gates {}
foreach cell [get_cells -hierarchical -quiet *.u_cell] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# BUILD
synthesize -stages $out_dir/1_synth_stages

# NETLIST
write_netlist $out_dir/1_synth.v

# REPORTS
report_results > $reports_dir/synth_results.txt
report_estimate > $reports_dir/synth_estimate.txt
report_cell_usage > $reports_dir/synth_cells.txt
report_memories > $reports_dir/synth_memories.txt
report_self_check > $reports_dir/synth_self_check.txt

# CELL COUNTS
# Logic cells are all cells but buffers and ties, as sign-off counts its size limit.
set counts [dict create cells 0 buffers 0 ties 0 registers 0 macros 0 logic_cells 0]
set area 0.0
set registers [all_registers -cells]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match "sg13g2_tie*" $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic_cells
  }
}
dict set counts registers [llength $registers]

set file [open $reports_dir/synth_counts.txt w]
dict for {name value} $counts {
  puts $file "$name $value"
}
puts $file [format "area_um2 %.0f" $area]
close $file
puts "Synthesis of $top: [join [dict values [dict map {name value} $counts {list $name $value}]] {, }]"
