include = ["signoff/pip_tile.limits.toml", "signoff/pip_tile.unread.toml"]
design = "designs/pip_tile.json"

[files]
synth = "build/pip_tile/synth/synth.v"
odb = "build/pip_tile/final/final.odb"
gds = "build/pip_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pip_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pip_tile_shift.sdc"]

# tile port budgets, derived from the top's in the specification (port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan chains are stitched at placement, and functional mode holds the scan enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow at placement"
