# =============================================================================
# sram.mk
# Lockstep test of the SRAM model against the PDK model
# =============================================================================

SRAM_LOCKSTEP_DIR     ?= $(BUILD)/sram_lockstep
SRAM_LOCKSTEP_SEED    ?= 1
SRAM_LOCKSTEP_CYCLES  ?= 40000
SRAM_LOCKSTEP_TIMEOUT ?= 300
SRAM_LOCKSTEP_BENCH   := tests/sram/sram_lockstep_tb.sv
SRAM_LOCKSTEP_PACKAGE := tb/bte_tb.sv
SRAM_LOCKSTEP_KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_LOCKSTEP_KIT     := $(SRAM_LOCKSTEP_KIT_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                         $(SRAM_LOCKSTEP_KIT_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: sram-lockstep sram-lockstep-bad

# -----------------------------------------------------------------------------
# Model copies
# -----------------------------------------------------------------------------

# Both models carry the macro's module name, so the project's model runs as
# bte_sram_model from a copy
$(SRAM_LOCKSTEP_DIR)/bte_sram_model.sv: tb/bte_sram_model.sv
	@mkdir -p $(@D)
	sed 's/\<RM_IHPSG13_1P_256x64_c2_bm_bist\>/bte_sram_model/' $< > $@
	grep -q '^module bte_sram_model ' $@

# The bad copy writes the whole word and ignores the bit mask
$(SRAM_LOCKSTEP_DIR)/bad/bte_sram_model.sv: $(SRAM_LOCKSTEP_DIR)/bte_sram_model.sv
	@mkdir -p $(@D)
	sed 's/(memory\[address\] & ~mask) | (data & mask)/data/' $< > $@
	@if cmp -s $< $@; then echo "bit mask merge not found in $<"; exit 1; fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# $(call sram_lockstep_run,MODEL,LOG): the summary lines, and the simulator's
# exit status in status. The package bte_tb_sram, which the project model
# fills, is compiled from the testbench file, whose own top is not elaborated.
sram_lockstep_run = start=$$(date +%s.%N); \
  timeout $(SRAM_LOCKSTEP_TIMEOUT) \
    $(call simulate,sram_lockstep_tb,$(SRAM_LOCKSTEP_PACKAGE) $(SRAM_LOCKSTEP_BENCH) $(1) $(SRAM_LOCKSTEP_KIT), \
      +seed=$(SRAM_LOCKSTEP_SEED) +cycles=$(SRAM_LOCKSTEP_CYCLES),$(2)); \
  status=$$?; \
  grep -E '^(seed|coverage|mismatch|    A_DOUT|    last|SRAM LOCKSTEP)' $(2); \
  printf 'model %s, exit status %d, %.1f s\n' $(1) $$status $$(echo "$$(date +%s.%N) - $$start" | bc)

sram-lockstep: $(SRAM_LOCKSTEP_DIR)/bte_sram_model.sv $(SRAM_LOCKSTEP_BENCH) $(SRAM_LOCKSTEP_PACKAGE) $(SRAM_LOCKSTEP_KIT)
	@$(call sram_lockstep_run,$<,$(SRAM_LOCKSTEP_DIR)/lockstep.log); \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(SRAM_LOCKSTEP_DIR)/lockstep.log)" = "SRAM LOCKSTEP PASS" ] \
	  || { tail -n 20 $(SRAM_LOCKSTEP_DIR)/lockstep.log; exit 1; }

# The bad copy must fail by the compare, so a build error or a time-out fails
# this target too
sram-lockstep-bad: $(SRAM_LOCKSTEP_DIR)/bad/bte_sram_model.sv $(SRAM_LOCKSTEP_BENCH) $(SRAM_LOCKSTEP_PACKAGE) $(SRAM_LOCKSTEP_KIT)
	@$(call sram_lockstep_run,$<,$(SRAM_LOCKSTEP_DIR)/bad/lockstep.log); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] \
	        && grep -q '^SRAM LOCKSTEP FAIL: [1-9][0-9]* mismatches' $(SRAM_LOCKSTEP_DIR)/bad/lockstep.log; then \
	    echo "bad model rejected, as it must be"; \
	else \
	    tail -n 20 $(SRAM_LOCKSTEP_DIR)/bad/lockstep.log; echo "bad model not rejected"; exit 1; \
	fi
