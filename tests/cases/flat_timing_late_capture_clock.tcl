# The register that captures ctx_in_data[0] in the last tile takes its clock 150 ps late, well past
# the data delay of a hand-off at the fast corner.
set path_end [lindex [find_timing_paths -through [tile_port [lindex $tiles end] {ctx_in_data[0]}] -path_delay min] 0]
set clock_pin [[$path_end target_clk_path] pin]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 150
