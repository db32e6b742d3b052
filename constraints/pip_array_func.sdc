# units: ps and fF

# clocks, asynchronous to each other; the crossings are bounded below
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the scan enable low and uses the reset synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port loads and drivers
set_load 5 [all_outputs]
source constraints/pip_array_drive.sdc

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# context, with scan chains 0 to 15 beside it
set inputs [get_ports ctx_in_*]
set outputs [get_ports ctx_out_*]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 445 $outputs
set_output_delay {*}$core -min 0 $outputs

# instructions
set_input_delay {*}$core -max 355 [get_ports instr_*]
set_input_delay {*}$core -min 0 [get_ports instr_*]

# engine
set_output_delay {*}$core -max 480 [get_ports eng_req_*]
set_output_delay {*}$core -min 0 [get_ports eng_req_*]
set_input_delay {*}$core -max 480 [get_ports eng_rsp_*]
set_input_delay {*}$core -min 0 [get_ports eng_rsp_*]

# test controls, held by the case analysis above
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]

# AHB slave, with scan chain 16 beside it
set inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[16]}]
set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[16]}]
set_input_delay {*}$fabric -max 800 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 800 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# asynchronous resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fab_rst_n]

# Each reset clears its synchronizer at once and is released by its clock. Its arrival is bounded to
# one period of that clock, without the clock trees, and it has no hold check, because it is
# asynchronous to both clocks.
set_max_delay -ignore_clock_latency 889 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

source constraints/pip_array_crossings.sdc
