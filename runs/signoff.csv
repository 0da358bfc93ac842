name,figure,value
mvc_column,bench_workload_end_ns,474349
mvc_column,bench_workload_start_ns,177990
mvc_column,cell_area_um2,363323
mvc_column,core_area_um2,1.60358e+06
mvc_column,die_area_um2,1.66007e+06
mvc_column,excepted_endpoints,0
mvc_column,exceptions,5
mvc_column,hold_slack_ns,0.071844
mvc_column,period_ns,8.695
mvc_column,power_mw,15.2748
mvc_column,setup_slack_ns,0.10507
mvc_column,synth_cells,10032
mvc_column,timed_endpoints,22091
mvc_column,wire_length_um,1.72189e+06
mvc_column_eco,bench_apb_longest_wait,5
mvc_column_eco,bench_axi_read_use_pct,45
mvc_column_eco,bench_axi_write_use_pct,45.1
mvc_column_eco,bench_cycles,38057
mvc_column_eco,bench_genlock_input_stalls,0
mvc_column_eco,bench_input_stalls,0
mvc_column_eco,bench_longest_issue_wait,6
mvc_column_eco,bench_measured_cycles,17038
mvc_column_eco,bench_output_lines,16
mvc_column_eco,bench_read_ids_used,32
mvc_column_eco,bench_read_latency_ns,7000
mvc_column_eco,bench_reads_outstanding_at_video_reset,32
mvc_column_eco,bench_reads_outstanding_peak,32
mvc_column_eco,bench_underruns,0
mvc_column_eco,cell_area_um2,361786
mvc_column_eco,core_area_um2,1.60358e+06
mvc_column_eco,die_area_um2,1.66007e+06
mvc_column_eco,excepted_endpoints,0
mvc_column_eco,exceptions,5
mvc_column_eco,hold_slack_ns,0.009903
mvc_column_eco,period_ns,8.695
mvc_column_eco,power_mw,16.4937
mvc_column_eco,setup_slack_ns,0.665549
mvc_column_eco,synth_cells,10921
mvc_column_eco,timed_endpoints,22001
mvc_column_eco,wire_length_um,1.66877e+06
mvc_top,bench_apb_longest_wait,5
mvc_top,bench_axi_read_use_pct,45
mvc_top,bench_axi_write_use_pct,45.1
mvc_top,bench_cycles,38057
mvc_top,bench_genlock_input_stalls,0
mvc_top,bench_input_stalls,0
mvc_top,bench_longest_issue_wait,6
mvc_top,bench_measured_cycles,17038
mvc_top,bench_output_lines,16
mvc_top,bench_read_ids_used,32
mvc_top,bench_read_latency_ns,7000
mvc_top,bench_reads_outstanding_at_video_reset,32
mvc_top,bench_reads_outstanding_peak,32
mvc_top,bench_underruns,0
mvc_top,bench_workload_end_ns,330831
mvc_top,bench_workload_start_ns,182683
mvc_top,cell_area_um2,830070
mvc_top,core_area_um2,8.45418e+06
mvc_top,die_area_um2,8.50443e+06
mvc_top,excepted_endpoints,3326
mvc_top,exceptions,14
mvc_top,hold_slack_ns,0.027161
mvc_top,max_delays_ns,8
mvc_top,period_ns,8.695
mvc_top,power_mw,95.0862
mvc_top,setup_slack_ns,0.070079
mvc_top,synth_cells,25618
mvc_top,timed_endpoints,39086
mvc_top,wire_length_um,5.27798e+06
mvc_top_eco,bench_apb_longest_wait,5
mvc_top_eco,bench_axi_read_use_pct,45
mvc_top_eco,bench_axi_write_use_pct,45.1
mvc_top_eco,bench_cycles,38057
mvc_top_eco,bench_genlock_input_stalls,0
mvc_top_eco,bench_input_stalls,0
mvc_top_eco,bench_longest_issue_wait,6
mvc_top_eco,bench_measured_cycles,17038
mvc_top_eco,bench_output_lines,16
mvc_top_eco,bench_read_ids_used,32
mvc_top_eco,bench_read_latency_ns,7000
mvc_top_eco,bench_reads_outstanding_at_video_reset,32
mvc_top_eco,bench_reads_outstanding_peak,32
mvc_top_eco,bench_underruns,0
mvc_top_eco,cell_area_um2,802464
mvc_top_eco,core_area_um2,8.45418e+06
mvc_top_eco,die_area_um2,8.50443e+06
mvc_top_eco,excepted_endpoints,3402
mvc_top_eco,exceptions,14
mvc_top_eco,hold_slack_ns,0.045799
mvc_top_eco,max_delays_ns,8
mvc_top_eco,period_ns,8.695
mvc_top_eco,power_mw,99.4705
mvc_top_eco,setup_slack_ns,0.086212
mvc_top_eco,synth_cells,25940
mvc_top_eco,timed_endpoints,38352
mvc_top_eco,wire_length_um,5.14015e+06
mvc_top_metal_eco,bench_apb_longest_wait,5
mvc_top_metal_eco,bench_axi_read_use_pct,45
mvc_top_metal_eco,bench_axi_write_use_pct,45.1
mvc_top_metal_eco,bench_clears_judged,24
mvc_top_metal_eco,bench_cycles,38057
mvc_top_metal_eco,bench_errors_after_clear,32
mvc_top_metal_eco,bench_genlock_input_stalls,0
mvc_top_metal_eco,bench_input_stalls,0
mvc_top_metal_eco,bench_longest_issue_wait,6
mvc_top_metal_eco,bench_measured_cycles,17038
mvc_top_metal_eco,bench_output_lines,16
mvc_top_metal_eco,bench_read_ids_used,32
mvc_top_metal_eco,bench_read_latency_ns,7000
mvc_top_metal_eco,bench_reads_outstanding_at_video_reset,28
mvc_top_metal_eco,bench_reads_outstanding_peak,32
mvc_top_metal_eco,bench_underruns,0
mvc_top_metal_eco,bench_workload_end_ns,330831
mvc_top_metal_eco,bench_workload_start_ns,182683
mvc_top_metal_eco,cell_area_um2,830070
mvc_top_metal_eco,core_area_um2,8.45418e+06
mvc_top_metal_eco,die_area_um2,8.50443e+06
mvc_top_metal_eco,excepted_endpoints,3402
mvc_top_metal_eco,exceptions,14
mvc_top_metal_eco,hold_slack_ns,0.02743
mvc_top_metal_eco,max_delays_ns,8
mvc_top_metal_eco,period_ns,8.695
mvc_top_metal_eco,power_mw,95.2244
mvc_top_metal_eco,setup_slack_ns,0.068216
mvc_top_metal_eco,synth_cells,25734
mvc_top_metal_eco,timed_endpoints,39208
mvc_top_metal_eco,wire_length_um,5.32805e+06
