SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= pip_tile

# Each level sets its own THREADS, which is part of every stage fingerprint.
include flow/$(DESIGN).mk
$(if $(THREADS),,$(error flow/$(DESIGN).mk sets no THREADS))
export THREADS

export FLOW_BUILD := build/$(DESIGN)
export FLOW_RTL := $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(DESIGN_JSON))
export FLOW_SDC := constraints/$(DESIGN)_flow.sdc
SDC_FILES := $(sort $(FLOW_SDC) $(wildcard constraints/$(DESIGN)_*.sdc))

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
PLATFORM_TCL = flow/platform.tcl
MACRO_VIEWS = $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS_SS) $(FLOW_MACRO_LIBS_FF)
# the same views from each block's abstract folder
MACRO_ABSTRACTS = $(subst /$(FLOW_MACRO_STAGE)/,/abstract/,$(MACRO_VIEWS))

# stage times
# With TIME_TABLE set (make signoff and make ci set it), each stage adds its row to that table.
timed = $(if $(TIME_TABLE),scripts/timed.sh $(DESIGN)/$(1) $(2))

.PHONY: synth floorplan grid global_place place abstract ci ci-flow early check check-cases pictures signoff clean FORCE

synth: $(FLOW_BUILD)/synth/synth.v
floorplan: $(FLOW_BUILD)/floorplan/floorplan.odb
grid: $(FLOW_BUILD)/grid/grid.odb
global_place: $(FLOW_BUILD)/global_place/global_place.odb
place: $(FLOW_BUILD)/place/place.odb

# stage fingerprints
# A stage reruns only when the hash of its inputs changes: the content of its scripts, rtl or
# previous checkpoint, and the values of the settings whose prefixes it names.
define fingerprint
$(FLOW_BUILD)/$(1)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' $$(foreach v,$$(sort $$(filter $(3) THREADS,$$(.VARIABLES))),'$$(v)=$$($$(v))'); } | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call fingerprint,synth,flow/synth.tcl $(FLOW_RTL),FLOW_% DESIGN_% SYNTH_%))
$(eval $(call fingerprint,floorplan,flow/floorplan.tcl $(PLATFORM_TCL) $(FLOORPLAN_OUTLINE) $(FLOORPLAN_PINS) $(FLOORPLAN_SOURCES) $(MACRO_ABSTRACTS) $(FLOW_BUILD)/synth/synth.v,FLOW_% DESIGN_% FLOORPLAN_%))
$(eval $(call fingerprint,grid,flow/grid.tcl $(GRID_STRATEGY) $(GRID_PREPLACE) $(FLOORPLAN_SOURCES) $(FLOW_BUILD)/floorplan/floorplan.odb,FLOW_% DESIGN_% GRID_%))
$(eval $(call fingerprint,global_place,flow/global_place.tcl flow/scan_swap.tcl $(PLACE_SCAN_STITCH) $(PLACE_REPORT) $(PLATFORM_TCL) $(SDC_FILES) $(MACRO_ABSTRACTS) $(FLOW_BUILD)/grid/grid.odb,FLOW_% DESIGN_% PLACE_%))
$(eval $(call fingerprint,place,flow/place.tcl $(PLATFORM_TCL) $(SDC_FILES) $(MACRO_ABSTRACTS) $(FLOW_BUILD)/global_place/global_place.odb,FLOW_% DESIGN_% PLACE_%))

# views of hardened blocks
# The stages up to placement take each block's abstract and timing models from its clock tree stage
# (abstract), so that they run beside the block's own routing (make -j). The clock tree stage and
# later ones take the views that FLOW_MACRO_STAGE names. Each block's flow runs in a make of its own,
# rid of this level's settings, which would otherwise reach it through the environment, and views
# waits for abstract, so that no two makes work on a block's folder at once.
LEVEL_SETTINGS = $(filter-out FLOW_HOME,$(filter FLOW_% DESIGN_% SYNTH_% FLOORPLAN_% GRID_% PLACE_% CHECK_% CTS_% STAGE_% REPAIR_% GLOBAL_ROUTE_% ROUTE_% ECO_% FINAL_% STREAM_% BUMP_% PICTURE_%,$(.VARIABLES)))
without_level_settings = env $(foreach v,$(LEVEL_SETTINGS),-u $(v))
ifneq ($(strip $(MACRO_VIEWS)),)
MACRO_BLOCKS = $(sort $(foreach view,$(MACRO_VIEWS),$(word 2,$(subst /, ,$(view)))))
block_make = for block in $(MACRO_BLOCKS); do \
  $(without_level_settings) $(MAKE) --no-print-directory DESIGN=$$block FLOW_BUILD=build/$$block $(1); \
done
ABSTRACT_STAGES = synth floorplan grid global_place place

.PHONY: views
abstract:
	+@$(call block_make,abstract)
views: abstract
	+@$(call block_make,gds views)
$(MACRO_ABSTRACTS): abstract ;
$(filter-out $(MACRO_ABSTRACTS),$(MACRO_VIEWS) $(STREAM_MACRO_GDS)): views ;

$(FLOW_BUILD)/synth/synth.v $(foreach stage,$(ABSTRACT_STAGES),$(FLOW_BUILD)/$(stage)/$(stage).sha256) \
  $(foreach stage,$(filter-out synth,$(ABSTRACT_STAGES)),$(FLOW_BUILD)/$(stage)/$(stage).odb): private FLOW_MACRO_STAGE = abstract
endif

