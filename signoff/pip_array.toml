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
hold = { scan_en = 0, "pip_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow at placement, through the band registers between tiles, which rewires each tile's scan inputs; with the scan enable low a tile reads no scan input, so they are held at 0 in the comparison"

# clock domain crossings: the configuration write's four-phase handshake and the reset
# synchronizers (Packet instruction stage array, Configuration and Reset)
[[crossing]]
scheme = "synchroniser"
from = ["ack", "busy"]
reason = "the core side's acknowledge and busy flags, each a register of their own, enter the fabric domain through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["request"]
to = ["u_request_sync.first_stage"]
reason = "the fabric side's request, a register that stays high until the acknowledge is seen, enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["held_tile", "held_word", "held_data"]
reason = "the holding registers keep the tile index, word address and data from before the request rises until the acknowledge is seen; the core side loads them only on the write start, which follows from the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stages", "u_core_reset_flag.stages"]
modes = ["func"]
reason = "the core reset asserts at once and is released through the core domain's reset synchronizer; the fabric domain's flag of a core reset is set at once and released through a synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_hold.stages"]
to = ["u_config_reset.stages"]
modes = ["func"]
reason = "the core reset hold, a fabric domain register set at once by the core reset flag and released two fab_clk edges after it, clears the configuration pipeline's reset synchronizer at once and is released by core_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.stages"]
modes = ["func"]
reason = "the fabric reset asserts at once and is released through the fabric domain's reset synchronizer"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[2]", "ahb_hrdata[3]", "ahb_hrdata[4]", "ahb_hrdata[5]", "ahb_hrdata[6]", "ahb_hrdata[7]", "ahb_hrdata[8]", "ahb_hrdata[9]", "ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "status bits 31 to 2 read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike"
