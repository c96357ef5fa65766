name,figure,value
cowra_llr,bench_ack_latency_max,6
cowra_llr,bench_nak_latency_max,11
cowra_llr,bench_nak_latency_min,11
cowra_llr,bench_replay_starts,14
cowra_llr,bench_rx_words,9009
cowra_llr,bench_tx_words,9002
cowra_llr,bench_workload_cycles,9002
cowra_llr,cell_area_um2,18654.1
cowra_llr,core_area_um2,53170.3
cowra_llr,die_area_um2,55306.7
cowra_llr,excepted_endpoints,184
cowra_llr,exceptions,11
cowra_llr,hold_slack_ns,-0.04303
cowra_llr,max_delays_ns,1
cowra_llr,nak_latency_spread,0
cowra_llr,period_ns,1
cowra_llr,power_mw,95.0689
cowra_llr,rx_throughput_shortfall,-7
cowra_llr,setup_slack_ns,-0.151826
cowra_llr,synth_cells,107178
cowra_llr,timed_endpoints,77611
cowra_llr,tx_throughput_shortfall,-14
cowra_llr,wire_length_um,1.46836e+06
