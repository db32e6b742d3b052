.PHONY: cts global_route route eco final gds

# A stage runs flow/STAGE.tcl, or a level's own script (STAGE_SCRIPT_STAGE) that changes some of its
# steps and then sources it.
# Files that such scripts source are STAGE_HOOKS.
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)

# Final takes the routed database, or the ECO's (FINAL_SOURCE = eco) where the last violations are
# repaired on the extracted wires.
FINAL_SOURCE ?= route
export FINAL_SOURCE

cts: $(FLOW_BUILD)/cts/cts.odb
global_route: $(FLOW_BUILD)/global_route/global_route.odb
route: $(FLOW_BUILD)/route/route.odb
eco: $(FLOW_BUILD)/eco/eco.odb
final: $(FLOW_BUILD)/final/final.odb
gds: $(FLOW_BUILD)/final/final.gds

# stage fingerprints
$(eval $(call fingerprint,cts,$(sort flow/cts.tcl $(STAGE_SCRIPT_cts) $(STAGE_HOOKS)) flow/clock_report.tcl flow/clock_split.tcl $(CTS_SCAN_ORDER) $(PLATFORM_TCL) $(SDC_FILES) $(MACRO_VIEWS) $(FLOW_BUILD)/place/place.odb,FLOW_% DESIGN_% CTS_% REPAIR_%))
$(eval $(call fingerprint,global_route,$(sort flow/global_route.tcl $(STAGE_SCRIPT_global_route) $(STAGE_HOOKS)) flow/clock_report.tcl flow/hold_cells.tcl $(PLATFORM_TCL) $(SDC_FILES) $(MACRO_VIEWS) $(FLOW_BUILD)/cts/cts.odb,FLOW_% DESIGN_% GLOBAL_ROUTE_% REPAIR_%))
$(eval $(call fingerprint,route,$(sort flow/route.tcl $(STAGE_SCRIPT_route)) $(PLATFORM_TCL) $(MACRO_VIEWS) $(FLOW_BUILD)/global_route/global_route.odb,FLOW_% DESIGN_% ROUTE_%))
$(eval $(call fingerprint,eco,$(call stage_script,eco) $(STAGE_HOOKS) flow/extract.tcl flow/clock_report.tcl flow/clock_split.tcl flow/hold_cells.tcl flow/corner_timing.tcl scripts/timing_procs.tcl $(PLATFORM_TCL) $(SDC_FILES) $(MACRO_VIEWS) $(FLOW_BUILD)/route/route.odb,FLOW_% DESIGN_% ECO_% FINAL_RC_%))
ifdef STAGE_SCRIPT_fix
.PHONY: fix
fix: $(FLOW_BUILD)/fix/fix.odb
$(eval $(call fingerprint,fix,$(STAGE_SCRIPT_fix) $(PLATFORM_TCL) $(SDC_FILES) $(MACRO_VIEWS) $(FLOW_BUILD)/eco/eco.odb,FLOW_% DESIGN_% FIX_% ECO_HOLD_% ECO_GUARD ECO_ROUTE_% REPAIR_HOLD_CELLS))
endif
$(eval $(call fingerprint,final,flow/final.tcl flow/clock_report.tcl flow/corner_timing.tcl scripts/timing_procs.tcl $(PLATFORM_TCL) $(SDC_FILES) $(MACRO_VIEWS) $(FLOW_BUILD)/$(FINAL_SOURCE)/$(FINAL_SOURCE).odb,FLOW_% DESIGN_% FINAL_%))

# stream, from the DEF that the final stage writes beside its database
# A block's layout comes after the kit's, so that its own copies of the cells add nothing new.
$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/final/final.odb flow/stream.py $(STREAM_MACRO_GDS)
	$(call timed,gds,1) klayout -zz -r flow/stream.py -rd design=$(DESIGN_NAME) -rd tech=$(STREAM_TECH) \
	  -rd lefs="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" -rd cell_gds="$(STREAM_CELL_GDS) $(STREAM_MACRO_GDS)" \
	  -rd def_file=$(@D)/final.def -rd gds=$@ 2>&1 | tee $(@D)/stream.log

# views for the level above, from the routed block: an abstract and a netlist, and a timing model
# for each corner in a session of its own
VIEWS = $(FLOW_BUILD)/views

$(eval $(call fingerprint,views,flow/views.tcl flow/views_timing.tcl $(PLATFORM_TCL) $(SDC_FILES) $(FLOW_BUILD)/final/final.odb,FLOW_% DESIGN_% FINAL_%))

$(VIEWS)/$(DESIGN_NAME).lef: $(VIEWS)/views.sha256
	$(call timed,views,$(THREADS)) $(OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views.log

$(VIEWS)/$(DESIGN_NAME).v: $(VIEWS)/$(DESIGN_NAME).lef ;

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME).lef
	FLOW_CORNERS=$* FLOW_LIB_TT="$(KIT_LIB_TT)" $(call timed,views_timing_$*,$(THREADS)) $(OPENROAD) flow/views_timing.tcl 2>&1 \
	  | tee $(@D)/views_timing_$*.log

