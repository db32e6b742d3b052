# The register that launches ctx_out_data[0] from the first tile takes its clock 60 ps late.
set path_end [lindex [find_timing_paths -through [tile_port [lindex $tiles 0] {ctx_out_data[0]}] -path_delay min] 0]
set register [get_full_name [[[[$path_end path] start_path] pin] instance]]
set clock_pin [sta::find_pin $register/CLK]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 60
