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
