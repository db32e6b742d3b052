source constraints/pip_array_func.sdc

# The flow leaves the scan enable and test mode free: the clock gates then pass the clock in both
# modes, so the shift paths behind them are timed and repaired for hold at the functional period.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en and test_mode change only between shift and capture, which the shift mode times at 10 ns
# after 4 ns of input delay. The flow gives their trees those 6 ns rather than a functional cycle.
set_max_delay 6000 -from [get_ports {scan_en test_mode}]
