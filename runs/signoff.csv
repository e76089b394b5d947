name,figure,value
cassino_are,bench_allreduce_cycles,2906
cassino_are,bench_power_from_ns,356.3
cassino_are,bench_power_to_ns,2977.8
cassino_are,bench_rx_write_latency_cycles,11
cassino_are,bench_stream_rate_pct,99
cassino_are,cell_area_um2,19458.2
cassino_are,core_area_um2,81601.6
cassino_are,die_area_um2,84100
cassino_are,excepted_endpoints,1348
cassino_are,exceptions,12
cassino_are,hold_slack_ns,0.000452
cassino_are,max_delays_ns,1.167
cassino_are,period_ns,0.667
cassino_are,power_mw,225.063
cassino_are,setup_slack_ns,0.023698
cassino_are,synth_cells,92779
cassino_are,timed_endpoints,134298
cassino_are,wire_length_um,1.6522e+06
