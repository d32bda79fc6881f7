name,figure,value
tru_bank,bench_cycles,2000
tru_bank,bench_lines_per_kcycle,500
tru_bank,bench_rx_flits_per_kcycle,1000
tru_bank,bench_tx_flits_per_kcycle,1000
tru_bank,bench_window_end_ns,4500
tru_bank,bench_window_start_ns,2614
tru_bank,cell_area_um2,1882.67
tru_bank,core_area_um2,9150.99
tru_bank,die_area_um2,9579.06
tru_bank,excepted_endpoints,0
tru_bank,exceptions,4
tru_bank,hold_slack_ns,0.00916
tru_bank,period_ns,0.943
tru_bank,power_mw,20.8062
tru_bank,setup_slack_ns,0.011656
tru_bank,synth_cells,10050
tru_bank,timed_endpoints,10618
tru_bank,wire_length_um,96226
tru_bank_b,bench_cycles,2000
tru_bank_b,bench_lines_per_kcycle,500
tru_bank_b,bench_rx_flits_per_kcycle,1000
tru_bank_b,bench_tx_flits_per_kcycle,1000
tru_bank_b,bench_window_end_ns,4500
tru_bank_b,bench_window_start_ns,2614
tru_bank_b,cell_area_um2,1894.09
tru_bank_b,core_area_um2,9150.99
tru_bank_b,die_area_um2,9579.06
tru_bank_b,excepted_endpoints,0
tru_bank_b,exceptions,4
tru_bank_b,hold_slack_ns,0.003527
tru_bank_b,period_ns,0.943
tru_bank_b,power_mw,20.8152
tru_bank_b,setup_slack_ns,0.012933
tru_bank_b,synth_cells,10050
tru_bank_b,timed_endpoints,10618
tru_bank_b,wire_length_um,96194.5
tru_top,bench_cycles,2000
tru_top,bench_lines_per_kcycle,500
tru_top,bench_rx_flits_per_kcycle,1000
tru_top,bench_tx_flits_per_kcycle,1000
tru_top,bench_window_end_ns,4500
tru_top,bench_window_start_ns,2614
tru_top,cell_area_um2,4126.08
tru_top,core_area_um2,79026.3
tru_top,die_area_um2,80668.8
tru_top,excepted_endpoints,12
tru_top,exceptions,7
tru_top,hold_slack_ns,0.003818
tru_top,max_delays_ns,2.829
tru_top,period_ns,0.943
tru_top,power_mw,131.093
tru_top,setup_slack_ns,0.014536
tru_top,synth_cells,11733
tru_top,timed_endpoints,18614
tru_top,wire_length_um,594505
tru_top_b,bench_cycles,2000
tru_top_b,bench_lines_per_kcycle,500
tru_top_b,bench_rx_flits_per_kcycle,1000
tru_top_b,bench_tx_flits_per_kcycle,1000
tru_top_b,bench_window_end_ns,4500
tru_top_b,bench_window_start_ns,2614
tru_top_b,cell_area_um2,4170.7
tru_top_b,core_area_um2,79026.3
tru_top_b,die_area_um2,80668.8
tru_top_b,excepted_endpoints,12
tru_top_b,exceptions,7
tru_top_b,hold_slack_ns,0.000744
tru_top_b,max_delays_ns,2.829
tru_top_b,period_ns,0.943
tru_top_b,power_mw,131.269
tru_top_b,setup_slack_ns,0.006536
tru_top_b,synth_cells,11733
tru_top_b,timed_endpoints,18614
tru_top_b,wire_length_um,594836
tru_tx,bench_cycles,2000
tru_tx,bench_lines_per_kcycle,500
tru_tx,bench_rx_flits_per_kcycle,1000
tru_tx,bench_tx_flits_per_kcycle,1000
tru_tx,bench_window_end_ns,4500
tru_tx,bench_window_start_ns,2614
tru_tx,cell_area_um2,3963.44
tru_tx,core_area_um2,7608.66
tru_tx,die_area_um2,7799.48
tru_tx,excepted_endpoints,0
tru_tx,exceptions,4
tru_tx,hold_slack_ns,0.009903
tru_tx,period_ns,0.943
tru_tx,power_mw,26.9866
tru_tx,setup_slack_ns,0.054079
tru_tx,synth_cells,19868
tru_tx,timed_endpoints,21326
tru_tx,wire_length_um,125635
tru_tx_b,bench_cycles,2000
tru_tx_b,bench_lines_per_kcycle,500
tru_tx_b,bench_rx_flits_per_kcycle,1000
tru_tx_b,bench_tx_flits_per_kcycle,1000
tru_tx_b,bench_window_end_ns,4500
tru_tx_b,bench_window_start_ns,2614
tru_tx_b,cell_area_um2,4000.81
tru_tx_b,core_area_um2,7608.66
tru_tx_b,die_area_um2,7799.48
tru_tx_b,excepted_endpoints,0
tru_tx_b,exceptions,4
tru_tx_b,hold_slack_ns,0.004918
tru_tx_b,period_ns,0.943
tru_tx_b,power_mw,27.0363
tru_tx_b,setup_slack_ns,0.076472
tru_tx_b,synth_cells,19868
tru_tx_b,timed_endpoints,21326
tru_tx_b,wire_length_um,125260
