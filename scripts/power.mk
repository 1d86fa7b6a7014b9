# ==============================================================================
# power.mk
# Idle power, update energy and clock-gate pulses
# ==============================================================================

# Included by the Makefile after the tools, the bench settings and BUILD,
# REVISION, RTL_LIST and BENCH_TB.

POWER_CASE    ?= idle
POWER_DIR     ?= $(BUILD)/power
POWER_REF_DIR ?= $(BUILD)/power_ref
GATE_TABLE    ?= doc/spec.rst

# The timer that sign-off's power check runs, so that idle and workload
# power are counted alike; POWER_ENGINE=layout takes the router's timer
POWER_ENGINE  ?= openroad

POWER_LIMITS  ?= signoff/bte_base.limits.toml

# Release 1.0's routed views of the same revision, for the comparison: the
# build folder of a clone of release 1.0 after its make views
REF_BUILD     ?= build/ref/$(REVISION)
REF_NETLIST   ?= $(REF_BUILD)/views/siegenite_bte.v
REF_SPEF      ?= $(REF_BUILD)/views/siegenite_bte_typical.spef
REF_DB        ?= $(REF_BUILD)/final/final.odb

POWER_DUMP    := tests/power/power_dump.sv
POWER_MODELS  := tb/bte_sram_model.sv
POWER_PLUSARGS = +test=$(POWER_CASE) +period_ns=$(BENCH_PERIOD)

# The specification's load on every output port, in fF
PORT_LOAD_FF := $(shell python3 -c "import tomllib; \
  ports = tomllib.load(open('$(POWER_LIMITS)', 'rb'))['timing']['port']; \
  print(next(port['load_ff'] for port in ports if port['name'] == '*'))")

.PHONY: idle-power idle-power-ref gate-pulses-bad gate-mutants power-cases

power-cases:
	$(PYTHON) tests/cases/gen_power_cases.py

# ------------------------------------------------------------------------------
# Netlist run of the idle case
# ------------------------------------------------------------------------------

# $(call power_sim,NETLIST,DIR): the bench on the netlist, with the dump of
# both windows in DIR/dump.vcd. The kit's cell models stand for every cell,
# the clock gate's included, and the project's SRAM model for the macros.
power_sim = mkdir -p $(2); \
  $(call simulate_netlist,bte_tb --top power_dump,-f $(BENCH_TB) $(1) $(POWER_MODELS) $(POWER_DUMP), \
    $(POWER_PLUSARGS) +power_vcd=$(2)/dump.vcd +power_depth=1,$(2)/sim.log); \
  status=$$?; \
  grep -E '^(POWER DUMP|$(POWER_CASE):)' $(2)/sim.log; \
  [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2)/sim.log | tail -n 1)" = "BENCH PASS" ] \
    || { tail -n 20 $(2)/sim.log; echo "bench fails on $(1)"; exit 1; }

# $(call power_timer,NETLIST,SPEF,DB,DIR): the power of every instance in
# both windows. OpenROAD itself reads the netlist, since it can't read the
# router's database.
ifeq ($(POWER_ENGINE),openroad)
power_timer = IN_NETLIST=$(1) IN_SPEF=$(2) POWER_DIR=$(4) PORT_LOAD_FF=$(PORT_LOAD_FF) \
  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/idle_power.tcl > $(4)/power.log 2>&1 \
  || { tail -n 20 $(4)/power.log; exit 1; }
else
power_timer = IN_DB=$(3) IN_SPEF=$(2) POWER_DIR=$(4) PORT_LOAD_FF=$(PORT_LOAD_FF) \
  $(call layout,scripts/idle_power.tcl,$(4)/power.log)
endif

# $(call idle_power,NETLIST,SPEF,DB,DIR,LABEL)
define idle_power
@start=$$(date +%s); \
$(call power_sim,$(1),$(4)); \
echo "simulation $$(( $$(date +%s) - start )) s"
python3 scripts/idle_power.py windows --vcd $(4)/dump.vcd --netlist $(1) --out $(4)
@start=$$(date +%s); $(call power_timer,$(1),$(2),$(3),$(4)); echo "power $$(( $$(date +%s) - start )) s"
python3 scripts/idle_power.py report --dir $(4) --label "$(5)"
python3 scripts/gate_pulses.py check --vcd $(4)/dump.vcd --netlist $(1) --table $(GATE_TABLE) \
  --report $(4)/gate_pulses.rpt
endef

idle-power: $(BUILD)/views/$(TOP).v $(BUILD)/views/$(TOP)_typical.spef $(BUILD)/final/final.odb
	$(call idle_power,$(BUILD)/views/$(TOP).v,$(BUILD)/views/$(TOP)_typical.spef,$(BUILD)/final/final.odb,$(POWER_DIR),$(REVISION) revision)

idle-power-ref:
	$(call idle_power,$(REF_NETLIST),$(REF_SPEF),$(REF_DB),$(POWER_REF_DIR),$(REVISION) revision of $(REF_BUILD))

# ------------------------------------------------------------------------------
# Failing case of the pulse check
# ------------------------------------------------------------------------------

# A copy of the netlist with the enable of one gate that must stay quiet in
# the idle window tied high. The bench still passes on it, and the pulse
# check must reject that gate.
POWER_BAD_DIR   := $(POWER_DIR)/bad
POWER_NETLIST   ?= $(BUILD)/views/$(TOP).v

