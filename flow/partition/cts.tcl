set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
source $flow_dir/partition/settings.tcl
load_corner_stage 3_3_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most. The
# skew bound keeps the tree from trading skew for slack, since the top balances to one insertion.
# The tree builder spaces its own buffers: a bound of 160 um between them gave 22 levels and 2.7 ns
# of latency, against 7 levels and 1.2 ns without.
set clock_cluster_size 8
set clock_max_skew 0.15
set clock_sink_slew 0.22
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
report_cts -out_file $reports_dir/4_1_cts.tree.rpt

# The constraints switch to propagated clocks once the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
# The SRAMs' hold checks need 0.1 ns in hand, which the other ends get too.
set hold_margin 0.1
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_stage 4_1_cts [clock_pin_figures]
report_clock_latency > $reports_dir/4_1_cts.latency.rpt
save_stage 4_1_cts
