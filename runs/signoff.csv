name,figure,value
mitosis_evp,bench_pixel_stall_cycles,0
mitosis_evp,bench_record_interval_cycles,8
mitosis_evp,bench_record_latency_cycles,58
mitosis_evp,bench_stream_end_ns,206846
mitosis_evp,bench_stream_start_ns,122944
mitosis_evp,cell_area_um2,2.1698e+06
mitosis_evp,core_area_um2,5.88797e+06
mitosis_evp,die_area_um2,5.99408e+06
mitosis_evp,excepted_endpoints,12
mitosis_evp,exceptions,8
mitosis_evp,hold_slack_ns,0.012065
mitosis_evp,max_delays_ns,7.353
mitosis_evp,period_ns,7.353
mitosis_evp,power_mw,129.731
mitosis_evp,setup_slack_ns,0.04913
mitosis_evp,synth_cells,95240
mitosis_evp,timed_endpoints,105017
mitosis_evp,wire_length_um,8.40301e+06
