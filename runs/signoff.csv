name,figure,value
romblon,bench_cycles,48958
romblon,bench_latency_cycles,28
romblon,bench_mbist_cycles,2620
romblon,bench_pixels_per_kcycle,2000
romblon,bench_stream_end_ns,27342
romblon,bench_stream_start_ns,26802
romblon,cell_area_um2,8372.97
romblon,core_area_um2,23325.7
romblon,die_area_um2,24748.7
romblon,die_aspect,2
romblon,excepted_endpoints,1158
romblon,exceptions,17
romblon,hold_slack_ns,0.000485
romblon,max_delays_ns,1
romblon,period_ns,1
romblon,power_mw,92.53
romblon,setup_slack_ns,0.040091
romblon,synth_cells,57040
romblon,timed_endpoints,48817
romblon,wire_length_um,234437
romblon_1g2,bench_burst_pixels_per_kcycle,1875
romblon_1g2,bench_burst_words_lost,0
romblon_1g2,bench_cycles,58555
romblon_1g2,bench_latency_cycles,28
romblon_1g2,bench_mbist_cycles,2666
romblon_1g2,bench_pixels_per_kcycle,2000
romblon_1g2,bench_stream_end_ns,27251
romblon_1g2,bench_stream_start_ns,26801
romblon_1g2,cell_area_um2,8397.72
romblon_1g2,core_area_um2,23325.7
romblon_1g2,die_area_um2,24748.7
romblon_1g2,die_aspect,2
romblon_1g2,excepted_endpoints,1342
romblon_1g2,exceptions,19
romblon_1g2,hold_slack_ns,0.004829
romblon_1g2,max_delays_ns,0.833
romblon_1g2,period_ns,0.833
romblon_1g2,power_mw,110.721
romblon_1g2,setup_slack_ns,0.008504
romblon_1g2,synth_cells,56787
romblon_1g2,timed_endpoints,48817
romblon_1g2,wire_length_um,235136
romblon_compact,bench_burst_pixels_per_kcycle,1850
romblon_compact,bench_burst_words_lost,0
romblon_compact,bench_cycles,48958
romblon_compact,bench_latency_cycles,28
romblon_compact,bench_mbist_cycles,2620
romblon_compact,bench_pixels_per_kcycle,2000
romblon_compact,bench_stream_end_ns,27342
romblon_compact,bench_stream_start_ns,26802
romblon_compact,cell_area_um2,8324.48
romblon_compact,core_area_um2,18475.8
romblon_compact,die_area_um2,19744.8
romblon_compact,die_aspect,2
romblon_compact,excepted_endpoints,1130
romblon_compact,exceptions,17
romblon_compact,hold_slack_ns,0.004577
romblon_compact,max_delays_ns,1
romblon_compact,period_ns,1
romblon_compact,power_mw,92.3979
romblon_compact,setup_slack_ns,0.041562
romblon_compact,synth_cells,56677
romblon_compact,timed_endpoints,48817
romblon_compact,wire_length_um,221721
romblon_eco1,bench_burst_pixels_per_kcycle,1850
romblon_eco1,bench_burst_words_lost,0
romblon_eco1,bench_cycles,48958
romblon_eco1,bench_latency_cycles,28
romblon_eco1,bench_mbist_cycles,2620
romblon_eco1,bench_pixels_per_kcycle,2000
romblon_eco1,bench_stream_end_ns,27342
romblon_eco1,bench_stream_start_ns,26802
romblon_eco1,cell_area_um2,8340.27
romblon_eco1,core_area_um2,23325.7
romblon_eco1,die_area_um2,24748.7
romblon_eco1,die_aspect,2
romblon_eco1,excepted_endpoints,1154
romblon_eco1,exceptions,17
romblon_eco1,hold_slack_ns,0.007473
romblon_eco1,max_delays_ns,1
romblon_eco1,period_ns,1
romblon_eco1,power_mw,92.4829
romblon_eco1,setup_slack_ns,0.042481
romblon_eco1,synth_cells,56677
romblon_eco1,timed_endpoints,48817
romblon_eco1,wire_length_um,234136
