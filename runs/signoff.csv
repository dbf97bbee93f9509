name,figure,value
rop_partition,bench_cycles,6523
rop_partition,bench_straddle_dropped_hits,939
rop_partition,bench_straddle_hits_per_cycle,1.687
rop_partition,bench_straddle_records_per_cycle,1.0587
rop_partition,bench_sustained_hits_per_cycle,2.0003
rop_partition,bench_sustained_lost_hits,0
rop_partition,cell_area_um2,562277
rop_partition,core_area_um2,1.63772e+06
rop_partition,die_area_um2,1.65088e+06
rop_partition,excepted_endpoints,0
rop_partition,exceptions,4
rop_partition,hold_slack_ns,0.093395
rop_partition,period_ns,8.333
rop_partition,power_mw,11.235
rop_partition,setup_slack_ns,0.626584
rop_partition,synth_cells,18713
rop_partition,timed_endpoints,25101
rop_partition,wire_length_um,1.40683e+06
rop_top,bench_cycles,6523
rop_top,bench_straddle_dropped_hits,939
rop_top,bench_straddle_hits_per_cycle,1.687
rop_top,bench_straddle_records_per_cycle,1.0587
rop_top,bench_sustained_hits_per_cycle,2.0003
rop_top,bench_sustained_lost_hits,0
rop_top,cell_area_um2,529692
rop_top,core_area_um2,1.08835e+07
rop_top,die_area_um2,1.1017e+07
rop_top,excepted_endpoints,8
rop_top,exceptions,5
rop_top,hold_slack_ns,0.091689
rop_top,period_ns,8.333
rop_top,power_mw,67.3368
rop_top,setup_slack_ns,0.169404
rop_top,synth_cells,15771
rop_top,timed_endpoints,23979
rop_top,wire_length_um,3.16266e+06
