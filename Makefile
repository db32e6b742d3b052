SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= pip_tile
THREADS ?= 8
export THREADS

include flow/$(DESIGN).mk

export FLOW_BUILD := build/$(DESIGN)
export FLOW_RTL := $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(DESIGN_JSON))
export FLOW_SDC := constraints/$(DESIGN)_flow.sdc
SDC_FILES := $(sort $(FLOW_SDC) $(wildcard constraints/$(DESIGN)_*.sdc))

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
PLATFORM_TCL = flow/platform.tcl

.PHONY: synth floorplan grid global_place place ci early clean FORCE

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
$(eval $(call fingerprint,floorplan,flow/floorplan.tcl $(PLATFORM_TCL) $(FLOORPLAN_PINS) $(FLOW_BUILD)/synth/synth.v,FLOW_% DESIGN_% FLOORPLAN_%))
$(eval $(call fingerprint,grid,flow/grid.tcl $(GRID_STRATEGY) $(FLOW_BUILD)/floorplan/floorplan.odb,FLOW_% DESIGN_% GRID_%))
$(eval $(call fingerprint,global_place,flow/global_place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(PLATFORM_TCL) $(SDC_FILES) $(FLOW_BUILD)/grid/grid.odb,FLOW_% DESIGN_% PLACE_%))
$(eval $(call fingerprint,place,flow/place.tcl $(PLATFORM_TCL) $(SDC_FILES) $(FLOW_BUILD)/global_place/global_place.odb,FLOW_% DESIGN_% PLACE_%))

# stages
$(FLOW_BUILD)/synth/synth.v: $(FLOW_BUILD)/synth/synth.sha256
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.sha256
	$(OPENROAD) flow/$(notdir $*).tcl 2>&1 | tee $(@D)/$(notdir $*).log

# continuous integration: through global placement, then the checks on that database
ci: $(FLOW_BUILD)/global_place/global_place.odb
	$(OPENROAD) flow/check.tcl 2>&1 | tee $(FLOW_BUILD)/global_place/check.log

EARLY_ODB ?= $(FLOW_BUILD)/global_place/global_place.odb
early: $(EARLY_ODB)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_ODB)

clean:
	rm -rf $(FLOW_BUILD)
