# flat timing, insertion and skew across both levels, from each level's final netlist and parasitics
# FLAT_TOP=pip_tile times the tile alone, as its own top.
FLAT_TOP ?= pip_array
FLAT_TILE ?= pip_tile
FLAT_TILE_COUNT ?= 8
FLAT_TOP_NETLIST ?= build/$(FLAT_TOP)/final/final.v
FLAT_TOP_SPEF ?= build/$(FLAT_TOP)/final/final.spef
FLAT_TILE_NETLIST ?= build/$(FLAT_TILE)/final/final.v
FLAT_TILE_SPEF ?= build/$(FLAT_TILE)/final/final.spef
FLAT_WORK ?= build/checks_timing
FLAT_SESSIONS ?= ss-func ss-shift ff-func ff-shift
FLAT_TIMEOUT ?= 2h
export FLAT_TOP FLAT_TILE FLAT_TILE_COUNT FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_WORK

# Each session loads one corner and one mode. A time-out ends it without its pass line.
FLAT_STA = timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 4 -exit
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=constraints/$(FLAT_TOP)_$(2).sdc

.PHONY: check-flat-timing check-clock-skew check-flat-timing-cases check-clock-skew-cases

check-flat-timing:
	@mkdir -p $(FLAT_WORK)
	@failed=""; \
	for session in $(FLAT_SESSIONS); do \
	  corner=$${session%-*}; mode=$${session#*-}; \
	  log=$(FLAT_WORK)/flat_timing_$(FLAT_TOP)_$${mode}_$$corner.log; \
	  $(call flat_session,$$corner,$$mode) $(FLAT_STA) scripts/flat_timing.tcl >$$log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(flat timing: |Error)' $$log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^flat timing: pass' $$log; then \
	    echo "flat timing: $$session ended with status $$status, see $$log"; failed="$$failed $$session"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing: FAIL in$$failed"; exit 1; fi

check-clock-skew:
	@mkdir -p $(FLAT_WORK)
	$(call flat_session,ss,func) $(FLAT_STA) scripts/clock_skew.tcl 2>&1 | tee $(FLAT_WORK)/clock_skew_$(FLAT_TOP).log
	@grep -q '^clock skew: pass' $(FLAT_WORK)/clock_skew_$(FLAT_TOP).log

# bad inputs
check-flat-timing-cases check-clock-skew-cases: CHECKS_WORK = $(FLAT_WORK)

check-flat-timing-cases:
	$(call expect_failure,flat_timing_late_capture_clock,$(call flat_session,ff,func) \
	  FLAT_CASE=tests/cases/flat_timing_late_capture_clock.tcl $(FLAT_STA) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_foreign_spef,$(call flat_session,ss,func) \
	  FLAT_TOP_SPEF=tests/cases/flat_timing_foreign_spef.spef $(FLAT_STA) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_shift_late_gated_clock,$(call flat_session,ff,shift) \
	  FLAT_CASE=tests/cases/flat_timing_shift_late_gated_clock.tcl $(FLAT_STA) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_gate_held_open,$(call flat_session,ss,shift) \
	  FLAT_CASE=tests/cases/flat_timing_gate_held_open.tcl $(FLAT_STA) scripts/flat_timing.tcl)
	@mkdir -p $(FLAT_WORK)/cases
	awk -f tests/cases/flat_timing_tile_reference.awk constraints/$(FLAT_TOP)_func.sdc \
	  >$(FLAT_WORK)/cases/flat_timing_tile_reference.sdc
	$(call expect_failure,flat_timing_tile_reference,$(call flat_session,ss,func) \
	  FLAT_SDC=$(FLAT_WORK)/cases/flat_timing_tile_reference.sdc $(FLAT_STA) scripts/flat_timing.tcl)

check-clock-skew-cases:
	$(call expect_failure,clock_skew_late_launch_clock,$(call flat_session,ss,func) \
	  FLAT_CASE=tests/cases/clock_skew_late_launch_clock.tcl $(FLAT_STA) scripts/clock_skew.tcl)
