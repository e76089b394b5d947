name,figure,value
cassino_are,bench_allreduce_cycles,2906
cassino_are,bench_rx_write_latency_cycles,11
cassino_are,bench_stream_rate_pct,99.6
cassino_are,cell_area_um2,19684.7
cassino_are,core_area_um2,81601.6
cassino_are,die_area_um2,84100
cassino_are,hold_slack_ns,-0.01667
cassino_are,period_ns,0.667
cassino_are,power_mw,215.977
cassino_are,setup_slack_ns,0.00984
cassino_are,synth_cells,90662
cassino_are,wire_length_um,1.76636e+06
