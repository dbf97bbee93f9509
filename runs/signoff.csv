name,figure,value
rop_partition,bench_cycles,6523
rop_partition,bench_straddle_dropped_hits,939
rop_partition,bench_straddle_hits_per_cycle,1.687
rop_partition,bench_straddle_records_per_cycle,1.0587
rop_partition,bench_sustained_hits_per_cycle,2.0003
rop_partition,bench_sustained_lost_hits,0
rop_partition,cell_area_um2,566848
rop_partition,core_area_um2,1.63772e+06
rop_partition,die_area_um2,1.65088e+06
rop_partition,excepted_endpoints,0
rop_partition,exceptions,3
rop_partition,hold_slack_ns,0.095527
rop_partition,period_ns,8.333
rop_partition,power_mw,11.3631
rop_partition,setup_slack_ns,0.588014
rop_partition,synth_cells,18967
rop_partition,timed_endpoints,31327
rop_partition,wire_length_um,1.44499e+06
rop_partition_eco,bench_cycles,6523
rop_partition_eco,bench_straddle_dropped_hits,939
rop_partition_eco,bench_straddle_hits_per_cycle,1.687
rop_partition_eco,bench_straddle_records_per_cycle,1.0587
rop_partition_eco,bench_sustained_hits_per_cycle,2.0003
rop_partition_eco,bench_sustained_lost_hits,0
rop_partition_eco,cell_area_um2,564730
rop_partition_eco,core_area_um2,1.63772e+06
rop_partition_eco,die_area_um2,1.65088e+06
rop_partition_eco,excepted_endpoints,0
rop_partition_eco,exceptions,4
rop_partition_eco,hold_slack_ns,0.097951
rop_partition_eco,period_ns,8.333
rop_partition_eco,power_mw,10.9774
rop_partition_eco,setup_slack_ns,0.587312
rop_partition_eco,synth_cells,18727
rop_partition_eco,timed_endpoints,25101
rop_partition_eco,wire_length_um,1.42265e+06
rop_top,bench_cycles,6523
rop_top,bench_straddle_dropped_hits,939
rop_top,bench_straddle_hits_per_cycle,1.687
rop_top,bench_straddle_records_per_cycle,1.0587
rop_top,bench_sustained_hits_per_cycle,2.0003
rop_top,bench_sustained_lost_hits,0
rop_top,cell_area_um2,555049
rop_top,core_area_um2,1.08835e+07
rop_top,die_area_um2,1.1017e+07
rop_top,excepted_endpoints,8
rop_top,exceptions,4
rop_top,hold_slack_ns,0.059881
rop_top,period_ns,8.333
rop_top,power_mw,68.2568
rop_top,setup_slack_ns,0.194389
rop_top,synth_cells,15771
rop_top,timed_endpoints,28514
rop_top,wire_length_um,3.22739e+06
rop_top_eco,bench_cycles,6523
rop_top_eco,bench_straddle_dropped_hits,939
rop_top_eco,bench_straddle_hits_per_cycle,1.687
rop_top_eco,bench_straddle_records_per_cycle,1.0587
rop_top_eco,bench_sustained_hits_per_cycle,2.0003
rop_top_eco,bench_sustained_lost_hits,0
rop_top_eco,cell_area_um2,542174
rop_top_eco,core_area_um2,1.08835e+07
rop_top_eco,die_area_um2,1.1017e+07
rop_top_eco,excepted_endpoints,8
rop_top_eco,exceptions,5
rop_top_eco,hold_slack_ns,0.055403
rop_top_eco,period_ns,8.333
rop_top_eco,power_mw,66.6673
rop_top_eco,setup_slack_ns,0.235482
rop_top_eco,synth_cells,15771
rop_top_eco,timed_endpoints,23979
rop_top_eco,wire_length_um,3.18236e+06
