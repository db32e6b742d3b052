# back-end settings that both levels share, after their own floorplan and placement settings

# clock tree
# The tree and its clock gates are SLVT, which takes about 40 ps off the insertion.
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12_ASAP7_75t_SL
export CTS_GATE = ICGx1_ASAP7_75t_SL
# Routed leaves read up to half again the slew of the placement's estimate, so clusters stay small
# enough for 40 ps here against the limit of 60 at the typical corner.
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 50

# timing repair after the tree
# Flat timing at the top reads hold inside the tile 4 to 6 ps worse than the tile alone, and the
# tile-to-tile paths rest on the tile's own hold. Detailed routing takes about 6 ps of the 15 left
# here.
export REPAIR_SETUP_MARGIN = 10
export REPAIR_HOLD_MARGIN = 15
export REPAIR_HOLD_CELLS = */HB*_ASAP7_75t_R

# global route
export GLOBAL_ROUTE_OPTIONS ?=
export GLOBAL_ROUTE_SLEW_MARGIN = 20
export GLOBAL_ROUTE_CAP_MARGIN = 20

# fill, parasitics and stream
# Fill comes in every flavour, so that each gap takes the implant of its neighbours.
export FINAL_FILL_CELLS = $(foreach vt,$(FLOW_VT),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
export FINAL_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_$(FLOW_PRIMARY_TAG) $(FINAL_FILL_CELLS)
export FINAL_RC_RULES = $(FLOW_PLATFORM_DIR)/rcx_patterns.rules
export STREAM_TECH = $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt
export STREAM_CELL_GDS = $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