gate-pulses-bad: $(POWER_NETLIST) scripts/gate_pulses.py
	@mkdir -p $(POWER_BAD_DIR)
	python3 scripts/gate_pulses.py tie-gate --netlist $(POWER_NETLIST) --table $(GATE_TABLE) \
	  --out $(POWER_BAD_DIR)/tied.v > $(POWER_BAD_DIR)/tied.txt
	@cat $(POWER_BAD_DIR)/tied.txt
	@$(call power_sim,$(POWER_BAD_DIR)/tied.v,$(POWER_BAD_DIR))
	@gate=$$(sed -n 's/.*: enable of \(.*\) tied high$$/\1/p' $(POWER_BAD_DIR)/tied.txt); \
	python3 scripts/gate_pulses.py check --vcd $(POWER_BAD_DIR)/dump.vcd --netlist $(POWER_BAD_DIR)/tied.v \
	  --table $(GATE_TABLE) --report $(POWER_BAD_DIR)/gate_pulses.rpt > /dev/null; \
	status=$$?; \
	line=$$(grep -F "$$gate " $(POWER_BAD_DIR)/gate_pulses.rpt); \
	echo "$$line"; tail -n 1 $(POWER_BAD_DIR)/gate_pulses.rpt; \
	if [ $$status -eq 1 ] && echo "$$line" | grep -q ' FAIL' \
	        && tail -n 1 $(POWER_BAD_DIR)/gate_pulses.rpt | grep -qx 'GATE PULSES FAIL: 1 of [0-9]* gates off the table'; then \
	    echo "tied gate $$gate rejected, as it must be"; \
	else \
	    echo "tied gate $$gate not rejected"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Held enables in the RTL
# ------------------------------------------------------------------------------

# One run of the idle case for each clock gate, with that gate's enable held
# at 1 in a generated copy of the wrapper, after one run with none held.
# Where the gate is the only enable of its flip-flops the bench fails, and
# elsewhere only power changes. The pulse check must then fail on that gate,
# and a run on which it passes is a survivor.
MUTANT_DIR := $(POWER_DIR)/mutants

# $(call mutant_run,NAME,PLUSARGS): the bench's last line in bench, and the
# check's exit status in check (2 when the bench fails); all runs share one
# build
mutant_run = $(call simulate,bte_tb --top power_dump,-f $(MUTANT_DIR)/rtl/files.f -f $(BENCH_TB) \
    tb/sg13g2_slgcp_1.v $(POWER_MODELS) $(POWER_DUMP), \
    $(POWER_PLUSARGS) +power_vcd=$(MUTANT_DIR)/$(1).vcd +power_depth=0 $(2),$(MUTANT_DIR)/$(1).log); \
  bench=$$(grep -v '^- ' $(MUTANT_DIR)/$(1).log | tail -n 1); \
  check=2; \
  if [ "$$bench" = "BENCH PASS" ]; then \
    python3 scripts/gate_pulses.py check --vcd $(MUTANT_DIR)/$(1).vcd --gates-log $(MUTANT_DIR)/$(1).log \
      --table $(GATE_TABLE) --report $(MUTANT_DIR)/$(1).rpt > $(MUTANT_DIR)/$(1).check 2>&1; \
    check=$$?; \
  fi

gate-mutants: $(RTL_LIST) $(RTL_FILES) scripts/gate_pulses.py $(POWER_DUMP)
	@rm -rf $(MUTANT_DIR); mkdir -p $(MUTANT_DIR)
	python3 scripts/gate_pulses.py held-rtl --rtl-list $(RTL_LIST) --out $(MUTANT_DIR)/rtl
	@set -f; $(call mutant_run,none,); \
	echo "no gate held: $$bench, $$(tail -n 1 $(MUTANT_DIR)/none.rpt)"; \
	if [ "$$bench" != "BENCH PASS" ] || [ $$check -ne 0 ]; then cat $(MUTANT_DIR)/none.rpt; exit 1; fi; \
	gates=$$(sed -n 's/^CLOCK GATE //p' $(MUTANT_DIR)/none.log | sort); \
	total=0; caught=0; bench_caught=0; survivors=""; broken=""; \
	for gate in $$gates; do \
	    name=$$(echo $$gate | sed 's/^bte_tb\.dut\.//'); \
	    run=$$(echo $$name | tr '[].' '__-'); \
	    $(call mutant_run,$$run,"+held_gate=$$gate"); \
	    total=$$((total + 1)); \
	    if [ "$$bench" != "BENCH PASS" ] && grep -q '^BENCH FAIL' $(MUTANT_DIR)/$$run.log; then \
	        verdict="caught by the bench"; bench_caught=$$((bench_caught + 1)); \
	        bench="BENCH FAIL"; \
	    elif [ $$check -eq 1 ] && grep -F "$$name " $(MUTANT_DIR)/$$run.rpt | grep -q ' FAIL'; then \
	        verdict="caught"; caught=$$((caught + 1)); \
	    elif [ $$check -eq 0 ]; then \
	        verdict=SURVIVES; survivors="$$survivors $$name"; \
	    else \
	        verdict=ERROR; broken="$$broken $$name"; \
	    fi; \
	    printf '%-44s %-12s %s\n' $$name "$$bench" "$$verdict"; \
	done; \
	echo "$$total held enables: $$caught caught by the pulse check, $$bench_caught by the bench"; \
	echo "survivors:$${survivors:- none}"; \
	if [ -n "$$broken" ]; then echo "runs that did not reach a verdict:$$broken"; exit 1; fi