# threads of the stages that wait for the blocks' views
# Those stages run alone on the machine, and a level may give them LATE_THREADS in place of THREADS;
# the value is part of their fingerprints as THREADS.
ifdef LATE_THREADS
LATE_STAGES = cts global_route route eco fix final
$(foreach stage,$(LATE_STAGES),$(FLOW_BUILD)/$(stage)/$(stage).sha256 $(FLOW_BUILD)/$(stage)/$(stage).odb): \
  private THREADS = $(LATE_THREADS)
endif

# stages
$(FLOW_BUILD)/synth/synth.v: $(FLOW_BUILD)/synth/synth.sha256
	$(call timed,synth,1) yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.sha256
	$(call timed,$(notdir $*),$(THREADS)) $(OPENROAD) $(call stage_script,$(notdir $*)) 2>&1 | tee $(@D)/$(notdir $*).log

# early views for the level above, from the block's clock tree: an abstract, and a timing model for
# each corner in a session of its own
# From the placed block, without a tree, the models gave a clock insertion of 3.4 ns, against about
# 240 ps once the tree is built.
ABSTRACT = $(FLOW_BUILD)/abstract
ifeq ($(strip $(MACRO_VIEWS)),)
abstract: $(ABSTRACT)/$(DESIGN_NAME).lef $(foreach corner,ss tt ff,$(ABSTRACT)/$(DESIGN_NAME)_$(corner).lib)
endif

$(eval $(call fingerprint,abstract,flow/abstract.tcl flow/timing_model.tcl $(PLATFORM_TCL) $(SDC_FILES) $(FLOW_BUILD)/cts/cts.odb,FLOW_% DESIGN_%))

$(ABSTRACT)/$(DESIGN_NAME).lef: $(ABSTRACT)/abstract.sha256
	$(call timed,abstract,$(THREADS)) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/abstract.log

$(ABSTRACT)/$(DESIGN_NAME)_%.lib: $(ABSTRACT)/$(DESIGN_NAME).lef
	FLOW_CORNERS=$* FLOW_LIB_TT="$(KIT_LIB_TT)" $(call timed,timing_model_$*,$(THREADS)) $(OPENROAD) flow/timing_model.tcl 2>&1 \
	  | tee $(@D)/timing_model_$*.log

# floorplan and scan targets, on the placed database and the flow's settings
CHECK_ODB ?= $(FLOW_BUILD)/place/place.odb
export CHECK_ODB
check: $(CHECK_ODB)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(basename $(CHECK_ODB))_check.log

# Bad inputs: each tests/cases/floorplan_DESIGN_CASE.tcl edits the database as the check loads it,
# and the check must fail with the line in the .expected file of that name.
CASES = $(wildcard tests/cases/floorplan_$(DESIGN)_*.tcl)
check-cases: $(CHECK_ODB)
	$(if $(CASES),,$(error no bad floorplan cases for $(DESIGN) in tests/cases))
	@mkdir -p $(FLOW_BUILD)/cases
	@for case in $(CASES); do \
	  name=$$(basename $$case .tcl); \
	  log=$(FLOW_BUILD)/cases/$$name.log; \
	  expected=$$(cat tests/cases/$$name.expected); \
	  if CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl >$$log 2>&1; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -qF -- "$$expected" $$log; then \
	    echo "$$name: the check failed, but not with: $$expected"; exit 1; \
	  fi; \
	  echo "$$name: failed as expected: $$(grep -F -- "$$expected" $$log)"; \
	done

# both levels to GDS, with the sign-off command and the project's own checks: every step in
# scripts/signoff.sh
# Both scripts run each level's make rid of this level's settings: a setting that only the tile's
# file made (CTS_SCAN_ORDER, PLACE_INPUT_BUFFER) otherwise reached the top's make through the
# environment, and run R3's top took the tile's delay cells as input buffers and stopped in its
# clock tree stage on the tile's scan ordering.
signoff:
	$(without_level_settings) scripts/signoff.sh

# continuous integration: every step in scripts/ci.sh, which runs this flow through global placement
ci:
	$(without_level_settings) scripts/ci.sh

ci-flow: $(FLOW_BUILD)/global_place/global_place.odb
	$(OPENROAD) flow/check.tcl 2>&1 | tee $(FLOW_BUILD)/global_place/check.log
	$(MAKE) --no-print-directory check check-cases CHECK_ODB=$(FLOW_BUILD)/global_place/global_place.odb

EARLY_ODB ?= $(FLOW_BUILD)/global_place/global_place.odb
early: $(EARLY_ODB) $(MACRO_VIEWS)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_ODB) $(SIGNOFF_DEFINES) -j $(THREADS)

clean:
	rm -rf $(FLOW_BUILD)

include flow/backend.mk
include flow/checks.mk
include flow/checks_timing.mk
include flow/checks_ir.mk
include flow/checks_handoff.mk

# layout pictures for the documents, registers coloured by the unit whose wire they drive
PICTURE_STAGE ?= place
pictures: $(FLOW_BUILD)/$(PICTURE_STAGE)/$(PICTURE_STAGE).odb scripts/layout_dump.tcl scripts/layout_picture.py
	PICTURE_ODB=$< PICTURE_BOXES=$(FLOW_BUILD)/$(PICTURE_STAGE)/picture.boxes $(OPENROAD) scripts/layout_dump.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes_file=$(FLOW_BUILD)/$(PICTURE_STAGE)/picture.boxes \
	  -rd png=runs/pictures/$(DESIGN)_$(PICTURE_STAGE).png -rd width=$(PICTURE_WIDTH)

# supply feed points for sign-off at a level fed from bumps, from its power grid
ifdef BUMP_TOML
.PHONY: bumps
bumps: $(FLOW_BUILD)/grid/grid.odb scripts/bump_sources.tcl $(FLOORPLAN_SOURCES)
	BUMP_ODB=$< $(OPENROAD) scripts/bump_sources.tcl
endif
