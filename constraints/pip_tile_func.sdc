# units: ps and fF

# core clock
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the scan enable, and with it the clock gates' test enable, low
set_case_analysis 0 [get_ports scan_en]

# port loads and drivers
set_load 5 [all_outputs]
source constraints/pip_tile_drive.sdc

# port budgets against the mean clock arrival at the registers
# Inputs keep a minimum of 0, so the tile pads its own hold against data that arrives with the clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 420 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 470 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
