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
