kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "ctx_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ctx_out_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "instr_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "eng_req_*"
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "eng_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_array_latency_cycles"
max = 52

[[goal]]
figure = "bench_packets_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 91612
