name,figure,value
dmsc,bench_latency_extra_clocks,58
dmsc,bench_pixels_per_clock,2
dmsc,cell_area_um2,681209
dmsc,core_area_um2,5.48725e+06
dmsc,die_area_um2,5.59224e+06
dmsc,excepted_endpoints,0
dmsc,exceptions,4
dmsc,hold_slack_ns,0.110763
dmsc,period_ns,9.8
dmsc,power_mw,51.4597
dmsc,setup_slack_ns,0.706911
dmsc,synth_cells,35488
dmsc,timed_endpoints,22155
dmsc,wire_length_um,3.09459e+06
