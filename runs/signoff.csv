name,figure,value
pip_array,bench_array_latency_cycles,45
pip_array,bench_packets_per_cycle,1
pip_array,cell_area_um2,3818.2
pip_array,core_area_um2,91052.2
pip_array,die_area_um2,91479.6
pip_array,excepted_endpoints,432
pip_array,exceptions,18
pip_array,hold_slack_ns,0.002949
pip_array,max_delays_ns,12.889
pip_array,period_ns,0.889
pip_array,power_mw,243.288
pip_array,setup_slack_ns,0.007264
pip_array,synth_cells,13407
pip_array,timed_endpoints,39855
pip_array,wire_length_um,243306
pip_tile,bench_packets_per_cycle,1
pip_tile,bench_tile_latency_cycles,5
pip_tile,cell_area_um2,4621.76
pip_tile,core_area_um2,8633.93
pip_tile,die_area_um2,9051.73
pip_tile,excepted_endpoints,0
pip_tile,exceptions,2
pip_tile,hold_slack_ns,0.003157
pip_tile,period_ns,0.889
pip_tile,power_mw,27.3504
pip_tile,setup_slack_ns,0.009858
pip_tile,synth_cells,26056
pip_tile,timed_endpoints,22664
pip_tile,wire_length_um,313639
