# =============================================================================
# bench.mk
# Testbench build, runs and case generation
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

PYTHON       ?= python3
BENCH_DIR    ?= build/tb
BENCH_JOBS   ?= 2
BENCH_PERIOD ?= 6.982
BENCH_RTL    ?= rtl/files.f
BENCH_TB     ?= tb/files.f
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# One run a word; commas separate the plusargs of a run
BENCH_RUNS ?= test=workload \
              test=random,seed=1 \
              test=random,seed=2 \
              test=core_reset \
              test=axi_reset \
              test=first \
              test=malformed \
              test=disable \
              test=axi \
              test=long \
              test=step \
              test=toggle

BENCH_MODELS := tb/sg13g2_slgcp_1.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_BIN := $(BENCH_DIR)/obj_dir/Vbte_tb

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(shell cat $(BENCH_RTL) $(BENCH_TB)) tb/sg13g2_slgcp_1.v
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --top-module bte_tb --Mdir $(BENCH_DIR)/obj_dir \
	    -f $(BENCH_RTL) -f $(BENCH_TB) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

.PHONY: sim cases

sim: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    end=$$(date +%s.%N); \
	    if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        result=pass; \
	    else \
	        result=FAIL; failed=1; \
	    fi; \
	    printf '%-22s %-5s %6.2f s  %s\n' $$run $$result $$(echo "$$end - $$start" | bc) \
	        "$$(grep -h '^FIGURE\|BENCH FAIL' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

cases:
	$(PYTHON) tests/cases/gen_cases.py
