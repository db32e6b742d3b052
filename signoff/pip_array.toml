include = "signoff/pip_array.limits.toml"
design = "designs/pip_array.json"

[files]
synth = "build/pip_array/synth/synth.v"
odb = "build/pip_array/final/final.odb"
gds = "build/pip_array/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pip_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pip_array_shift.sdc"]
