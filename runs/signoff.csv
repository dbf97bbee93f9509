name,figure,value
rop_partition,bench_cycles,6523
rop_partition,bench_straddle_dropped_hits,939
rop_partition,bench_straddle_hits_per_cycle,1.687
rop_partition,bench_straddle_records_per_cycle,1.0587
rop_partition,bench_sustained_hits_per_cycle,2.0003
rop_partition,bench_sustained_lost_hits,0
rop_partition,cell_area_um2,600741
rop_partition,core_area_um2,1.72323e+06
rop_partition,die_area_um2,1.73638e+06
rop_partition,excepted_endpoints,0
rop_partition,exceptions,4
rop_partition,hold_slack_ns,0.115883
rop_partition,period_ns,8.333
rop_partition,power_mw,26.2856
rop_partition,setup_slack_ns,0.088985
rop_partition,synth_cells,22660
rop_partition,timed_endpoints,24987
rop_partition,wire_length_um,1.47572e+06
