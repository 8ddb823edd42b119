name,figure,value
gbx_port,bench_beats_per_cycle,1
gbx_port,bench_cycles,5304
gbx_port,bench_rx_fill_pct,70.4
gbx_port,bench_rx_latency_cycles,7
gbx_port,bench_tx_fill_pct,51.5
gbx_port,bench_tx_latency_cycles,8
gbx_port,bench_tx_underruns,0
gbx_port,cell_area_um2,7945.74
gbx_port,core_area_um2,15740.1
gbx_port,die_area_um2,16288.2
gbx_port,excepted_endpoints,59630
gbx_port,exceptions,34
gbx_port,hold_slack_ns,0.00883
gbx_port,max_delays_ns,10.9412
gbx_port,period_ns,0.9412
gbx_port,power_mw,116.144
gbx_port,setup_slack_ns,0.007413
gbx_port,synth_cells,34459
gbx_port,timed_endpoints,90952
gbx_port,wire_length_um,418420
gbx_top,bench_beats_per_cycle,1
gbx_top,bench_cycles,5244
gbx_top,bench_rx_fill_pct,70.6
gbx_top,bench_rx_latency_cycles,7
gbx_top,bench_tx_fill_pct,51.7
gbx_top,bench_tx_latency_cycles,8
gbx_top,bench_tx_underruns,0
gbx_top,cell_area_um2,4833.72
gbx_top,core_area_um2,137587
gbx_top,die_area_um2,139873
gbx_top,excepted_endpoints,31907
gbx_top,exceptions,58
gbx_top,hold_slack_ns,-0.562403
gbx_top,max_delays_ns,12.9412
gbx_top,period_ns,0.9412
gbx_top,power_mw,518.54
gbx_top,setup_slack_ns,-0.254872
gbx_top,synth_cells,22391
gbx_top,timed_endpoints,68659
gbx_top,wire_length_um,1.47477e+06
