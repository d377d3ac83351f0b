name,figure,value
tenaya_npu,bench_cycles,111923
tenaya_npu,bench_latency_cycles,12733
tenaya_npu,bench_latency_spread_cycles,0
tenaya_npu,bench_line_cycles,2448
tenaya_npu,bench_quad_interval_cycles,34
tenaya_npu,cell_area_um2,13823
tenaya_npu,core_area_um2,56664.8
tenaya_npu,die_area_um2,57973
tenaya_npu,die_aspect_ratio,1.6
tenaya_npu,excepted_endpoints,4772
tenaya_npu,exceptions,8
tenaya_npu,hold_slack_ns,0.009059
tenaya_npu,latency_over_bound_cycles,-323
tenaya_npu,max_delays_ns,3.6734
tenaya_npu,period_ns,0.6734
tenaya_npu,power_mw,108.48
tenaya_npu,setup_slack_ns,0.026925
tenaya_npu,synth_cells,72475
tenaya_npu,timed_endpoints,77048
tenaya_npu,wire_length_um,1.20141e+06
tenaya_npu_glare_count,bench_cycles,112005
tenaya_npu_glare_count,bench_latency_cycles,12733
tenaya_npu_glare_count,bench_latency_spread_cycles,0
tenaya_npu_glare_count,bench_line_cycles,2448
tenaya_npu_glare_count,bench_quad_interval_cycles,34
tenaya_npu_glare_count,cell_area_um2,13874.6
tenaya_npu_glare_count,core_area_um2,56664.8
tenaya_npu_glare_count,die_area_um2,57973
tenaya_npu_glare_count,die_aspect_ratio,1.6
tenaya_npu_glare_count,excepted_endpoints,4938
tenaya_npu_glare_count,exceptions,8
tenaya_npu_glare_count,hold_slack_ns,0.008715
tenaya_npu_glare_count,latency_over_bound_cycles,-323
tenaya_npu_glare_count,max_delays_ns,3.6734
tenaya_npu_glare_count,period_ns,0.6734
tenaya_npu_glare_count,power_mw,108.551
tenaya_npu_glare_count,setup_slack_ns,0.026921
tenaya_npu_glare_count,synth_cells,72921
tenaya_npu_glare_count,timed_endpoints,77320
tenaya_npu_glare_count,wire_length_um,1.20629e+06
tenaya_npu_revision,bench_cycles,112005
tenaya_npu_revision,bench_latency_cycles,12733
tenaya_npu_revision,bench_latency_spread_cycles,0
tenaya_npu_revision,bench_line_cycles,2448
tenaya_npu_revision,bench_quad_interval_cycles,34
tenaya_npu_revision,cell_area_um2,13974
tenaya_npu_revision,core_area_um2,56664.8
tenaya_npu_revision,die_area_um2,57973
tenaya_npu_revision,die_aspect_ratio,1.6
tenaya_npu_revision,excepted_endpoints,4938
tenaya_npu_revision,exceptions,8
tenaya_npu_revision,hold_slack_ns,0.008715
tenaya_npu_revision,latency_over_bound_cycles,-323
tenaya_npu_revision,max_delays_ns,3.6734
tenaya_npu_revision,period_ns,0.6734
tenaya_npu_revision,power_mw,108.553
tenaya_npu_revision,setup_slack_ns,0.026921
tenaya_npu_revision,synth_cells,72824
tenaya_npu_revision,timed_endpoints,77320
tenaya_npu_revision,wire_length_um,1.20732e+06
tenaya_npu_spares,bench_cycles,112005
tenaya_npu_spares,bench_latency_cycles,12733
tenaya_npu_spares,bench_latency_spread_cycles,0
tenaya_npu_spares,bench_line_cycles,2448
tenaya_npu_spares,bench_quad_interval_cycles,34
tenaya_npu_spares,cell_area_um2,13974
tenaya_npu_spares,core_area_um2,56664.8
tenaya_npu_spares,die_area_um2,57973
tenaya_npu_spares,die_aspect_ratio,1.6
tenaya_npu_spares,excepted_endpoints,4938
tenaya_npu_spares,exceptions,8
tenaya_npu_spares,hold_slack_ns,0.008715
tenaya_npu_spares,latency_over_bound_cycles,-323
tenaya_npu_spares,max_delays_ns,3.6734
tenaya_npu_spares,period_ns,0.6734
tenaya_npu_spares,power_mw,108.553
tenaya_npu_spares,setup_slack_ns,0.026921
tenaya_npu_spares,synth_cells,72921
tenaya_npu_spares,timed_endpoints,77320
tenaya_npu_spares,wire_length_um,1.20726e+06
