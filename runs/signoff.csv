name,figure,value
iqc_lane,bench_bins_per_cycle,4
iqc_lane,bench_latency_cycles,11
iqc_lane,bench_mbist_cycles,10283
iqc_lane,cell_area_um2,200840
iqc_lane,core_area_um2,1.1682e+06
iqc_lane,die_area_um2,1.17532e+06
iqc_lane,excepted_endpoints,0
iqc_lane,exceptions,6
iqc_lane,hold_slack_ns,0.087703
iqc_lane,period_ns,8.68
iqc_lane,power_mw,22.4587
iqc_lane,setup_slack_ns,0.431753
iqc_lane,synth_cells,11269
iqc_lane,timed_endpoints,12952
iqc_lane,wire_length_um,851760
maribo_iqc,bench_bins_per_cycle,4
maribo_iqc,bench_latency_cycles,11
maribo_iqc,bench_mbist_cycles,10283
maribo_iqc,cell_area_um2,278421
maribo_iqc,core_area_um2,720535
maribo_iqc,die_area_um2,5.48282e+06
maribo_iqc,excepted_endpoints,2556
maribo_iqc,exceptions,12
maribo_iqc,hold_slack_ns,0.038347
maribo_iqc,max_delays_ns,8.68
maribo_iqc,period_ns,8.68
maribo_iqc,power_mw,106.813
maribo_iqc,setup_slack_ns,0.121735
maribo_iqc,synth_cells,11808
maribo_iqc,timed_endpoints,25214
maribo_iqc,wire_length_um,2.19869e+06
