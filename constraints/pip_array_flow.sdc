source constraints/pip_array_func.sdc

# The flow leaves the scan enable and test mode free: the clock gates then pass the clock in both
# modes, so the shift paths behind them are timed and repaired for hold at the functional period.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en and test_mode change only between shift and capture, which the shift mode times at 10 ns
# after 4 ns of input delay. The flow gives their trees those 6 ns rather than a functional cycle.
set_max_delay 6000 -from [get_ports {scan_en test_mode}]

# With test_mode free, the reset ports also reach the logic straight through the synchronizers'
# bypass. Only the test modes use that path, and there the shift mode bounds the resets at 10 ns, so
# the flow gives it the 6 ns of the test controls. The synchronizers' own asynchronous pins keep the
# functional bounds.
set_max_delay 6000 -from [get_ports {core_rst_n fab_rst_n}]
set core_async [get_pins {u_core_reset.stages*/RESETN u_core_reset_flag.stages*/SETN}]
set fabric_async [get_pins u_fab_reset.stages*/RESETN]
set_max_delay -ignore_clock_latency 889 -from [get_ports core_rst_n] -to $core_async
set_max_delay -ignore_clock_latency 2000 -from [get_ports fab_rst_n] -to $fabric_async
