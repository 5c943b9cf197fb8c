name,figure,value
iqc_lane,bench_bins_per_cycle,4
iqc_lane,bench_latency_cycles,11
iqc_lane,bench_mbist_cycles,10278
iqc_lane,cell_area_um2,201785
iqc_lane,core_area_um2,1.1682e+06
iqc_lane,die_area_um2,1.17532e+06
iqc_lane,excepted_endpoints,0
iqc_lane,exceptions,6
iqc_lane,hold_slack_ns,0.034089
iqc_lane,period_ns,8.138
iqc_lane,power_mw,20.1027
iqc_lane,setup_slack_ns,0.224152
iqc_lane,synth_cells,11357
iqc_lane,timed_endpoints,13348
iqc_lane,wire_length_um,881064
iqc_lane_4k,bench_bins_per_cycle,4
iqc_lane_4k,bench_latency_cycles,11
iqc_lane_4k,bench_mbist_cycles,10283
iqc_lane_4k,cell_area_um2,207462
iqc_lane_4k,core_area_um2,1.7464e+06
iqc_lane_4k,die_area_um2,1.75501e+06
iqc_lane_4k,excepted_endpoints,0
iqc_lane_4k,exceptions,6
iqc_lane_4k,hold_slack_ns,0.044087
iqc_lane_4k,period_ns,8.68
iqc_lane_4k,power_mw,26.4926
iqc_lane_4k,setup_slack_ns,0.231022
iqc_lane_4k,synth_cells,11458
iqc_lane_4k,timed_endpoints,13612
iqc_lane_4k,wire_length_um,969333
maribo_iqc,bench_bins_per_cycle,4
maribo_iqc,bench_latency_cycles,11
maribo_iqc,bench_mbist_cycles,10278
maribo_iqc,cell_area_um2,266722
maribo_iqc,core_area_um2,720302
maribo_iqc,die_area_um2,5.48282e+06
maribo_iqc,excepted_endpoints,2560
maribo_iqc,exceptions,13
maribo_iqc,hold_slack_ns,0.052539
maribo_iqc,max_delays_ns,16.818
maribo_iqc,period_ns,8.138
maribo_iqc,power_mw,91.5378
maribo_iqc,setup_slack_ns,0.225814
maribo_iqc,synth_cells,9913
maribo_iqc,timed_endpoints,25446
maribo_iqc,wire_length_um,2.04465e+06
maribo_iqc_4k,bench_bins_per_cycle,4
maribo_iqc_4k,bench_latency_cycles,11
maribo_iqc_4k,bench_mbist_cycles,10283
maribo_iqc_4k,cell_area_um2,274214
maribo_iqc_4k,core_area_um2,862900
maribo_iqc_4k,die_area_um2,7.957e+06
maribo_iqc_4k,excepted_endpoints,2576
maribo_iqc_4k,exceptions,13
maribo_iqc_4k,hold_slack_ns,0.043698
maribo_iqc_4k,max_delays_ns,8.68
maribo_iqc_4k,period_ns,8.68
maribo_iqc_4k,power_mw,118.536
maribo_iqc_4k,setup_slack_ns,0.429612
maribo_iqc_4k,synth_cells,9904
maribo_iqc_4k,timed_endpoints,25714
maribo_iqc_4k,wire_length_um,2.40481e+06
