name,figure,value
rpk_chan,bench_empty_ready_cycles,0
rpk_chan,bench_mixed_lines_per_word,1.12
rpk_chan,bench_out_bytes_per_cycle,64
rpk_chan,bench_out_bytes_per_cycle_r,64
rpk_chan,cell_area_um2,3699.47
rpk_chan,core_area_um2,6387.21
rpk_chan,die_area_um2,6701.67
rpk_chan,excepted_endpoints,172
rpk_chan,exceptions,10
rpk_chan,hold_slack_ns,0.000251
rpk_chan,max_delays_ns,1
rpk_chan,period_ns,1
rpk_chan,power_mw,4.69084
rpk_chan,setup_slack_ns,0.143892
rpk_chan,synth_cells,19251
rpk_chan,timed_endpoints,36911
rpk_chan,wire_length_um,138903
rpk_top,bench_empty_ready_cycles,0
rpk_top,bench_mixed_lines_per_word,1.12
rpk_top,bench_out_bytes_per_cycle,64
rpk_top,bench_out_bytes_per_cycle_r,64
rpk_top,cell_area_um2,5689.55
rpk_top,core_area_um2,96667.7
rpk_top,die_area_um2,97938.6
rpk_top,excepted_endpoints,576
rpk_top,exceptions,27
rpk_top,hold_slack_ns,0.0158
rpk_top,max_delays_ns,1
rpk_top,period_ns,1
rpk_top,power_mw,264.768
rpk_top,setup_slack_ns,0.00163
rpk_top,synth_cells,29208
rpk_top,timed_endpoints,44374
rpk_top,wire_length_um,914495
rpk_top_eco,bench_empty_ready_cycles,0
rpk_top_eco,bench_mixed_lines_per_word,1.12
rpk_top_eco,bench_out_bytes_per_cycle,63.84
rpk_top_eco,bench_out_bytes_per_cycle_r,62.89
rpk_top_eco,bench_out_lines_per_word,1.596
rpk_top_eco,bench_out_lines_per_word_r,1.647
rpk_top_eco,bench_out_words_per_cycle,0.997
rpk_top_eco,bench_out_words_per_cycle_delta16,1
rpk_top_eco,bench_out_words_per_cycle_delta16_r,0.962
rpk_top_eco,bench_out_words_per_cycle_mixed,0.996
rpk_top_eco,bench_out_words_per_cycle_mixed_r,0.998
rpk_top_eco,bench_out_words_per_cycle_r,0.983
rpk_top_eco,cell_area_um2,5718.52
rpk_top_eco,core_area_um2,96667.7
rpk_top_eco,die_area_um2,97938.6
rpk_top_eco,excepted_endpoints,598
rpk_top_eco,exceptions,29
rpk_top_eco,hold_slack_ns,0.008301
rpk_top_eco,max_delays_ns,1
rpk_top_eco,period_ns,1
rpk_top_eco,power_mw,267.912
rpk_top_eco,setup_slack_ns,0.00163
rpk_top_eco,synth_cells,29185
rpk_top_eco,timed_endpoints,44419
rpk_top_eco,wire_length_um,921402
