name,figure,value
pba_partition,bench_lanes,32
pba_partition,bench_latency_cycles,78
pba_partition,bench_pair_cycles,16
pba_partition,cell_area_um2,20157.9
pba_partition,core_area_um2,48249.8
pba_partition,die_area_um2,48944
pba_partition,excepted_endpoints,0
pba_partition,exceptions,2
pba_partition,hold_slack_ns,5.5e-05
pba_partition,period_ns,1.25
pba_partition,power_mw,53.0909
pba_partition,setup_slack_ns,0.001861
pba_partition,synth_cells,129853
pba_partition,timed_endpoints,117194
pba_partition,wire_length_um,713337
tabor_pba,bench_lanes,32
tabor_pba,bench_latency_cycles,78
tabor_pba,bench_pair_cycles,16
tabor_pba,cell_area_um2,6799.78
tabor_pba,core_area_um2,238817
tabor_pba,die_area_um2,240188
tabor_pba,excepted_endpoints,1196
tabor_pba,exceptions,20
tabor_pba,hold_slack_ns,-0.049171
tabor_pba,max_delays_ns,7.75
tabor_pba,pair_interval_ratio,1
tabor_pba,period_ns,1.25
tabor_pba,power_mw,239.083
tabor_pba,setup_slack_ns,0.061534
tabor_pba,synth_cells,30521
tabor_pba,timed_endpoints,53828
tabor_pba,wire_length_um,544445
