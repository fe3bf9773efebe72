name,figure,value
dmsc,bench_latency_extra_clocks,58
dmsc,bench_pixels_per_clock,2
dmsc,cell_area_um2,688097
dmsc,core_area_um2,5.48725e+06
dmsc,die_area_um2,5.59224e+06
dmsc,excepted_endpoints,0
dmsc,exceptions,3
dmsc,hold_slack_ns,0.116339
dmsc,period_ns,9.8
dmsc,power_mw,50.668
dmsc,setup_slack_ns,1.30054
dmsc,synth_cells,35683
dmsc,timed_endpoints,28198
dmsc,wire_length_um,2.83531e+06
dmsc_compact,bench_latency_extra_clocks,58
dmsc_compact,bench_pixels_per_clock,2
dmsc_compact,cell_area_um2,680231
dmsc_compact,core_area_um2,4.65037e+06
dmsc_compact,die_area_um2,4.74706e+06
dmsc_compact,excepted_endpoints,0
dmsc_compact,exceptions,3
dmsc_compact,hold_slack_ns,0.113623
dmsc_compact,period_ns,9.8
dmsc_compact,power_mw,50.4671
dmsc_compact,setup_slack_ns,1.42876
dmsc_compact,synth_cells,35358
dmsc_compact,timed_endpoints,28231
dmsc_compact,wire_length_um,3.13214e+06
dmsc_eco1,bench_latency_extra_clocks,58
dmsc_eco1,bench_pixels_per_clock,2
dmsc_eco1,cell_area_um2,689922
dmsc_eco1,core_area_um2,5.48725e+06
dmsc_eco1,die_area_um2,5.59224e+06
dmsc_eco1,excepted_endpoints,0
dmsc_eco1,exceptions,3
dmsc_eco1,hold_slack_ns,0.118678
dmsc_eco1,period_ns,9.8
dmsc_eco1,power_mw,50.7498
dmsc_eco1,setup_slack_ns,1.29834
dmsc_eco1,synth_cells,35358
dmsc_eco1,timed_endpoints,28231
dmsc_eco1,wire_length_um,2.87419e+06
dmsc_fast,bench_latency_extra_clocks,58
dmsc_fast,bench_pixels_per_clock,2
dmsc_fast,cell_area_um2,699007
dmsc_fast,core_area_um2,4.65037e+06
dmsc_fast,die_area_um2,4.74706e+06
dmsc_fast,excepted_endpoints,0
dmsc_fast,exceptions,3
dmsc_fast,hold_slack_ns,0.114705
dmsc_fast,period_ns,8
dmsc_fast,power_mw,62.6383
dmsc_fast,setup_slack_ns,0.65875
dmsc_fast,synth_cells,37145
dmsc_fast,timed_endpoints,28231
dmsc_fast,wire_length_um,3.20967e+06
dmsc_lowpower,bench_latency_extra_clocks,58
dmsc_lowpower,bench_pixels_per_clock,2
dmsc_lowpower,cell_area_um2,707605
dmsc_lowpower,core_area_um2,4.65037e+06
dmsc_lowpower,die_area_um2,4.74706e+06
dmsc_lowpower,excepted_endpoints,0
dmsc_lowpower,exceptions,3
dmsc_lowpower,hold_slack_ns,0.109648
dmsc_lowpower,period_ns,8
dmsc_lowpower,power_mw,50.8346
dmsc_lowpower,setup_slack_ns,0.717397
dmsc_lowpower,synth_cells,37618
dmsc_lowpower,timed_endpoints,28377
dmsc_lowpower,wire_length_um,3.31443e+06
dmsc_metal,bench_latency_extra_clocks,58
dmsc_metal,bench_pixels_per_clock,2
dmsc_metal,cell_area_um2,738152
dmsc_metal,core_area_um2,4.65037e+06
dmsc_metal,die_area_um2,4.74706e+06
dmsc_metal,excepted_endpoints,0
dmsc_metal,exceptions,3
dmsc_metal,hold_slack_ns,0.125962
dmsc_metal,period_ns,8
dmsc_metal,power_mw,51.4594
dmsc_metal,setup_slack_ns,0.474195
dmsc_metal,synth_cells,37685
dmsc_metal,timed_endpoints,28403
dmsc_metal,wire_length_um,3.355e+06
dmsc_spare,bench_latency_extra_clocks,58
dmsc_spare,bench_pixels_per_clock,2
dmsc_spare,cell_area_um2,738152
dmsc_spare,core_area_um2,4.65037e+06
dmsc_spare,die_area_um2,4.74706e+06
dmsc_spare,excepted_endpoints,0
dmsc_spare,exceptions,3
dmsc_spare,hold_slack_ns,0.125962
dmsc_spare,period_ns,8
dmsc_spare,power_mw,51.4318
dmsc_spare,setup_slack_ns,0.474196
dmsc_spare,synth_cells,37618
dmsc_spare,timed_endpoints,28377
dmsc_spare,wire_length_um,3.35364e+06
