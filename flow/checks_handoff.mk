# hand-off timing of a level at SS and FF in each mode, from its final database and parasitics
# Each session times one mode at one corner on one thread, HANDOFF_JOBS sessions at a time. The top
# takes its tiles by their Liberty, as the chip will. timing-handoff-tiles-ss and -ff time the top
# flat, each tile with its own netlist and parasitics (FLAT_* of flow/checks_timing.mk), for the
# boundary paths of every tile instance; a flat session takes about ten minutes, so each corner has
# a target of its own.
HANDOFF_WORK = $(FLOW_BUILD)/timing_handoff
HANDOFF_ODB ?= $(FLOW_BUILD)/final/final.odb
HANDOFF_SPEF ?= $(FLOW_BUILD)/final/final.spef
HANDOFF_SESSIONS = func_ss shift_ss func_ff shift_ff
HANDOFF_JOBS ?= 2
HANDOFF_TIMEOUT ?= 1h
export HANDOFF_ODB HANDOFF_SPEF HANDOFF_WORK

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_stems = $(foreach session,$(2),$(HANDOFF_WORK)/$(1)_$(session))

# A session ends with its done line and writes its rows (the target), or fails.
define handoff_session
	@mkdir -p $(@D)
	@rm -f $@ $(@:.groups=.boundaries)
	@$(2) >$(@:.groups=.log) 2>&1 && status=0 || status=$$?; \
	grep -E '^timing hand-off: (FAIL|done)' $(@:.groups=.log) || true; \
	if [ $$status -ne 0 ] || ! grep -q '^timing hand-off: done' $(@:.groups=.log) || [ ! -s $@ ]; then \
	  echo "timing hand-off: $(1) ended with status $$status, see $(@:.groups=.log)"; exit 1; \
	fi
endef

# the path groups of the sessions, then their boundary paths
handoff_summary = { awk 'FNR > 1 || NR == 1' $(addsuffix .groups,$(1)); echo; \
  awk 'FNR > 1 || NR == 1' $(addsuffix .boundaries,$(1)); } >$(2); cat $(2)

.PHONY: timing-handoff
timing-handoff:
	+@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(addsuffix .groups,$(call handoff_stems,$(DESIGN_NAME),$(HANDOFF_SESSIONS)))
	@$(call handoff_summary,$(call handoff_stems,$(DESIGN_NAME),$(HANDOFF_SESSIONS)),$(HANDOFF_WORK)/summary.txt)

$(HANDOFF_WORK)/$(DESIGN_NAME)_%.groups: FORCE
	$(call handoff_session,$(DESIGN_NAME) $*,HANDOFF_MODE=$(call handoff_mode,$*) FLOW_CORNERS=$(call handoff_corner,$*) \
	  timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl)

ifneq ($(strip $(MACRO_VIEWS)),)
HANDOFF_TILE_TARGETS = timing-handoff-tiles-ss timing-handoff-tiles-ff
.PHONY: $(HANDOFF_TILE_TARGETS)
$(HANDOFF_TILE_TARGETS): timing-handoff-tiles-%:
	+@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(addsuffix .groups,$(call handoff_stems,$(DESIGN_NAME)_flat,func_$* shift_$*))
	@$(call handoff_summary,$(call handoff_stems,$(DESIGN_NAME)_flat,func_$* shift_$*),$(HANDOFF_WORK)/tiles_$*.txt)

$(HANDOFF_WORK)/$(DESIGN_NAME)_flat_%.groups: FORCE
	$(call handoff_session,$(DESIGN_NAME) flat $*,HANDOFF_FLAT=1 FLAT_WORK=$(HANDOFF_WORK) \
	  $(call flat_session,$(call handoff_corner,$*),$(call handoff_mode,$*)) \
	  timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl)
endif

