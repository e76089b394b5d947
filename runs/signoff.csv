name,figure,value
cassino_are,bench_allreduce_cycles,2906
cassino_are,bench_rx_write_latency_cycles,11
cassino_are,bench_stream_rate_pct,99.6
cassino_are,cell_area_um2,19609.7
cassino_are,core_area_um2,81601.6
cassino_are,die_area_um2,84100
cassino_are,excepted_endpoints,1346
cassino_are,exceptions,12
cassino_are,hold_slack_ns,9.4e-05
cassino_are,max_delays_ns,1.167
cassino_are,period_ns,0.667
cassino_are,power_mw,216.94
cassino_are,setup_slack_ns,0.013048
cassino_are,synth_cells,90662
cassino_are,timed_endpoints,134142
cassino_are,wire_length_um,1.75236e+06
