name,figure,value
kotka_spi4,bench_one_channel_mbps,308
kotka_spi4,bench_rx_latency_half_cycles,10
kotka_spi4,bench_rx_payload_mbps,2855
kotka_spi4,bench_tx_payload_mbps,2849
kotka_spi4,cell_area_um2,869987
kotka_spi4,core_area_um2,6.28728e+06
kotka_spi4,die_area_um2,6.34195e+06
kotka_spi4,excepted_endpoints,4840
kotka_spi4,exceptions,11
kotka_spi4,hold_slack_ns,0.106763
kotka_spi4,max_delays_ns,10
kotka_spi4,period_ns,10.288
kotka_spi4,power_mw,91.6189
kotka_spi4,setup_slack_ns,0.114754
kotka_spi4,synth_cells,57601
kotka_spi4,timed_endpoints,77784
kotka_spi4,wire_length_um,4.86192e+06
