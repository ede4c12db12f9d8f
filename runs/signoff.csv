name,figure,value
kotka_spi4,bench_one_channel_mbps,308
kotka_spi4,bench_rx_latency_half_cycles,12
kotka_spi4,bench_rx_payload_mbps,2914
kotka_spi4,bench_tx_halves_align,18
kotka_spi4,bench_tx_halves_idle_could_send,0
kotka_spi4,bench_tx_halves_idle_could_send_long,0
kotka_spi4,bench_tx_halves_idle_no_sender,0
kotka_spi4,bench_tx_halves_idle_pairs,0
kotka_spi4,bench_tx_halves_pads,8
kotka_spi4,bench_tx_halves_payload,18226
kotka_spi4,bench_tx_halves_payload_pairs,1188
kotka_spi4,bench_tx_halves_window,19440
kotka_spi4,bench_tx_payload_mbps,2903
kotka_spi4,bench_tx_status_frames,18
kotka_spi4,bench_tx_status_hungry,286
kotka_spi4,bench_tx_status_satisfied,10
kotka_spi4,bench_tx_status_starving,280
kotka_spi4,cell_area_um2,1.03211e+06
kotka_spi4,core_area_um2,6.28728e+06
kotka_spi4,die_area_um2,6.34195e+06
kotka_spi4,excepted_endpoints,5800
kotka_spi4,exceptions,11
kotka_spi4,hold_slack_ns,0.025012
kotka_spi4,max_delays_ns,10
kotka_spi4,period_ns,10.288
kotka_spi4,power_mw,111.813
kotka_spi4,setup_slack_ns,0.603828
kotka_spi4,synth_cells,67178
kotka_spi4,timed_endpoints,85107
kotka_spi4,wire_length_um,5.3825e+06
kotka_spi4_eco,bench_one_channel_mbps,583
kotka_spi4_eco,bench_rx_latency_half_cycles,10
kotka_spi4_eco,bench_rx_payload_mbps,2910
kotka_spi4_eco,bench_tx_halves_align,18
kotka_spi4_eco,bench_tx_halves_idle_could_send,28
kotka_spi4_eco,bench_tx_halves_idle_could_send_long,0
kotka_spi4_eco,bench_tx_halves_idle_no_sender,0
kotka_spi4_eco,bench_tx_halves_idle_pairs,28
kotka_spi4_eco,bench_tx_halves_pads,6
kotka_spi4_eco,bench_tx_halves_payload,18200
kotka_spi4_eco,bench_tx_halves_payload_pairs,1188
kotka_spi4_eco,bench_tx_halves_window,19440
kotka_spi4_eco,bench_tx_payload_mbps,2902
kotka_spi4_eco,bench_tx_status_frames,18
kotka_spi4_eco,bench_tx_status_hungry,409
kotka_spi4_eco,bench_tx_status_satisfied,33
kotka_spi4_eco,bench_tx_status_starving,134
kotka_spi4_eco,cell_area_um2,951909
kotka_spi4_eco,core_area_um2,6.28728e+06
kotka_spi4_eco,die_area_um2,6.34195e+06
kotka_spi4_eco,excepted_endpoints,5706
kotka_spi4_eco,exceptions,11
kotka_spi4_eco,hold_slack_ns,0.056121
kotka_spi4_eco,max_delays_ns,10
kotka_spi4_eco,period_ns,10.288
kotka_spi4_eco,power_mw,105.743
kotka_spi4_eco,setup_slack_ns,0.369368
kotka_spi4_eco,synth_cells,61479
kotka_spi4_eco,timed_endpoints,83210
kotka_spi4_eco,wire_length_um,5.03226e+06
