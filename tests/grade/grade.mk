# =============================================================================
# grade.mk
# Same function of two RTL versions over bench runs
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# File lists of the reference and candidate RTL
SAME_REF_RTL  ?=
SAME_RTL      ?= $(RTL_LIST)
SAME_TB       ?= $(BENCH_TB)
SAME_RUNS     ?= $(BENCH_RUNS)
SAME_MODE     ?= order
SAME_FAULT    ?= status
SAME_DIR      ?= $(BUILD)/same_function
SAME_TIMEOUT  ?= 300
SAME_TRACE    := tests/grade/trace.sv
SAME_COMPARE  := tests/grade/compare_traces.py
SAME_MAKE_BAD := tests/grade/make_fault.py

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# $(call same_side,RTL,DIR,NAME,PLUSARGS): one run on one side, with its
# simulator exit status and time left in status and seconds
same_side = start=$$(date +%s.%N); \
  timeout $(SAME_TIMEOUT) $(call simulate,bte_tb,-f $(1) -f $(SAME_TB) $(BENCH_MODELS) $(SAME_TRACE), \
    $(4) +trace=$(2)/$(3).trace,$(2)/$(3).log); \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc)

# $(call same_runs,CANDIDATE,DIR): every run on the reference and on the
# candidate, then the compare, one line a run. The counts of runs left in
# same, different, failed (the candidate's run fails) and unusable (a trace
# or log that cannot be read, or a reference run that fails) decide.
same_runs = rm -rf $(2)/reference $(2)/candidate; \
  mkdir -p $(2)/reference $(2)/candidate; \
  same=0; different=0; failed=0; unusable=0; \
  for run in $(SAME_RUNS); do \
    name=$$(echo $$run | tr '=,' '_-'); \
    plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
    $(call same_side,$(SAME_REF_RTL),$(2)/reference,$$name,$$plusargs); \
    reference_status=$$status; reference_seconds=$$seconds; \
    $(call same_side,$(1),$(2)/candidate,$$name,$$plusargs); \
    candidate_status=$$status; candidate_seconds=$$seconds; \
    python3 $(SAME_COMPARE) --$(SAME_MODE) \
      --reference-log $(2)/reference/$$name.log --candidate-log $(2)/candidate/$$name.log \
      $(2)/reference/$$name.trace $(2)/candidate/$$name.trace > $(2)/$$name.compare 2>&1; \
    status=$$?; \
    summary=$$(head -n 1 $(2)/$$name.compare); \
    if [ $$reference_status -ne 0 ]; then \
      summary="UNUSABLE reference simulation ends with exit status $$reference_status"; status=3; \
    elif [ $$candidate_status -ne 0 ] && [ $$status -le 1 ]; then \
      summary="FAILED candidate simulation ends with exit status $$candidate_status"; status=2; \
    fi; \
    case $$status in \
      0) result=same; same=$$((same + 1));; \
      1) result=DIFFERENT; different=$$((different + 1));; \
      2) result=FAILED; failed=$$((failed + 1));; \
      *) result=UNUSABLE; unusable=$$((unusable + 1));; \
    esac; \
    printf '%-36s %-9s %5.1f s %5.1f s  %s\n' $$run $$result $$reference_seconds $$candidate_seconds \
      "$$summary"; \
  done; \
  runs=$(words $(SAME_RUNS)); \
  echo "$$runs runs in $(SAME_MODE) mode: $$same same, $$different different," \
    "$$failed failing on the candidate, $$unusable unusable"

# Settings check of both targets
same_settings = [ -n "$(SAME_REF_RTL)" ] && [ -n "$(SAME_RTL)" ] && [ -n "$(SAME_TB)" ] \
    && [ -n "$(strip $(SAME_RUNS))" ] && [ -n "$(SAME_DIR)" ] \
  || { echo "SAME_REF_RTL, SAME_RTL, SAME_TB, SAME_RUNS and SAME_DIR must be set"; exit 1; }; \
  case "$(SAME_MODE)" in order|cycles) ;; \
    *) echo "SAME_MODE is $(SAME_MODE), not order or cycles"; exit 1;; esac

.PHONY: same-function same-function-bad

# Every run must give the same trace on both
same-function: $(SAME_REF_RTL) $(SAME_RTL) $(SAME_TB) $(SAME_TRACE) $(SAME_COMPARE)
	@$(same_settings)
	@echo "reference $(SAME_REF_RTL), candidate $(SAME_RTL)"; \
	$(call same_runs,$(SAME_RTL),$(SAME_DIR)); \
	if [ $$same -ne $$runs ]; then \
	  echo "$(SAME_RTL) does not match $(SAME_REF_RTL)"; exit 1; \
	fi

# The reference with one fault must be rejected by some run, by a different
# trace or by a failing run, and no run may end unusable
same-function-bad: $(SAME_REF_RTL) $(SAME_TB) $(SAME_TRACE) $(SAME_COMPARE) $(SAME_MAKE_BAD)
	@$(same_settings)
	@python3 $(SAME_MAKE_BAD) --fault $(SAME_FAULT) $(SAME_REF_RTL) $(SAME_DIR)/bad/rtl
	@$(call same_runs,$(SAME_DIR)/bad/rtl/files.f,$(SAME_DIR)/bad); \
	if [ $$((different + failed)) -gt 0 ] && [ $$unusable -eq 0 ]; then \
	  echo "fault $(SAME_FAULT) rejected by $$((different + failed)) of $$runs runs, as it must be"; \
	else \
	  echo "fault $(SAME_FAULT) not rejected"; exit 1; \
	fi