# the tile's timing models against its own timing
# Each corner's Liberty of the views is compared, arc by arc, with the tile timed at that corner on
# its final database and parasitics, with the constraints that the views are written from. The arcs
# are the setup and hold of an input of each bus, the clock to output of an output of each bus at
# three loads of the models' tables, and the clock pin's earliest and latest insertion.
ifeq ($(strip $(MACRO_VIEWS)),)
LIBERTY_WORK := $(CHECKS_WORK)/liberty
LIBERTY_VIEWS ?= $(VIEWS)
LIBERTY_ODB ?= $(FLOW_BUILD)/final/final.odb
LIBERTY_SPEF ?= $(FLOW_BUILD)/final/final.spef
LIBERTY_CORNERS = ss tt ff
LIBERTY_INPUTS = cfg_we cfg_addr[0] cfg_wdata[31] ctx_in_valid ctx_in_data[0] ctx_in_data[511] ctx_in_ptr[0] \
  ctx_in_tag[9] instr_valid instr_data[0] instr_data[190] eng_rsp_valid eng_rsp_data[63] rst_n scan_in[0]
LIBERTY_OUTPUTS = ctx_out_valid ctx_out_data[0] ctx_out_data[511] ctx_out_tag[0] eng_req_valid eng_req_key[127] \
  scan_out[15]
LIBERTY_LOADS = 1.44 5.76 23.04
export LIBERTY_ODB LIBERTY_SPEF LIBERTY_INPUTS LIBERTY_OUTPUTS LIBERTY_LOADS

# tolerances, ps
# A model written with its parasitics from the same database and constraints agrees with the tile's
# own timing to 0.01 ps in setup, hold and insertion (run H2), so 1 ps leaves room for rounding and
# is an eighth of the hold uncertainty. Its clock to output tables leave out the resistance of the
# wire from the output buffer to the pin, which the tile's timing includes: that model reads up to
# 4.0 ps under it at SS (eng_req_valid at 23.04 fF), so outputs take 5 ps.
LIBERTY_TOLERANCE = 1
LIBERTY_OUTPUT_TOLERANCE = 5

liberty_check = python3 scripts/liberty_check.py --liberty $(1) --timing $(LIBERTY_WORK)/timing_$(2).tsv \
  --cell $(DESIGN_NAME) --clock core_clk --corner $(2) --tolerance $(LIBERTY_TOLERANCE) \
  --output-tolerance $(LIBERTY_OUTPUT_TOLERANCE)
LIBERTY_OPENROAD = FLOW_LIB_TT="$(KIT_LIB_TT)" timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit

.PHONY: check-liberty check-liberty-cases

check-liberty:
	+@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_WORK)/timing_$(corner).tsv)
	@failed=""; \
	for corner in $(LIBERTY_CORNERS); do \
	  log=$(LIBERTY_WORK)/liberty_$$corner.log; \
	  $(call liberty_check,$(LIBERTY_VIEWS)/$(DESIGN_NAME)_$$corner.lib,$$corner) >$$log 2>&1 && status=0 || status=$$?; \
	  grep -E '^liberty: (pass|FAIL, [0-9]+ of|\S+ \S+, largest)' $$log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^liberty: pass' $$log; then failed="$$failed $$corner"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "liberty: FAIL at$$failed, see $(LIBERTY_WORK)/liberty_CORNER.log"; exit 1; fi

$(LIBERTY_WORK)/timing_%.tsv: FORCE
	@mkdir -p $(@D)
	@LIBERTY_TIMING=$@ FLOW_CORNERS=$* $(LIBERTY_OPENROAD) scripts/liberty_timing.tcl >$(@D)/timing_$*.log 2>&1 \
	  || { grep '^liberty: ' $(@D)/timing_$*.log; echo "liberty: timing at $* failed, see $(@D)/timing_$*.log"; exit 1; }

# bad input: one arc of the views' SS model shifted
check-liberty-cases: CHECKS_WORK = $(LIBERTY_WORK)
check-liberty-cases:
	+@$(MAKE) --no-print-directory $(LIBERTY_WORK)/timing_ss.tsv
	@mkdir -p $(LIBERTY_WORK)/cases
	awk -f tests/cases/liberty_shifted_setup.awk $(LIBERTY_VIEWS)/$(DESIGN_NAME)_ss.lib \
	  >$(LIBERTY_WORK)/cases/liberty_shifted_setup.lib
	$(call expect_failure,liberty_shifted_setup,$(call liberty_check,$(LIBERTY_WORK)/cases/liberty_shifted_setup.lib,ss))
endif
