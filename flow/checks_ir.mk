# static IR drop of the tile in the eight bump phases of the top, on its routed database
IR_ODB ?= build/pip_tile/final/final.odb
IR_WORK ?= build/checks_ir
IR_OPTIONS = --odb $(IR_ODB) --liberty $(KIT_LIB_TT) --rc $(FLOW_RC) --jobs 4

.PHONY: check-ir-phases check-ir-phases-cases

check-ir-phases:
	python3 scripts/ir_phases.py $(IR_OPTIONS) --work $(IR_WORK)

# The cases take the workload's power table from the run above, or make their own.
check-ir-phases-cases: CHECKS_WORK = $(IR_WORK)
check-ir-phases-cases:
	$(call expect_failure,ir_phases_power_x20,python3 scripts/ir_phases.py $(IR_OPTIONS) --phases 0 \
	  --power-table $(IR_WORK)/power.tsv --work $(IR_WORK)/cases/ir_phases_power_x20 \
	  --case tests/cases/ir_phases_power_x20.tcl)
	$(call expect_failure,ir_phases_no_m7,python3 scripts/ir_phases.py $(IR_OPTIONS) --phases 0 \
	  --power-table $(IR_WORK)/power.tsv --work $(IR_WORK)/cases/ir_phases_no_m7 \
	  --case tests/cases/ir_phases_no_m7.tcl)

# Static drop of a level fed from bumps, a development estimate on a run's database with that run's
# sign-off power report (scripts/ir_estimate.tcl), each hardened block at its own recorded sign-off
# power. ESTIMATE_GRID=1 lays this flow's grid afresh on the database first; ESTIMATE_SOURCES may name
# several bump maps.
ifdef BUMP_TOML
ESTIMATE_ODB ?= $(FLOW_BUILD)/final/final.odb
ESTIMATE_POWER ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv
ESTIMATE_SOURCES ?= $(BUMP_TOML)
ESTIMATE_GRID ?= 0
ESTIMATE_SCALE ?= 1
ESTIMATE_WORK ?= $(FLOW_BUILD)/ir_estimate
ESTIMATE_BLOCK_MW = $(shell awk -F, '$$1 == "$(FLOORPLAN_TILE)" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)

.PHONY: ir-estimate
ir-estimate:
	@mkdir -p $(ESTIMATE_WORK)
	ESTIMATE_ODB=$(ESTIMATE_ODB) ESTIMATE_POWER=$(ESTIMATE_POWER) ESTIMATE_SOURCES="$(ESTIMATE_SOURCES)" \
	  ESTIMATE_GRID=$(ESTIMATE_GRID) ESTIMATE_SCALE=$(ESTIMATE_SCALE) ESTIMATE_WORK=$(ESTIMATE_WORK) \
	  ESTIMATE_BLOCK_MW=$(ESTIMATE_BLOCK_MW) ESTIMATE_SUPPLY=0.7 \
	  $(OPENROAD) scripts/ir_estimate.tcl 2>&1 | tee $(ESTIMATE_WORK)/ir_estimate.log

# Static drop maps of both levels at 1.25 times the workload, over each tile at its own bump phase and
# over the whole top, with a table of each tile's worst drop (scripts/ir_maps.py), from the level's
# final database and its sign-off power report, and the tile's final database and the power table of
# its IR check above. MAPS_GRID=1 lays this flow's grid afresh on the database first; MAPS_SOURCES
# may name a bump map other than the one that scripts/bump_sources.tcl writes from the database.
MAPS_ODB ?= $(FLOW_BUILD)/final/final.odb
MAPS_POWER ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv
MAPS_GRID ?= 0
MAPS_SOURCES ?=
MAPS_LABEL ?=
MAPS_WORK ?= $(FLOW_BUILD)/ir_maps
MAPS_OPTIONS = --top-odb $(MAPS_ODB) --top-power $(MAPS_POWER) --tile-odb $(IR_ODB) --power-table $(IR_WORK)/power.tsv \
  --liberty $(KIT_LIB_TT) --rc $(FLOW_RC) --threads $(THREADS) $(if $(MAPS_SOURCES),--sources $(MAPS_SOURCES))

.PHONY: ir-maps ir-maps-cases
ir-maps:
	@mkdir -p $(MAPS_WORK)
	python3 scripts/ir_maps.py $(MAPS_OPTIONS) $(if $(filter 1,$(MAPS_GRID)),--grid-afresh) --label "$(MAPS_LABEL)" \
	  --work $(MAPS_WORK) 2>&1 | tee $(MAPS_WORK)/ir_maps.log

# The first case takes the top's analysis from the run above.
ir-maps-cases: CHECKS_WORK = $(MAPS_WORK)
ir-maps-cases:
	$(call expect_failure,ir_maps_power_x4,python3 scripts/ir_maps.py $(MAPS_OPTIONS) --top-from $(MAPS_WORK)/top \
	  --tile-case tests/cases/ir_maps_power_x4.tcl --work $(MAPS_WORK)/cases/ir_maps_power_x4)
	$(call expect_failure,ir_maps_no_vss_bumps,python3 scripts/ir_maps.py $(MAPS_OPTIONS) \
	  --sources tests/cases/ir_maps_no_vss_bumps.toml --work $(MAPS_WORK)/cases/ir_maps_no_vss_bumps)
endif
