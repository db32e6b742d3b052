include = "signoff/pip_tile.limits.toml"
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
