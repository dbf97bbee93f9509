set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
set stage [expr {[info exists ::env(ENDPOINT_STAGE)] ? $::env(ENDPOINT_STAGE) : "6_final"}]
load_corner_stage $stage
set ::clock_tree_built 1
read_constraints

# PARASITICS
# ENDPOINT_SPEF=nominal reads the nominal file at both corners, as the flow did before its corner
# files.
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) eq "nominal"} {
  read_spef $results_dir/$stage.spef
} else {
  read_stage_spef $stage
}

# SLACK AT EACH ENDPOINT
# Setup at the slow corner and hold at the fast one, the worst path to each endpoint, in the form
# of sign-off's slack lines.
set file [expr {[info exists ::env(ENDPOINT_FILE)] ? $::env(ENDPOINT_FILE) : "$results_dir/$stage.endpoints.tsv"}]
set out [open $file w]
foreach {side corner} {max slow min fast} {
  sta::redirect_string_begin
  report_checks -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+).*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint slack]} {
      puts $out "$side\t$corner\t$slack\t$endpoint"
    }
  }
}
close $out
puts "wrote $file"
