# ==============================================================================
# mutant.mk
# Full-queue case and the intake mutants it catches
# ==============================================================================

# Included by the Makefile after the bench settings and BUILD, REVISION,
# RTL_LIST and FINAL_SRC.

INTAKE_CASE  := full_queue
INTAKE_DIR   := $(BUILD)/intake_mutant
INTAKE_HEX   := tests/cases/$(INTAKE_CASE)_stream.hex tests/cases/$(INTAKE_CASE)_expect.hex
INTAKE_RUN   := test=$(INTAKE_CASE)

# Each target builds the whole bench again; its compile jobs
INTAKE_JOBS  ?= 8

ifeq ($(REVISION),final)
INTAKE_SOURCES := $(FINAL_SRC)/patched
endif
ifneq ($(VARIANT_OF),)
INTAKE_SOURCES := $(ECO_SRC)/patched
endif

.PHONY: mutant-cases intake-case intake-mutant

mutant-cases:
	$(PYTHON) tests/cases/gen_mutant_cases.py

# ------------------------------------------------------------------------------
# Case on the RTL
# ------------------------------------------------------------------------------

intake-case: $(INTAKE_SOURCES) $(INTAKE_HEX)
	@$(MAKE) --no-print-directory BENCH_DIR=$(INTAKE_DIR)/rtl BENCH_JOBS=$(INTAKE_JOBS) BENCH_RUNS=$(INTAKE_RUN) sim

# ------------------------------------------------------------------------------
# Mutants of channel 4's state
# ------------------------------------------------------------------------------

# Each edit holds the beat-stored condition at 1 for channel 4. The sign-off
# mutant moves only the first_next mux, which a beat completing a half clears
# whenever the channel's clock gate is open. The block edit runs the whole
# beat-stored branch for channel 4.
INTAKE_MUTANTS := first_next block

INTAKE_EDIT_first_next := s|^      // Update start|      if ((c == 4) \& half_done) first_next_d[c] = 0;\n\n&|
INTAKE_EDIT_block      := s|if (beat_write & (head_chan == c\[3:0\])) begin|if ((beat_write \& (head_chan == c[3:0])) \| (c == 4)) begin|

# $(call intake_mutant,NAME): a copy of the revision's RTL with the edit of
# NAME in the intake, and the bench's run of the case on it; failed is 1
# when the bench fails with a BENCH FAIL line
intake_mutant = \
  dir=$(INTAKE_DIR)/$(1); \
  rm -rf $$dir/rtl; mkdir -p $$dir/rtl; \
  for file in $$(sed -e 's/\#.*//' -e 's://.*::' $(RTL_LIST)); do \
      cp $$file $$dir/rtl/ || exit 1; echo $$dir/rtl/$$(basename $$file); \
  done > $$dir/rtl/files.f; \
  intake=$$(grep '/bte_intake.sv$$' $(RTL_LIST)); \
  sed -e '$(INTAKE_EDIT_$(1))' $$intake > $$dir/rtl/bte_intake.sv; \
  if cmp -s $$intake $$dir/rtl/bte_intake.sv; then \
      echo "$(1): the edit matches nothing in $$intake"; exit 1; \
  fi; \
  diff $$intake $$dir/rtl/bte_intake.sv | sed -n 's/^> \(..*\)/$(1): \1/p'; \
  log=$$dir/test_$(INTAKE_CASE).log; \
  rm -f $$log; \
  $(MAKE) --no-print-directory BENCH_DIR=$$dir BENCH_RTL=$$dir/rtl/files.f BENCH_JOBS=$(INTAKE_JOBS) \
      BENCH_RUNS=$(INTAKE_RUN) sim > $$dir/sim.out 2>&1; \
  status=$$?; \
  failed=0; \
  if [ $$status -ne 0 ] && [ -f $$log ] && grep -q '^BENCH FAIL' $$log; then failed=1; fi

# $(call intake_verdict,NAME): caught when the bench fails on the mutant,
# a survivor when it passes, and an error otherwise
intake_verdict = \
  if [ $$failed -eq 1 ]; then \
      echo "$(1): caught, $$(grep -m 1 '^BENCH FAIL' $$log)"; \
  elif [ $$status -eq 0 ]; then \
      echo "$(1): SURVIVES, the bench passes"; survivors="$$survivors $(1)"; \
  else \
      tail -n 20 $$dir/sim.out; echo "$(1): no verdict, the run ended without BENCH FAIL"; exit 1; \
  fi

intake-mutant: $(INTAKE_SOURCES) $(INTAKE_HEX)
	@survivors=""; \
	$(foreach mutant,$(INTAKE_MUTANTS),$(call intake_mutant,$(mutant)); $(call intake_verdict,$(mutant));) \
	if [ -n "$$survivors" ]; then echo "survivors:$$survivors"; exit 1; fi; \
	echo "every intake mutant caught by $(INTAKE_RUN)"
