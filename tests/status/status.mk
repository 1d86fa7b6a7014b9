# =============================================================================
# status.mk
# STATUS poll runs of the testbench
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# File lists of the RTL and of the bench with eco/status_tb.patch applied,
# and a routed netlist
STATUS_RTL        ?=
STATUS_TB         ?=
STATUS_NETLIST    ?=
STATUS_DIR        ?= $(BUILD)/status
STATUS_TIMEOUT    ?= 300
STATUS_SRAM_MODEL := tb/bte_sram_model.sv

# A copy of the RTL without the STATUS fix, which must fail
STATUS_BAD_RTL    ?=

# One run a word, commas between plusargs, and +status_poll added to each.
# est_stall holds est_ready low at random, which stalls the pipeline and the
# correlation link. Channels 1, 4, 7, 10 and 13 are on Galileo E1 and the
# others on GPS L1, so every revision polls both systems with and without
# stalls. The random runs are left out, because their malformed blocks upset
# the count of halves.
# The speed grade takes its revision's runs
ifeq ($(FAMILY),final)
STATUS_RUNS ?= test=aid_workload \
               test=aid_axi \
               test=aid_step \
               test=first \
               test=long \
               test=aid_axi,est_stall \
               test=aid_step,est_stall \
               test=first,est_stall \
               test=long,est_stall
else
STATUS_RUNS ?= test=workload \
               test=first \
               test=axi \
               test=long \
               test=step \
               test=first,est_stall \
               test=axi,est_stall \
               test=long,est_stall \
               test=step,est_stall
endif

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# $(call status_runs,SIMULATE,SOURCES,DIR): one line a run, with the counts
# of runs that pass, that the STATUS check rejects and that fail otherwise
# (build, crash, time-out or another check) left in pass, rejected and other
status_runs = mkdir -p $(3); pass=0; rejected=0; other=0; \
  for run in $(STATUS_RUNS); do \
    name=$$(echo $$run | tr '=,' '_-'); \
    start=$$(date +%s.%N); \
    timeout $(STATUS_TIMEOUT) $(call $(1),bte_tb,$(2), \
      +$$(echo $$run | sed 's/,/ +/g') +status_poll +period_ns=$(BENCH_PERIOD),$(3)/$$name.log); \
    status=$$?; \
    log=$(3)/$$name.log; \
    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -q 'BENCH FAIL' $$log && grep -q '^status poll: ' $$log; then \
        result=pass; pass=$$((pass + 1)); \
    elif grep -q '^BENCH FAIL [^:]*: STATUS reads' $$log; then \
        result=FAIL; rejected=$$((rejected + 1)); \
    else \
        result=FAIL; other=$$((other + 1)); \
    fi; \
    summary=$$(grep -h '^status poll: \|^BENCH FAIL' $$log | head -n 1); \
    [ $$status -eq 124 ] && summary="time-out after $(STATUS_TIMEOUT) s"; \
    [ -n "$$summary" ] || summary="exit status $$status: $$(tail -n 1 $$log)"; \
    printf '%-24s %-5s %6.1f s  %s\n' $$run $$result $$(echo "$$(date +%s.%N) - $$start" | bc) \
      "$$summary"; \
  done

# Every run must pass
status_pass = if [ $$pass -ne $(words $(STATUS_RUNS)) ]; then \
    echo "STATUS poll fails in $$((rejected + other)) of $(words $(STATUS_RUNS)) runs"; exit 1; \
  fi

# Some run must fail by the STATUS check, and none otherwise
status_reject = if [ $$rejected -gt 0 ] && [ $$other -eq 0 ]; then \
    echo "$(1) rejected by $$rejected of $(words $(STATUS_RUNS)) runs, as it must be"; \
  else \
    echo "$(1) not rejected: $$rejected runs fail by the STATUS check, $$other otherwise"; exit 1; \
  fi

.PHONY: status-poll status-poll-bad status-poll-netlist

status-poll: $(STATUS_RTL) $(STATUS_TB)
	@[ -n "$(STATUS_RTL)" ] && [ -n "$(STATUS_TB)" ] \
	  || { echo "STATUS_RTL and STATUS_TB must name file lists"; exit 1; }
	@$(call status_runs,simulate,-f $(STATUS_RTL) -f $(STATUS_TB) $(BENCH_MODELS),$(STATUS_DIR)/rtl); \
	$(status_pass)

status-poll-bad: $(STATUS_BAD_RTL) $(STATUS_TB)
	@[ -n "$(STATUS_BAD_RTL)" ] && [ -n "$(STATUS_TB)" ] \
	  || { echo "STATUS_BAD_RTL and STATUS_TB must name file lists"; exit 1; }
	@$(call status_runs,simulate,-f $(STATUS_BAD_RTL) -f $(STATUS_TB) $(BENCH_MODELS),$(STATUS_DIR)/bad_rtl); \
	$(call status_reject,RTL without the STATUS fix $(STATUS_BAD_RTL))

# -----------------------------------------------------------------------------
# Netlist runs
# -----------------------------------------------------------------------------

# The kit's cell models stand for every cell and the project's SRAM model for
# the macros
status-poll-netlist: $(STATUS_NETLIST) $(STATUS_TB)
	@[ -n "$(STATUS_NETLIST)" ] && [ -n "$(STATUS_TB)" ] \
	  || { echo "STATUS_NETLIST and STATUS_TB must name a netlist and a file list"; exit 1; }
	@$(call status_runs,simulate_netlist,-f $(STATUS_TB) $(STATUS_NETLIST) $(STATUS_SRAM_MODEL),$(STATUS_DIR)/netlist); \
	$(status_pass)

