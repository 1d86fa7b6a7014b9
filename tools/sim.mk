# =============================================================================
# sim.mk
# Testbench runs in the four-state simulator
# =============================================================================

include tb/bench.mk

POPPY_DIR  ?= $(BENCH_DIR)/poppy
POPPY_SEED ?= 1

# Memories and flops start unknown, so the first update after reset runs from
# unknown SRAM contents
POPPY_SIM := poppy sim -f $(BENCH_RTL) -f $(BENCH_TB) $(BENCH_MODELS) -DFUNCTIONAL \
             --top bte_tb --seed $(POPPY_SEED) --threads $(BENCH_JOBS) \
             --build-threads $(BENCH_JOBS) --cache $(POPPY_DIR)/cache

.PHONY: sim-4state

sim-4state:
	@mkdir -p $(POPPY_DIR); \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(POPPY_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(POPPY_SIM) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    end=$$(date +%s.%N); \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
	            && ! grep -q "BENCH FAIL" $$log; then \
	        result=pass; \
	    else \
	        result=FAIL; failed=1; \
	    fi; \
	    printf '%-22s %-5s %6.2f s  %s\n' $$run $$result $$(echo "$$end - $$start" | bc) \
	        "$$(grep -h '^FIGURE\|BENCH FAIL' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Scan and reset benches
# -----------------------------------------------------------------------------

CHECK_THREADS ?= 4
CELL_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# $(call simulate,TOP,SOURCES,PLUSARGS,LOG); the build cache sits beside the log
simulate = poppy sim $(2) -DFUNCTIONAL --top $(1) --seed $(POPPY_SEED) \
             --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
             --cache $(dir $(4))cache $(3) > $(4) 2>&1

# $(call simulate_netlist,TOP,SOURCES,PLUSARGS,LOG): the kit's cell models
# without their timing
simulate_netlist = $(call simulate,$(1),$(2) $(CELL_MODELS)/sg13g2_udp.v \
                     $(CELL_MODELS)/sg13g2_stdcell.v -nospecify,$(3),$(4))
