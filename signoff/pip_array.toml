include = "signoff/pip_array.limits.toml"
design = "designs/pip_array.json"

[files]
synth = "build/pip_array/synth/synth.v"
odb = "build/pip_array/final/final.odb"
gds = "build/pip_array/final/final.gds"

# scan chains 0 to 15 run beside the context, and chain 16 beside the AHB port
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

[[mode]]
name = "func"
sdc = ["constraints/pip_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pip_array_shift.sdc"]

# the tile, by its placement views until its routed ones stand in
[[macro]]
name = "pip_tile"
lef = "build/pip_tile/abstract/pip_tile.lef"
lib = { slow = "build/pip_tile/abstract/pip_tile_ss.lib", typical = "build/pip_tile/abstract/pip_tile_tt.lib", fast = "build/pip_tile/abstract/pip_tile_ff.lib" }
