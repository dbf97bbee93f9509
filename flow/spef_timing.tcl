# LIBRARIES AND LAYOUT
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SPEF_DEF)]} {
  foreach lef $::env(SPEF_LEFS) {
    read_lef $lef
  }
  read_def $::env(SPEF_DEF)
} else {
  read_db $::env(SPEF_DB)
}
set ::clock_tree_built 1
foreach sdc $::env(SPEF_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# SLACK AT EACH ENDPOINT
set out [open $::env(SPEF_OUT) w]
foreach side {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+).*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint slack]} {
      puts $out "$side\t$slack\t$endpoint"
    }
  }
}
close $out
