# =============================================================================
# enable.mk
# Cases of disabled channels on the RTL, on netlists and on RTL without a fix
# =============================================================================

# Included by the Makefile after the bench settings and BUILD, REVISION,
# RTL_LIST and FINAL_SRC.

# Each case, with the term of the update queue that it needs and that its
# failing run takes out (tests/enable/drop_fix.py):
#   disable_edge    disables one clk edge before the update would leave the
#                   queue; needs the head channel's ENABLE (enable)
#   reenable_queue  channels enabled again while their cancelled update is
#                   still queued, on half 1 and on half 0; needs the entry's
#                   own cancelled flag (cancel)
#   reenable_half0  the half-0 form of reenable_queue alone, for the failing
#                   run only, since the bench stops at the whole case's
#                   first failure, which is the half-1 form's
#   status_cancelled
#                   a head's disable swept across the end of a first update's
#                   stage B, with cancelled entries behind it and a live one
#                   at the tail; polls STATUS for 0 and reads it again; needs
#                   STATUS QUEUE from the live entries (status)
ENABLE_CASES   := disable_edge reenable_queue status_cancelled
ENABLE_BAD     := disable_edge:enable reenable_queue:cancel reenable_half0:cancel \
                  status_cancelled:status
ENABLE_DIR     := $(BUILD)/enable
ENABLE_HEX     := $(foreach case,$(ENABLE_CASES) reenable_half0,tests/cases/$(case)_stream.hex tests/cases/$(case)_expect.hex)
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
ENABLE_CHECKS = ^BENCH FAIL $(1): (estimate [0-9]+ .*(mismatches|arrives after the last expected one)|[0-9]+ estimate\(s\) never arrived|read of [0-9a-f]+ gives )

.PHONY: enable-cases enable-case enable-case-bad enable-case-netlist enable-case-final

enable-cases:
	$(PYTHON) tests/cases/gen_enable_cases.py

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# $(call enable_run,SIMULATE,SOURCES,DIR,LABEL,CASE): one run of a case, with
# result left as pass, rejected, or other (build, crash, time-out or another
# check)
enable_run = mkdir -p $(3); log=$(3)/$(5).log; rm -f $$log; \
  start=$$(date +%s.%N); \
  timeout $(ENABLE_TIMEOUT) $(call $(1),bte_tb,$(2),+test=$(5) +period_ns=$(BENCH_PERIOD),$(3)/$(5).log); \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
          && ! grep -q 'BENCH FAIL' $$log; then \
      result=pass; \
  elif [ $$status -ne 124 ] && grep -Eq '$(call ENABLE_CHECKS,$(5))' $$log; then \
      result=rejected; \
  else \
      result=other; \
  fi; \
  summary=$$(grep -h '^BENCH FAIL' $$log | head -n 1); \
  [ $$status -eq 124 ] && summary="time-out after $(ENABLE_TIMEOUT) s"; \
  [ -n "$$summary" ] || summary=$$(grep -h '^$(5): [0-9]* beats' $$log); \
  [ -n "$$summary" ] || summary="exit status $$status: $$(tail -n 1 $$log)"; \
  printf '%-17s %-34s %-8s %6.1f s  %s\n' $(5) "$(4)" $$result $$(echo "$$(date +%s.%N) - $$start" | bc) "$$summary"

enable-case: $(ENABLE_SOURCES) $(ENABLE_HEX)
	@failed=0; \
	$(foreach case,$(ENABLE_CASES),\
	  $(call enable_run,simulate,-f $(BENCH_RTL) -f $(BENCH_TB) $(BENCH_MODELS),$(ENABLE_DIR)/rtl,$(REVISION) RTL,$(case)); \
	  [ $$result = pass ] || failed=1;) \
	exit $$failed

# -----------------------------------------------------------------------------
# RTL without a fix
# -----------------------------------------------------------------------------

$(ENABLE_DIR)/bad_%/files.f: $(RTL_LIST) $(RTL_FILES) tests/enable/drop_fix.py
	$(PYTHON) tests/enable/drop_fix.py --fix $* $(RTL_LIST) $(@D)

# Each case on a copy of the RTL without the term that it needs
enable-case-bad: $(ENABLE_SOURCES) $(ENABLE_HEX) $(foreach fix,enable cancel status,$(ENABLE_DIR)/bad_$(fix)/files.f)
	@failed=0; \
	$(foreach pair,$(ENABLE_BAD),\
	  $(call enable_run,simulate,-f $(ENABLE_DIR)/bad_$(word 2,$(subst :, ,$(pair)))/files.f -f $(BENCH_TB) $(BENCH_MODELS),$(ENABLE_DIR)/bad_$(word 2,$(subst :, ,$(pair))),$(REVISION) RTL without '$(word 2,$(subst :, ,$(pair)))',$(word 1,$(subst :, ,$(pair)))); \
	  if [ $$result = rejected ]; then \
	      echo "  rejects the RTL without '$(word 2,$(subst :, ,$(pair)))', as it must"; \
	  else \
	      echo "  does not reject the RTL without '$(word 2,$(subst :, ,$(pair)))': $$result"; failed=1; \
	  fi;) \
	exit $$failed

# -----------------------------------------------------------------------------
# Netlist run
# -----------------------------------------------------------------------------

# The kit's cell models stand for every cell and the project's SRAM model for
# the macros
enable-case-netlist: $(ENABLE_SOURCES) $(ENABLE_NETLIST) $(ENABLE_HEX)
	@failed=0; \
	$(foreach case,$(ENABLE_CASES),\
	  $(call enable_run,simulate_netlist,-f $(BENCH_TB) $(ENABLE_NETLIST) $(ENABLE_SRAM),$(ENABLE_DIR)/netlist,$(REVISION) netlist,$(case)); \
	  [ $$result = pass ] || failed=1;) \
	exit $$failed

# -----------------------------------------------------------------------------
# Final revision
# -----------------------------------------------------------------------------

# The final revision's RTL and bench are the base's with the aiding patches
enable-case-final:
	$(MAKE) --no-print-directory final-src
	$(MAKE) --no-print-directory REVISION=final enable-case enable-case-bad
