# units: ps and fF

# clocks at the shift rate, still asynchronous to each other
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode holds the scan enable high, which opens every clock gate, and bypasses the reset
# synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port loads and drivers
set_load 5 [all_outputs]
source constraints/pip_array_drive.sdc

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# core clock ports, with scan chains 0 to 15
set inputs [get_ports {core_rst_n ctx_in_* instr_* eng_rsp_* scan_en test_mode}]
set outputs [get_ports {ctx_out_* eng_req_*}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# fabric clock ports, with scan chain 16
set inputs [get_ports {fab_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[16]}]
set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[16]}]
set_input_delay {*}$fabric -max 4000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 4000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# The resets stay asynchronous in shift mode, where they reach the logic through the bypass and are
# held inactive while the chains shift. Each is bounded to one shift period without the clock trees,
# and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

source constraints/pip_array_crossings.sdc
