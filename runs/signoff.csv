name,figure,value
pip_array,bench_array_latency_cycles,45
pip_array,bench_packets_per_cycle,1
pip_array,cell_area_um2,3772.87
pip_array,core_area_um2,91182.2
pip_array,die_area_um2,91611.1
pip_array,excepted_endpoints,414
pip_array,exceptions,16
pip_array,hold_slack_ns,0.001836
pip_array,max_delays_ns,12.889
pip_array,period_ns,0.889
pip_array,power_mw,248.161
pip_array,setup_slack_ns,0.005763
pip_array,synth_cells,13391
pip_array,timed_endpoints,39842
pip_array,wire_length_um,243093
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
