include = ["signoff/pip_array.limits.toml", "signoff/pip_array.unread.toml", "signoff/pip_array.bumps.toml"]
design = "designs/pip_array.json"
# The top holds eight tiles of about 26,000 cells each, which the layout checks read flat: every
# tool gets four times its time-out.
patience = 4

[vars]
tile_views = "views"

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

# the tile, by its routed views (views), or by its clock-tree-stage views (abstract) in early sign-off
[[macro]]
name = "pip_tile"
lef = "build/pip_tile/$tile_views/pip_tile.lef"
gds = "build/pip_tile/final/final.gds"
lib = { slow = "build/pip_tile/$tile_views/pip_tile_ss.lib", typical = "build/pip_tile/$tile_views/pip_tile_tt.lib", fast = "build/pip_tile/$tile_views/pip_tile_ff.lib" }

# scan chains are stitched at placement, and functional mode holds the scan enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow at placement"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[2]", "ahb_hrdata[3]", "ahb_hrdata[4]", "ahb_hrdata[5]", "ahb_hrdata[6]", "ahb_hrdata[7]", "ahb_hrdata[8]", "ahb_hrdata[9]", "ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "status bits 31 to 2 read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike"
