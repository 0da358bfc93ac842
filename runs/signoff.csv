name,figure,value
mvc_column,bench_apb_longest_wait,5
mvc_column,bench_axi_read_use_pct,45
mvc_column,bench_axi_write_use_pct,45.1
mvc_column,bench_cycles,38057
mvc_column,bench_genlock_input_stalls,0
mvc_column,bench_input_stalls,0
mvc_column,bench_longest_issue_wait,6
mvc_column,bench_measured_cycles,17038
mvc_column,bench_output_lines,16
mvc_column,bench_read_ids_used,32
mvc_column,bench_read_latency_ns,7000
mvc_column,bench_reads_outstanding_at_video_reset,32
mvc_column,bench_reads_outstanding_peak,32
mvc_column,bench_underruns,0
mvc_column,cell_area_um2,338928
mvc_column,core_area_um2,1.60358e+06
mvc_column,die_area_um2,1.66007e+06
mvc_column,excepted_endpoints,0
mvc_column,exceptions,5
mvc_column,hold_slack_ns,0.079438
mvc_column,period_ns,8.695
mvc_column,power_mw,16.2757
mvc_column,setup_slack_ns,0.966889
mvc_column,synth_cells,10503
mvc_column,timed_endpoints,22001
mvc_column,wire_length_um,1.62754e+06
