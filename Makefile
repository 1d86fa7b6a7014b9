# ==============================================================================
# Makefile
# Build of SIEGENITE-BTE from RTL to placement
# ==============================================================================

LANES         ?= 3
FLOW_THREADS  ?= 4
SYNTH_THREADS ?= 8
SWEEP_LANES   ?= 3 4 5 6
SWEEP_THREADS ?= 4

TOP       := siegenite_bte
BUILD     := build/lanes$(LANES)
SDC       := constraints/siegenite_bte.sdc
SETTINGS  := flow/settings.tcl
SIGNOFF   := signoff/bte_base.toml
TOOLS     := tools/tools.mk
RTL_FILES := $(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f)
SLOW_LIBS := $(shell printf 'source $(SETTINGS)\nputs $$lib_files\n' | tclsh)

export FLOW_THREADS

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth units floorplan scan pdn place timing check-floorplan check-floorplan-bad picture \
        signoff-function model-test \
        eqcheck early sweep ci ci-flow clean FORCE

all: place

include tools/sim.mk

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage's hash file is rewritten only when the contents of its inputs, or
# the text given, change. Stages depend on these files, so that a new date
# on an unchanged input redoes nothing.
hash = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.$$$$; \
       if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: rtl/files.f $(RTL_FILES) $(SDC) $(SETTINGS) tools/synth.tcl \
                            $(TOOLS) FORCE
	$(call hash,lanes $(LANES) $(SYNTH_VERSION))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(@D))

units: $(BUILD)/synth/units.rpt $(BUILD)/scan/units.rpt

$(BUILD)/synth/units.rpt: $(BUILD)/synth/$(TOP).v flow/report_units.tcl
	IN_NETLIST=$< UNIT_REPORT=$@ $(call layout,flow/report_units.tcl,$(@D)/units.log)

$(BUILD)/scan/units.rpt: $(BUILD)/scan/scan.odb flow/report_units.tcl
	IN_DB=$< UNIT_REPORT=$@ $(call layout,flow/report_units.tcl,$(@D)/units.log)

# Several lane counts side by side: make -j4 sweep
sweep: $(addprefix sweep-,$(SWEEP_LANES))
	@for lanes in $(SWEEP_LANES); do echo "LANES = $$lanes"; cat build/lanes$$lanes/synth/units.rpt; echo; done

sweep-%:
	$(MAKE) --no-print-directory LANES=$* SYNTH_THREADS=$(SWEEP_THREADS) build/lanes$*/synth/units.rpt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(SETTINGS) $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	IN_NETLIST=$(BUILD)/synth/$(TOP).v OUT_DB=$@ $(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)

scan: $(BUILD)/scan/scan.odb

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl $(SETTINGS) $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION))

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha
	IN_DB=$(BUILD)/floorplan/floorplan.odb OUT_DB=$@ $(call layout,flow/scan_swap.tcl,$(@D)/scan.log)

pdn: $(BUILD)/pdn/pdn.odb

$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/scan.odb flow/pdn.tcl $(SETTINGS) $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	IN_DB=$(BUILD)/scan/scan.odb OUT_DB=$@ $(call layout,flow/pdn.tcl,$(@D)/pdn.log)

place: $(BUILD)/place/place.odb

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/pdn.odb flow/place.tcl flow/scan_stitch.tcl \
                           flow/report_timing.tcl $(SDC) $(SETTINGS) $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION))

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha
	IN_DB=$(BUILD)/pdn/pdn.odb OUT_DB=$@ $(call layout,flow/place.tcl,$(@D)/place.log)
	cat $(@D)/timing_summary.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

timing: $(BUILD)/timing/timing_summary.rpt

$(BUILD)/timing/timing_summary.rpt: $(BUILD)/place/place.odb flow/report_timing.tcl $(SDC)
	@mkdir -p $(@D)
	IN_DB=$< REPORT_DIR=$(@D) $(call layout,flow/report_timing.tcl,$(@D)/timing.log)

# Utilization counts the scan-inserted netlist, before placement buffering
check-floorplan: $(BUILD)/place/place.odb
	IN_DB=$< NETLIST_DEF=$(BUILD)/scan/scan.def \
	  $(call layout,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log) \
	  || { cat $(BUILD)/place/check_floorplan.log; exit 1; }
	cat $(BUILD)/place/check_floorplan.log

# The same check must fail on a placement with a turned macro and a moved pin
check-floorplan-bad: $(BUILD)/place/place.odb
	NETLIST_DEF=$(BUILD)/scan/scan.def tests/cases/floorplan_bad/run.sh \
	  $(BUILD)/place/place.def $(BUILD)/floorplan_bad

picture: $(BUILD)/place/place.png

$(BUILD)/place/place.png: $(BUILD)/place/place.odb scripts/layout_picture.tcl
	LAYOUT_DEF=$(BUILD)/place/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

eqcheck: $(BUILD)/eqcheck/pass

$(BUILD)/eqcheck/inputs.sha: $(BUILD)/synth/$(TOP).v rtl/files.f $(RTL_FILES) $(EQUIV_JOB) \
                              $(TOOLS) FORCE
	$(call hash,lanes $(LANES) $(SYNTH_VERSION) $(EQUIV_VERSION))

# The netlist's copy loses the scan outputs, as the reference does
$(BUILD)/eqcheck/pass: $(BUILD)/eqcheck/inputs.sha
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	$(call reference,$(@D)/in/ref.v)
	cp -r $(BUILD)/synth/stages $(@D)/in/st
	sed -e 's/\bscan_out, //' -e 's/^  output \[7:0\] scan_out;/  wire [7:0] scan_out;/' \
	  $(BUILD)/synth/$(TOP).v > $(@D)/in/net.v
	grep -E '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.v.findings || true
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.v.findings \
	  && echo dont_care || echo free); \
	sed -e "s|@LIBS@|$(JOB_LIBS)|" -e "s|@THREADS@|$(FLOW_THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  $(EQUIV_JOB) > $(@D)/job.yaml
	$(call equivalence,$(@D))
	touch $@

JOB_LIBS = $(shell printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')

# ------------------------------------------------------------------------------
# Sign-off before routing
# ------------------------------------------------------------------------------

early: $(BUILD)/place/place.odb
	signoff run $(SIGNOFF) -D lanes=$(LANES) --early $(BUILD)/place/place.def

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Synthesis to legal placement, with the stages' own checks, then equivalence
# and the early sign-off
ci-flow: place check-floorplan check-floorplan-bad eqcheck early

# Function checks of the sign-off command on the RTL and the bench
signoff-function:
	signoff run $(SIGNOFF) -D lanes=$(LANES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function -j $(FLOW_THREADS)

model-test:
	python3 tests/test_model.py

ci: model-test signoff-function ci-flow

clean:
	rm -rf $(BUILD)

FORCE:
