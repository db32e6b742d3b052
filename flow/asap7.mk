# kit views, for the threshold flavours named in FLOW_VT (the first gives flops, taps and clock buffers)

export FLOW_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR = $(FLOW_PLATFORM_DIR)/lib/NLDM

vt_tag = $(patsubst %VT,%,$(1))
liberty = $(foreach vt,$(FLOW_VT), \
  $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export FLOW_PRIMARY_TAG = $(call vt_tag,$(firstword $(FLOW_VT)))
export FLOW_TECH_LEF = $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export FLOW_CELL_LEFS = $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export FLOW_LIB_SS = $(strip $(call liberty,SS))
export FLOW_LIB_FF = $(strip $(call liberty,FF))
# The flow times ss and ff alone; the typical corner serves the timing views that sign-off reads.
KIT_LIB_TT = $(strip $(call liberty,TT))
export FLOW_DFF_LIB = $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(FLOW_VT))_SS_nldm_220123.lib
export FLOW_SITE = asap7sc7p5t
export FLOW_TRACKS = $(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl
export FLOW_RC = $(FLOW_PLATFORM_DIR)/setRC.tcl

# The kit bars its weakest drives, and scan flops and clock gates come from the flow and the rtl.
# DFFHQx4 is barred as well, because it has no scan twin.
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
