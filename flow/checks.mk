# project checks on a level's latest database, the final one when it exists, else the placed one
# A block inside the level is read from its own latest database, unless BLOCK_ODB names another
# (BLOCK_ODB=pip_tile=build/pip_tile/cts/cts.odb).
LEVEL_ODB ?= $(firstword $(wildcard $(FLOW_BUILD)/final/final.odb) $(FLOW_BUILD)/place/place.odb)
BLOCK_ODB ?=
SLVT_LIMIT ?= 32
CHECKS_WORK ?= $(FLOW_BUILD)/checks
CHECKS_OPTIONS = --design $(DESIGN_NAME) --odb $(LEVEL_ODB) $(foreach block,$(BLOCK_ODB),--block-odb $(block)) \
  --liberty $(FLOW_LIB_SS)
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: check-scan-shift check-xprop check-slvt check-scan-shift-cases check-xprop-cases check-slvt-cases

check-scan-shift:
	python3 scripts/scan_shift.py $(CHECKS_OPTIONS) --work $(CHECKS_WORK)/scan_shift

check-xprop:
	python3 scripts/xprop.py $(CHECKS_OPTIONS) --work $(CHECKS_WORK)/xprop

check-slvt:
	SLVT_ODB=$(LEVEL_ODB) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECKS_OPENROAD) scripts/slvt_share.tcl

# bad inputs
# Each check runs on tests/cases/NAME and must exit non-zero with the line in NAME.expected.
define expect_failure
	@mkdir -p $(CHECKS_WORK)/cases
	@if $(2) >$(CHECKS_WORK)/cases/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi; \
	expected=$$(cat tests/cases/$(1).expected); \
	if ! grep -qF -- "$$expected" $(CHECKS_WORK)/cases/$(1).log; then \
	  tail -20 $(CHECKS_WORK)/cases/$(1).log; \
	  echo "$(1): the check failed, but not with: $$expected"; exit 1; \
	fi; \
	echo "$(1): failed as expected: $$(grep -F -- "$$expected" $(CHECKS_WORK)/cases/$(1).log | head -1)"
endef

check-scan-shift-cases:
	$(call expect_failure,scan_shift_cut_link,python3 scripts/scan_shift.py $(CHECKS_OPTIONS) \
	  --work $(CHECKS_WORK)/cases/scan_shift_cut_link --edits tests/cases/scan_shift_cut_link.edits)
	$(call expect_failure,scan_shift_scan_enable_low,python3 scripts/scan_shift.py $(CHECKS_OPTIONS) \
	  --work $(CHECKS_WORK)/cases/scan_shift_scan_enable_low --edits tests/cases/scan_shift_scan_enable_low.edits)

check-xprop-cases:
	$(call expect_failure,xprop_unknown_valid,python3 scripts/xprop.py $(CHECKS_OPTIONS) \
	  --work $(CHECKS_WORK)/cases/xprop_unknown_valid --edits tests/cases/xprop_unknown_valid.edits)

check-slvt-cases:
	$(call expect_failure,slvt_share_all_slvt,SLVT_ODB=$(LEVEL_ODB) SLVT_LIMIT=$(SLVT_LIMIT) \
	  SLVT_CASE=tests/cases/slvt_share_all_slvt.tcl $(CHECKS_OPENROAD) scripts/slvt_share.tcl)
