set check "RESET NET"

proc fail {message} {
  puts "$::check FAIL: $message"
  exit 1
}

foreach name {RESET_CORNER RESET_DB RESET_SPEF RESET_SDCS PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# ONE CORNER
set corner $::env(RESET_CORNER)
if {![dict exists {slow 1 fast 1} $corner]} {
  fail "corner $corner is neither slow nor fast"
}
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/${master}_$sram_suffix.lib
}
read_db $::env(RESET_DB)
set ::clock_tree_built 1
foreach sdc $::env(RESET_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)
set ::sta_recovery_removal_checks_enabled 1

# TREE FROM THE RESET GATE
# Buffers and inverters are followed level by level to the reset pins and other loads.
set gates [lmap inst [[ord::get_db_block] getInsts] {expr {[string match "u_reset_gate.*" [$inst getName]] ? $inst : [continue]}}]
if {[llength $gates] != 1} {
  fail "[llength $gates] cells match u_reset_gate.*, not 1"
}
set gate [lindex $gates 0]
set output [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set frontier [list [$output getNet]]
set level 0
set reset_pins {}
set deepest 0
while {[llength $frontier] > 0} {
  set next {}
  set fanouts {}
  set masters {}
  foreach net $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend next [$pin getNet]
          }
        }
        dict incr masters $master
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend reset_pins "[$inst getName]/RESET_B"
        set deepest $level
      }
    }
    lappend fanouts $loads
  }
  set fanouts [lsort -integer $fanouts]
  puts [format "level %d: %d nets, fanout %d to %d, drives %s" $level [llength $fanouts] [lindex $fanouts 0] \
    [lindex $fanouts end] [expr {[dict size $masters] ? $masters : "no buffer"}]]
  set frontier $next
  incr level
}
if {[llength $reset_pins] == 0} {
  fail "the reset gate [$gate getName] reaches no reset pin"
}

# RECOVERY AND REMOVAL
set pins [get_pins $reset_pins]
set recovery [lindex [find_timing_paths -path_delay max -to $pins] 0]
set removal [lindex [find_timing_paths -path_delay min -to $pins] 0]
if {$recovery eq "" || $removal eq ""} {
  fail "no recovery or removal check reaches the reset pins"
}
puts [format "$check $corner: %d reset pins, %d buffer levels at most, recovery slack %.3f ns (%s), removal slack %.3f ns (%s)" \
  [llength $reset_pins] $deepest [expr {[$recovery slack] * 1e9}] [get_full_name [$recovery pin]] \
  [expr {[$removal slack] * 1e9}] [get_full_name [$removal pin]]]
