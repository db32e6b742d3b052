# fabric to core
# The request is sampled by a two-flop synchronizer on core_clk. Its first stage is bounded to one
# core period without the clock trees, and it has no hold check, because the clocks are asynchronous.
set_max_delay -ignore_clock_latency 889 -to [get_pins u_request_sync.first_stage*/D]
set_false_path -hold -to [get_pins u_request_sync.first_stage*/D]

# The held tile, word and data are read two core edges after the request has passed the first
# synchronizer stage and stay stable while it is high, so one core period bounds them with a period
# to spare. They have no hold check, because the clocks are asynchronous. Both exceptions end at
# core_clk registers, so the held registers' paths within fab_clk, their scan paths among them,
# keep their checks.
set_max_delay -ignore_clock_latency 889 -from [get_cells held_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells held_*] -to [get_clocks core_clk]

# core to fabric
# The acknowledge and the core busy flag are sampled by two-flop synchronizers on fab_clk, bounded and
# freed of hold like the request.
set_max_delay -ignore_clock_latency 889 -to [get_pins {u_ack_sync.first_stage*/D u_busy_sync.first_stage*/D}]
set_false_path -hold -to [get_pins {u_ack_sync.first_stage*/D u_busy_sync.first_stage*/D}]

# The core reset hold clears the configuration pipeline's reset synchronizer at once and is released
# by core_clk. Its release is bounded to one core period without the clock trees, and it has no
# removal check, because the clocks are asynchronous.
set_max_delay -ignore_clock_latency 889 -to [get_pins u_config_reset.stages*/RESETN]
set_false_path -hold -to [get_pins u_config_reset.stages*/RESETN]
