name,figure,value
romblon,bench_cycles,48958
romblon,bench_latency_cycles,28
romblon,bench_mbist_cycles,2620
romblon,bench_pixels_per_kcycle,2000
romblon,bench_stream_end_ns,27342
romblon,bench_stream_start_ns,26802
romblon,cell_area_um2,8349.02
romblon,core_area_um2,23325.7
romblon,die_area_um2,24748.7
romblon,excepted_endpoints,768
romblon,exceptions,18
romblon,hold_slack_ns,0.007038
romblon,max_delays_ns,1
romblon,period_ns,1
romblon,power_mw,92.6195
romblon,setup_slack_ns,0.032648
romblon,synth_cells,57476
romblon,timed_endpoints,48787
romblon,wire_length_um,234117
