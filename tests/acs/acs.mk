# =============================================================================
# acs.mk
# ACS compare of one lane and its mutants
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

ACS_DIR         ?= $(BUILD)/acs_compare
ACS_RTL         ?= $(RTL_LIST)
ACS_SEED        ?= 1
ACS_CYCLES      ?= 200000
ACS_TIMEOUT     ?= 300
ACS_MUTANTS     ?= prefix sign
ACS_BENCH       := tests/acs/acs_compare_tb.sv
ACS_MAKE_MUTANT := tests/acs/make_mutant.py
ACS_MODELS      := tb/sg13g2_slgcp_1.v
ACS_DEFINES     := $(if $(filter final,$(FAMILY)),+define+AIDED)

# Patched revisions make their sources first
ifeq ($(REVISION),final)
ACS_SOURCES ?= $(FINAL_SRC)/patched
endif
ifneq ($(VARIANT_OF),)
ACS_SOURCES ?= $(ECO_SRC)/patched
endif

.PHONY: acs-compare acs-compare-mutant

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# $(call acs_run,FILE_LIST,LOG): the bench on one file list, with the
# simulator's exit status left in status
acs_run = start=$$(date +%s.%N); \
  mkdir -p $(dir $(2)); \
  timeout $(ACS_TIMEOUT) \
    $(call simulate,acs_compare_tb,-f $(1) $(ACS_MODELS) $(ACS_BENCH) $(ACS_DEFINES), \
      +seed=$(ACS_SEED) +cycles=$(ACS_CYCLES),$(2)); \
  status=$$?; \
  grep -E '^(seed|state|  *[0-7] |compares|mismatch|ACS COMPARE)' $(2); \
  printf '%s: exit status %d, %.1f s\n' $(1) $$status $$(echo "$$(date +%s.%N) - $$start" | bc)

acs-compare: $(ACS_SOURCES) $(ACS_BENCH) $(ACS_MODELS)
	@$(call acs_run,$(ACS_RTL),$(ACS_DIR)/compare.log); \
	[ $$status -eq 0 ] \
	  && tail -n 1 $(ACS_DIR)/compare.log | grep -q '^ACS COMPARE PASS: [1-9][0-9]* compares, 0 mismatches$$' \
	  || { tail -n 20 $(ACS_DIR)/compare.log; echo "ACS compare failed on $(ACS_RTL)"; exit 1; }

# Every mutant must fail by a mismatch, so a build error, a coverage shortfall
# or a time-out fails this target too
acs-compare-mutant: $(ACS_SOURCES) $(ACS_BENCH) $(ACS_MODELS) $(ACS_MAKE_MUTANT)
	@survivors=""; \
	for mutant in $(ACS_MUTANTS); do \
	  dir=$(ACS_DIR)/mutant_$$mutant; \
	  python3 $(ACS_MAKE_MUTANT) --mutant $$mutant $(ACS_RTL) $$dir/rtl || exit 1; \
	  $(call acs_run,$$dir/rtl/files.f,$$dir/compare.log); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] \
	      && grep -q '^ACS COMPARE FAIL: [1-9][0-9]* mismatches' $$dir/compare.log; then \
	    echo "mutant $$mutant caught"; \
	  else \
	    tail -n 20 $$dir/compare.log; echo "mutant $$mutant NOT caught"; survivors="$$survivors $$mutant"; \
	  fi; \
	done; \
	[ -z "$$survivors" ] || { echo "surviving mutants:$$survivors"; exit 1; }
