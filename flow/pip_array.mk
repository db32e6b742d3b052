export DESIGN_NAME = pip_array
export DESIGN_JSON = designs/pip_array.json

# libraries and routing layers
export FLOW_VT = LVT RVT SLVT
include flow/asap7.mk
export FLOW_SIGNAL_LAYERS = M2-M7
export FLOW_CLOCK_LAYERS = M4-M7
export FLOW_LAYER_ADJUSTMENT = 0.25

# synthesis
export SYNTH_BLACKBOXES = pip_tile
export SYNTH_ABC_DELAY = 500
export SYNTH_SLVT_MAX_PCT = 32
