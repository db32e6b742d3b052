# The first egress delay register, behind the first delay stage's clock gate, takes its clock
# 150 ps late, well past the delay of its scan path at the fast corner.
set clock_pin [get_pins {u_egress.delay_data[0]$_DFF_P_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 150
