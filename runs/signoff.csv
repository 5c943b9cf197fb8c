name,figure,value
iqc_lane,bench_bins_per_cycle,4
iqc_lane,bench_latency_cycles,11
iqc_lane,bench_mbist_cycles,10278
iqc_lane,cell_area_um2,202950
iqc_lane,core_area_um2,1.1682e+06
iqc_lane,die_area_um2,1.17532e+06
iqc_lane,excepted_endpoints,0
iqc_lane,exceptions,6
iqc_lane,hold_slack_ns,0.032976
iqc_lane,period_ns,8.138
iqc_lane,power_mw,19.9511
iqc_lane,setup_slack_ns,0.272164
iqc_lane,synth_cells,11364
iqc_lane,timed_endpoints,13324
iqc_lane,wire_length_um,890555
iqc_lane_4k,bench_bins_per_cycle,4
iqc_lane_4k,bench_latency_cycles,11
iqc_lane_4k,bench_mbist_cycles,10283
iqc_lane_4k,cell_area_um2,207388
iqc_lane_4k,core_area_um2,1.7464e+06
iqc_lane_4k,die_area_um2,1.75501e+06
iqc_lane_4k,excepted_endpoints,0
iqc_lane_4k,exceptions,6
iqc_lane_4k,hold_slack_ns,0.027926
iqc_lane_4k,period_ns,8.68
iqc_lane_4k,power_mw,26.5251
iqc_lane_4k,setup_slack_ns,0.215996
iqc_lane_4k,synth_cells,11512
iqc_lane_4k,timed_endpoints,13588
iqc_lane_4k,wire_length_um,946162
maribo_iqc,bench_bins_per_cycle,4
maribo_iqc,bench_latency_cycles,11
maribo_iqc,bench_mbist_cycles,10278
maribo_iqc,cell_area_um2,264246
maribo_iqc,core_area_um2,720302
maribo_iqc,die_area_um2,5.48282e+06
maribo_iqc,excepted_endpoints,2580
maribo_iqc,exceptions,13
maribo_iqc,hold_slack_ns,0.031048
maribo_iqc,max_delays_ns,16.818
maribo_iqc,period_ns,8.138
maribo_iqc,power_mw,91.1418
maribo_iqc,setup_slack_ns,0.112152
maribo_iqc,synth_cells,9893
maribo_iqc,timed_endpoints,25426
maribo_iqc,wire_length_um,2.12605e+06
maribo_iqc_4k,bench_bins_per_cycle,4
maribo_iqc_4k,bench_latency_cycles,11
maribo_iqc_4k,bench_mbist_cycles,10283
maribo_iqc_4k,cell_area_um2,272655
maribo_iqc_4k,core_area_um2,862900
maribo_iqc_4k,die_area_um2,7.957e+06
maribo_iqc_4k,excepted_endpoints,2588
maribo_iqc_4k,exceptions,13
maribo_iqc_4k,hold_slack_ns,0.040999
maribo_iqc_4k,max_delays_ns,8.68
maribo_iqc_4k,period_ns,8.68
maribo_iqc_4k,power_mw,118.749
maribo_iqc_4k,setup_slack_ns,0.412616
maribo_iqc_4k,synth_cells,9922
maribo_iqc_4k,timed_endpoints,25690
maribo_iqc_4k,wire_length_um,2.43758e+06
