# The first egress delay stage's clock gate has its enable held at 1, which leaves the registers
# behind it without a rising edge in the timer.
set_case_analysis 1 [get_pins {u_egress.g_delay[0].u_gate.gate/ENA}]
