name,figure,value
bank_slice,bench_read_latency_cycles,16
bank_slice,bench_word_rate_pct,100
bank_slice,cell_area_um2,2915.66
bank_slice,core_area_um2,10329.6
bank_slice,die_area_um2,10777.5
bank_slice,excepted_endpoints,0
bank_slice,exceptions,2
bank_slice,hold_slack_ns,0.0027
bank_slice,period_ns,1.111
bank_slice,power_mw,25.0378
bank_slice,setup_slack_ns,0.012801
bank_slice,synth_cells,11127
bank_slice,timed_endpoints,21818
bank_slice,wire_length_um,157314
front_end,bench_read_latency_cycles,16
front_end,bench_word_rate_pct,100
front_end,cell_area_um2,5720.26
front_end,core_area_um2,10243.6
front_end,die_area_um2,10789.7
front_end,excepted_endpoints,0
front_end,exceptions,2
front_end,hold_slack_ns,0.003562
front_end,period_ns,1.111
front_end,power_mw,22.7901
front_end,setup_slack_ns,0.002947
front_end,synth_cells,22615
front_end,timed_endpoints,40288
front_end,wire_length_um,278671
lab_top,bench_read_latency_cycles,16
lab_top,bench_word_rate_pct,100
lab_top,cell_area_um2,6898.72
lab_top,core_area_um2,93495.4
lab_top,die_area_um2,94903.9
lab_top,excepted_endpoints,2644
lab_top,exceptions,8
lab_top,hold_slack_ns,0.00399
lab_top,max_delays_ns,1.111
lab_top,period_ns,1.111
lab_top,power_mw,243.291
lab_top,setup_slack_ns,0.001241
lab_top,synth_cells,37958
lab_top,timed_endpoints,43705
lab_top,wire_length_um,439094