# At a level with blocks, views builds theirs instead.
ifeq ($(strip $(MACRO_VIEWS)),)
.PHONY: views check-abstract-cases
views: $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v $(foreach corner,ss tt ff,$(VIEWS)/$(DESIGN_NAME)_$(corner).lib) \
  $(VIEWS)/abstract_diff.log

# The level above places and routes on the abstract, and takes these views only from its ECO stage on,
# so the routed LEF must equal the abstract: the same pins and the same obstructions.
$(VIEWS)/abstract_diff.log: $(ABSTRACT)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).lef scripts/abstract_diff.py
	$(call timed,abstract_diff,1) python3 scripts/abstract_diff.py $(ABSTRACT)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).lef 2>&1 \
	  | tee $@

# bad input: the abstract against a copy of itself with one pin moved
check-abstract-cases: $(ABSTRACT)/$(DESIGN_NAME).lef
	@mkdir -p $(CHECKS_WORK)/cases
	awk -f tests/cases/abstract_moved_pin.awk $< >$(CHECKS_WORK)/cases/abstract_moved_pin.lef
	$(call expect_failure,abstract_moved_pin,python3 scripts/abstract_diff.py $< $(CHECKS_WORK)/cases/abstract_moved_pin.lef)
endif

# hand-off for the chip
# Each level gathers its files into HANDOFF and lists their sizes and checksums in HANDOFF/manifest. A
# block hands off its layout, abstract, netlist and a timing model at each corner; a level with blocks
# its layout, netlist, parasitics and constraints, and its blocks' hand-offs.
HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_CORNERS = ss tt ff
view_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)

.PHONY: handoff check-handoff check-handoff-cases
ifeq ($(strip $(MACRO_VIEWS)),)
HANDOFF_COPIES = $(DESIGN_NAME).gds=$(FLOW_BUILD)/final/final.gds \
  $(foreach file,$(filter-out %.gds,$(call view_files,$(DESIGN_NAME))),$(file)=$(VIEWS)/$(file))
handoff: views
else
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(FLOW_MACRO_STAGE),views)
$(error the hand-off takes the blocks' routed views, not FLOW_MACRO_STAGE=$(FLOW_MACRO_STAGE))
endif
endif

# The kit's extraction rules hold a single model, so the final stage's one SPEF serves every corner.
HANDOFF_COPIES = $(foreach type,gds v spef,$(DESIGN_NAME).$(type)=$(FLOW_BUILD)/final/final.$(type)) \
  $(foreach block,$(MACRO_BLOCKS),$(foreach file,$(call view_files,$(block)),$(file)=build/$(block)/handoff/$(file)))
HANDOFF_WRITTEN = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(mode)_$(corner).sdc))

.PHONY: block-handoff
block-handoff: views
	+@$(call block_make,handoff)
$(foreach block,$(MACRO_BLOCKS),$(addprefix build/$(block)/handoff/,$(call view_files,$(block)))): block-handoff ;

$(FLOW_BUILD)/final/final.v $(FLOW_BUILD)/final/final.spef: $(FLOW_BUILD)/final/final.odb ;

# constraints of both modes at one corner, a session each
$(HANDOFF)/$(DESIGN_NAME)_func_%.sdc $(HANDOFF)/$(DESIGN_NAME)_shift_%.sdc: $(FLOW_BUILD)/final/final.odb flow/handoff.tcl \
  $(SDC_FILES)
	@mkdir -p $(@D)
	FLOW_CORNERS=$* FLOW_LIB_TT="$(KIT_LIB_TT)" FLOW_MACRO_LIBS_TT="$(FLOW_MACRO_LIBS_SS:_ss.lib=_tt.lib)" \
	  $(call timed,handoff_$*,$(THREADS)) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(FLOW_BUILD)/final/handoff_$*.log
endif

HANDOFF_FILES = $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(copy)))) $(HANDOFF_WRITTEN)
handoff_check = python3 scripts/handoff_manifest.py check $(HANDOFF) $(HANDOFF_FILES)

define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst =, ,$(copy))),$(word 2,$(subst =, ,$(copy))))))

$(HANDOFF)/manifest: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write $(HANDOFF) $(HANDOFF_FILES)

handoff: $(HANDOFF)/manifest
	$(handoff_check)

check-handoff:
	$(handoff_check)

# bad inputs: a file changed after its manifest was written, an empty file, and a file left out
check-handoff-cases:
	$(call expect_failure,handoff_changed_file,python3 scripts/handoff_manifest.py check \
	  tests/cases/handoff_changed_file netlist.txt layout.txt)
	$(call expect_failure,handoff_empty_file,python3 scripts/handoff_manifest.py check \
	  tests/cases/handoff_empty_file netlist.txt layout.txt)
	$(call expect_failure,handoff_missing_file,python3 scripts/handoff_manifest.py check \
	  tests/cases/handoff_missing_file netlist.txt layout.txt)
