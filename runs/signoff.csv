name,figure,value
line_coverage,bench_cycles_per_line,2
line_coverage,bench_pixels_per_cycle,8
line_coverage,bench_read_latency_cycles,4
line_coverage,cell_area_um2,15035.2
line_coverage,core_area_um2,60947.2
line_coverage,die_area_um2,61903.7
line_coverage,excepted_endpoints,1192
line_coverage,exceptions,26
line_coverage,hold_slack_ns,0.003126
line_coverage,max_delays_ns,0.943
line_coverage,period_ns,0.943
line_coverage,power_mw,109.532
line_coverage,setup_slack_ns,0.001005
line_coverage,synth_cells,97612
line_coverage,timed_endpoints,58432
line_coverage,wire_length_um,896386
line_coverage_final,bench_cycles_per_line,2
line_coverage_final,bench_pixels_per_cycle,8
line_coverage_final,bench_read_latency_cycles,4
line_coverage_final,cell_area_um2,19361.1
line_coverage_final,core_area_um2,60947.2
line_coverage_final,die_area_um2,61903.7
line_coverage_final,excepted_endpoints,1192
line_coverage_final,exceptions,26
line_coverage_final,hold_slack_ns,0.005492
line_coverage_final,max_delays_ns,0.943
line_coverage_final,period_ns,0.943
line_coverage_final,power_mw,114.224
line_coverage_final,setup_slack_ns,0.002159
line_coverage_final,synth_cells,135821
line_coverage_final,timed_endpoints,72278
line_coverage_final,wire_length_um,1.02926e+06
