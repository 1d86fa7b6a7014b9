# =============================================================================
# enable.mk
# Disable-edge case on the RTL and on netlists
# =============================================================================

# Included by the Makefile after the bench settings and BUILD, REVISION,
# RTL_LIST and FINAL_SRC.

ENABLE_CASE    := disable_edge
ENABLE_DIR     := $(BUILD)/enable
ENABLE_HEX     := tests/cases/$(ENABLE_CASE)_stream.hex tests/cases/$(ENABLE_CASE)_expect.hex
ENABLE_BAD_RTL := $(ENABLE_DIR)/bad_rtl/files.f
ENABLE_NETLIST ?= $(BUILD)/views/$(TOP).v
ENABLE_SRAM    := tb/bte_sram_model.sv
ENABLE_TIMEOUT ?= 300

ifeq ($(REVISION),final)
ENABLE_SOURCES := $(FINAL_SRC)/patched
endif
ifneq ($(VARIANT_OF),)
ENABLE_SOURCES := $(ECO_SRC)/patched
endif

# A rejection is a failed estimate or register check of the bench
ENABLE_CHECKS := ^BENCH FAIL $(ENABLE_CASE): (estimate [0-9]+ .*(mismatches|arrives after the last expected one)|[0-9]+ estimate\(s\) never arrived|read of [0-9a-f]+ gives )

.PHONY: enable-cases enable-case enable-case-bad enable-case-netlist enable-case-final

enable-cases:
	$(PYTHON) tests/cases/gen_enable_cases.py

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# $(call enable_run,SIMULATE,SOURCES,DIR,LABEL): one run of the case, with
# result left as pass, rejected, or other (build, crash, time-out or another
# check)
enable_run = mkdir -p $(3); log=$(3)/$(ENABLE_CASE).log; rm -f $$log; \
  start=$$(date +%s.%N); \
  timeout $(ENABLE_TIMEOUT) $(call $(1),bte_tb,$(2),+test=$(ENABLE_CASE) +period_ns=$(BENCH_PERIOD),$(3)/$(ENABLE_CASE).log); \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
          && ! grep -q 'BENCH FAIL' $$log; then \
      result=pass; \
  elif [ $$status -ne 124 ] && grep -Eq '$(ENABLE_CHECKS)' $$log; then \
      result=rejected; \
  else \
      result=other; \
  fi; \
  summary=$$(grep -h '^BENCH FAIL' $$log | head -n 1); \
  [ $$status -eq 124 ] && summary="time-out after $(ENABLE_TIMEOUT) s"; \
  [ -n "$$summary" ] || summary=$$(grep -h '^$(ENABLE_CASE): [0-9]* beats' $$log); \
  [ -n "$$summary" ] || summary="exit status $$status: $$(tail -n 1 $$log)"; \
  printf '%-22s %-8s %6.1f s  %s\n' "$(4)" $$result $$(echo "$$(date +%s.%N) - $$start" | bc) "$$summary"

enable-case: $(ENABLE_SOURCES) $(ENABLE_HEX)
	@$(call enable_run,simulate,-f $(BENCH_RTL) -f $(BENCH_TB) $(BENCH_MODELS),$(ENABLE_DIR)/rtl,$(REVISION) RTL); \
	[ $$result = pass ]

# -----------------------------------------------------------------------------
# RTL without the fix
# -----------------------------------------------------------------------------

$(ENABLE_BAD_RTL): $(RTL_LIST) $(RTL_FILES) tests/enable/drop_fix.py
	$(PYTHON) tests/enable/drop_fix.py $(RTL_LIST) $(@D)

enable-case-bad: $(ENABLE_SOURCES) $(ENABLE_BAD_RTL) $(ENABLE_HEX)
	@$(call enable_run,simulate,-f $(ENABLE_BAD_RTL) -f $(BENCH_TB) $(BENCH_MODELS),$(ENABLE_DIR)/bad,$(REVISION) RTL without fix); \
	if [ $$result = rejected ]; then \
	    echo "the case rejects the RTL without the fix, as it must"; \
	else \
	    echo "the case does not reject the RTL without the fix: $$result"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Netlist run
# -----------------------------------------------------------------------------

# The kit's cell models stand for every cell and the project's SRAM model for
# the macros
enable-case-netlist: $(ENABLE_SOURCES) $(ENABLE_NETLIST) $(ENABLE_HEX)
	@$(call enable_run,simulate_netlist,-f $(BENCH_TB) $(ENABLE_NETLIST) $(ENABLE_SRAM),$(ENABLE_DIR)/netlist,$(REVISION) netlist); \
	[ $$result = pass ]

# -----------------------------------------------------------------------------
# Final revision
# -----------------------------------------------------------------------------

# The final revision's RTL and bench are the base's with the aiding patches
enable-case-final:
	$(MAKE) --no-print-directory final-src
	$(MAKE) --no-print-directory REVISION=final enable-case enable-case-bad
