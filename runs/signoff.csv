name,figure,value
rpk_chan,bench_empty_ready_cycles,0
rpk_chan,bench_mixed_lines_per_word,1.12
rpk_chan,bench_out_bytes_per_cycle,64
rpk_chan,bench_out_bytes_per_cycle_r,64
rpk_chan,cell_area_um2,3649.81
rpk_chan,core_area_um2,6232.78
rpk_chan,die_area_um2,6543.5
rpk_chan,excepted_endpoints,172
rpk_chan,exceptions,10
rpk_chan,hold_slack_ns,0.006108
rpk_chan,max_delays_ns,1
rpk_chan,period_ns,1
rpk_chan,power_mw,4.71234
rpk_chan,setup_slack_ns,0.14499
rpk_chan,synth_cells,19251
rpk_chan,timed_endpoints,36919
rpk_chan,wire_length_um,132880
