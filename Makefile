# ==============================================================================
# Makefile
# Build of SIEGENITE-BTE from RTL to GDS, with its checks
# ==============================================================================

LANES         := 4
FLOW_THREADS  ?= 4
SYNTH_THREADS ?= 8

# The base revision builds from rtl/ and tb/. The final revision builds from
# a copy of both with the aiding patches of eco/ applied (make final-src).
# The speed grade, base_164 and final_164, builds from a copy of its
# revision's sources with the speed patches, as a new layout at the
# 163.68 MHz clocks (SDC_GRADE 164) inside the base's frozen floorplan.
REVISION      ?= base
BUILD         := build/$(REVISION)
FINAL_SRC     := build/final/src
GRADE_REVISIONS := base_164 final_164
GRADE_OF      := $(if $(filter $(REVISION),$(GRADE_REVISIONS)),$(REVISION:_164=))
VARIANT_OF    := $(GRADE_OF)
FAMILY        := $(if $(VARIANT_OF),$(VARIANT_OF),$(REVISION))
SDC_GRADE     := $(if $(GRADE_OF),164,143)
ECO_SRC       := $(BUILD)/src
bench_runs     = $(shell python3 -c 'import json; print(" ".join(r.replace(" +", ",").lstrip("+") \
                   for r in json.load(open("$(1)"))["bench"]["plusargs"]))')
ifneq ($(VARIANT_OF),)
SRC_DIR       := $(ECO_SRC)/
SIGNOFF       := signoff/bte_$(REVISION).toml
BENCH_RUNS     = $(call bench_runs,eco/bte_$(REVISION).json)
else ifeq ($(REVISION),final)
SRC_DIR       := $(FINAL_SRC)/
SIGNOFF       := signoff/bte_final.toml
BENCH_RUNS     = $(call bench_runs,eco/bte_final.json)
else
SRC_DIR       :=
SIGNOFF       := signoff/bte_base.toml
endif

TOP       := siegenite_bte
SDC       := constraints/siegenite_bte.sdc
SETTINGS  := flow/settings.tcl
TOOLS     := tools/tools.mk
RTL_LIST  := $(SRC_DIR)rtl/files.f
RTL_FILES := $(shell sed -e 's/\#.*//' -e 's://.*::' $(RTL_LIST) 2>/dev/null)
SLOW_LIBS := $(shell printf 'source $(SETTINGS)\nputs $$lib_files\n' | tclsh)

BENCH_RTL := $(RTL_LIST)
ifneq ($(GRADE_OF),)
BENCH_PERIOD := 6.109
endif
BENCH_TB  := $(SRC_DIR)tb/files.f
BENCH_DIR := build/$(REVISION)/tb

export FLOW_THREADS SDC_GRADE

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: bus-report doc-picture all synth units floorplan scan pdn place cts global-route route eco final gds timing check-floorplan check-floorplan-bad picture \
        signoff-function model-test \
        equiv early ci ci-flow ci-status clean FORCE

all: place

include tools/sim.mk
include tests/sram/sram.mk
include tests/acs/acs.mk

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage's hash file is rewritten only when the contents of its inputs, or
# the text given, change. Stages depend on these files, so that a new date
# on an unchanged input redoes nothing.
hash = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.$$$$; \
       if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# ------------------------------------------------------------------------------
# Final revision sources
# ------------------------------------------------------------------------------

ECO_PATCHES := eco/aiding_rtl.patch eco/aiding_tb.patch

.PHONY: final-src

final-src: $(FINAL_SRC)/patched

$(FINAL_SRC)/inputs.sha: rtl/files.f $(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f) \
                         tb/files.f $(wildcard tb/*) $(ECO_PATCHES) FORCE
	$(call hash,final sources)

# The copy's file lists name the copy, so that both revisions build from the
# project's root
$(FINAL_SRC)/patched: $(FINAL_SRC)/inputs.sha
	rm -rf $(FINAL_SRC)/rtl $(FINAL_SRC)/tb $@
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb $(FINAL_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(FINAL_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i -e 's|^rtl/|$(FINAL_SRC)/rtl/|' $(FINAL_SRC)/rtl/files.f
	sed -i -e 's|^tb/|$(FINAL_SRC)/tb/|' $(FINAL_SRC)/tb/files.f
	touch $@

# ------------------------------------------------------------------------------
# Speed grade sources
# ------------------------------------------------------------------------------

# The STATUS poll of the bench, on the base's sources for base_164 and on the
# final revision's patched copy for final_164, then the speed grade's RTL
# changes (specification, change record). Each revision's speed patch is made
# against its own sources.
SPEED_PATCHES   := $(if $(GRADE_OF),eco/speed_$(GRADE_OF).patch)
VARIANT_PATCHES := eco/status_tb.patch $(SPEED_PATCHES)
ECO_START_SRC    = $(if $(filter final,$(VARIANT_OF)),$(FINAL_SRC)/)

.PHONY: variant-src

variant-src: $(ECO_SRC)/patched

ifneq ($(VARIANT_OF),)
$(ECO_SRC)/inputs.sha: $(if $(filter final,$(VARIANT_OF)),$(FINAL_SRC)/patched) rtl/files.f \
                       $(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f) tb/files.f $(wildcard tb/*) \
                       $(VARIANT_PATCHES) FORCE
	$(call hash,$(REVISION) sources)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_START_SRC)rtl $(ECO_START_SRC)tb $(ECO_SRC)/
	for patch in $(VARIANT_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i -e 's|^\($(FINAL_SRC)/\)\{0,1\}rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f
	sed -i -e 's|^\($(FINAL_SRC)/\)\{0,1\}tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/files.f
	touch $@
endif

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: $(RTL_LIST) $(RTL_FILES) $(SDC) $(SETTINGS) tools/synth.tcl \
                            $(TOOLS) FORCE
	$(call hash,lanes $(LANES) $(SYNTH_VERSION))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(@D))

units: $(BUILD)/synth/units.rpt $(BUILD)/scan/units.rpt

$(BUILD)/synth/units.rpt: $(BUILD)/synth/$(TOP).v flow/report_units.tcl
	IN_NETLIST=$< UNIT_REPORT=$@ $(call layout,flow/report_units.tcl,$(@D)/units.log)

$(BUILD)/scan/units.rpt: $(BUILD)/scan/scan.odb flow/report_units.tcl
	IN_DB=$< UNIT_REPORT=$@ $(call layout,flow/report_units.tcl,$(@D)/units.log)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The final revision is an ECO on the base's database. Its first stage takes
# the base's floorplan and grid (pdn.odb) with the final netlist, the scan
# swap follows, and placement starts from there; the later stages are the
# base's. BASE_BUILD may name another build of the base with the same outline.
# The speed grade's final revision takes its own base's floorplan and grid.
# Both speed grade revisions hold their macros to release 1.2's base layout.
ifneq ($(filter $(REVISION),final final_164),)
BASE_REVISION  := base$(if $(GRADE_OF),_164)
BASE_BUILD     ?= build/$(BASE_REVISION)
BASE_DB        := $(BASE_BUILD)/pdn/pdn.odb
BASE_DEF       := $(if $(GRADE_OF),build/base/final/final.def,$(BASE_BUILD)/final/final.def)
FLOORPLAN_FLOW := flow/final_floorplan.tcl
PLACE_IN       := $(BUILD)/scan/scan.odb
VIEW_LIMITS    := signoff/bte_$(REVISION).limits.toml
else
BASE_REVISION  :=
BASE_DB        :=
BASE_DEF       := $(if $(GRADE_OF),build/base/final/final.def)
FLOORPLAN_FLOW := flow/floorplan.tcl
FLOORPLAN_PINS := views/siegenite_bte.lef
PLACE_IN       := $(BUILD)/pdn/pdn.odb
ifneq ($(GRADE_OF),)
VIEW_LIMITS    := signoff/bte_$(REVISION).limits.toml
endif
endif

ifneq ($(BASE_REVISION),)
ifeq ($(BASE_BUILD),build/$(BASE_REVISION))
$(BASE_DB): FORCE
	$(if $(GRADE_OF),$(MAKE) --no-print-directory REVISION=$(BASE_REVISION) variant-src)
	$(MAKE) --no-print-directory REVISION=$(BASE_REVISION) pdn
endif
endif

ifneq ($(BASE_DEF),)
build/base/final/final.def: FORCE
	$(MAKE) --no-print-directory REVISION=base final
endif

# PLACE_SEED (default 1, the placer's own) places, builds the trees and
# routes globally under build/REVISION/seeds/N from the usual placement
# input, to see how a setting holds over placements. Only the placer's
# default seed is taken further than global route.
PLACE_SEED ?= 1
ifeq ($(PLACE_SEED),1)
SEED_BUILD := $(BUILD)
else
SEED_BUILD := $(BUILD)/seeds/$(PLACE_SEED)
endif

.PHONY: seed-guard
seed-guard:
	@echo "PLACE_SEED=$(PLACE_SEED): only place, cts and global-route take another seed"; exit 1

floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v $(FLOORPLAN_FLOW) $(FLOORPLAN_PINS) $(BASE_DB) $(SETTINGS) $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	BASE_DB=$(BASE_DB) IN_NETLIST=$(BUILD)/synth/$(TOP).v OUT_DB=$@ \
	  $(call layout,$(FLOORPLAN_FLOW),$(@D)/floorplan.log)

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

place: $(SEED_BUILD)/place/place.odb

$(SEED_BUILD)/place/inputs.sha: $(PLACE_IN) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
                           flow/report_timing.tcl $(SDC) $(SETTINGS) $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION) seed $(PLACE_SEED))

$(SEED_BUILD)/place/place.odb: $(SEED_BUILD)/place/inputs.sha
	REVISION=$(REVISION) PLACE_OPTIONS='$(call place_options,$(PLACE_SEED))' IN_DB=$(PLACE_IN) OUT_DB=$@ $(call layout,flow/place.tcl,$(@D)/place.log)
	cat $(@D)/timing_summary.rpt

cts: $(SEED_BUILD)/cts/cts.odb

$(SEED_BUILD)/cts/inputs.sha: $(SEED_BUILD)/place/place.odb flow/cts.tcl flow/report_timing.tcl \
                         scripts/clock_report.tcl $(SDC) $(SETTINGS) $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION))

$(SEED_BUILD)/cts/cts.odb: $(SEED_BUILD)/cts/inputs.sha
	IN_DB=$(SEED_BUILD)/place/place.odb OUT_DB=$@ $(call layout,flow/cts.tcl,$(@D)/cts.log)
	cat $(@D)/cts_summary.rpt

# Global route alone, to judge congestion before the long detailed route
global-route: $(SEED_BUILD)/route/global.odb

$(SEED_BUILD)/route/inputs.sha: $(SEED_BUILD)/cts/cts.odb flow/route.tcl flow/report_timing.tcl \
                           scripts/clock_report.tcl $(SDC) $(SETTINGS) $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION))

$(SEED_BUILD)/route/global.odb: $(SEED_BUILD)/route/inputs.sha
	ROUTE_STEPS=global IN_DB=$(SEED_BUILD)/cts/cts.odb OUT_DB=$(@D)/route.odb \
	  $(call layout,flow/route.tcl,$(@D)/global.log)

# Global route on each of SEEDS, one after the other at the flow's threads,
# and the table of overflowing edges; fails where any seed overflows. Seed 1's
# global route is read from the whole route's log where it ran as part of it.
SEEDS ?= 1 2 3
SEED_LOG = $(if $(filter 1,$(1)),$(BUILD),$(BUILD)/seeds/$(1))/route/global.log

.PHONY: seed-table
seed-table:
	@for seed in $(SEEDS); do \
	  log=$$(echo '$(foreach seed,$(SEEDS),$(seed)=$(call SEED_LOG,$(seed)))' | tr ' ' '\n' | sed -n "s/^$$seed=//p"); \
	  if ! $(MAKE) --no-print-directory PLACE_SEED=$$seed global-route > $(BUILD)/seed_$$seed.log 2>&1; then \
	    echo "seed $$seed: global-route stopped, see $(BUILD)/seed_$$seed.log"; \
	    grep -q 'flow/route.tcl' $(BUILD)/seed_$$seed.log || rm -f $$log; \
	  fi; \
	done
	@logs=""; \
	for entry in $(foreach seed,$(SEEDS),$(seed)=$(call SEED_LOG,$(seed))); do \
	  [ -f $${entry#*=} ] || [ $${entry%%=*} != 1 ] || entry=1=$(BUILD)/route/route.log; \
	  logs="$$logs $$entry"; \
	done; \
	python3 scripts/seed_overflow.py --label "$(REVISION)" $$logs > $(BUILD)/seed_table.rpt; \
	status=$$?; cat $(BUILD)/seed_table.rpt; exit $$status

route: $(BUILD)/route/route.odb

$(BUILD)/route/route.odb: $(SEED_BUILD)/route/inputs.sha $(if $(filter-out 1,$(PLACE_SEED)),seed-guard)
	IN_DB=$(BUILD)/cts/cts.odb OUT_DB=$@ $(call layout,flow/route.tcl,$(@D)/route.log)
	cat $(@D)/route_summary.rpt

# Timing repair on the routed database, rounds of incremental routing
eco: $(BUILD)/eco/eco.odb

$(BUILD)/eco/inputs.sha: $(BUILD)/route/route.odb flow/eco.tcl flow/spef.tcl flow/parasitics.tcl \
                         scripts/scale_spef.py flow/report_timing.tcl $(SDC) $(SETTINGS) $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION))

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	IN_DB=$(BUILD)/route/route.odb OUT_DB=$@ $(call layout,flow/eco.tcl,$(@D)/eco.log)

FINAL_IN := $(BUILD)/eco/eco.odb

# ------------------------------------------------------------------------------
# STATUS poll
# ------------------------------------------------------------------------------

# STATUS polls through updates on the RTL and on the routed netlist, with the
# bench's poll of eco/status_tb.patch, and on a copy of the RTL with the
# STATUS fix of eco/status_rtl.patch taken back, which must fail. The speed
# grade's bench has the poll already.
STATUS_RTL      := $(RTL_LIST)
STATUS_NETLIST  := $(BUILD)/views/$(TOP).v
STATUS_BAD_DIR  := $(BUILD)/status/bad
STATUS_BAD_RTL  := $(STATUS_BAD_DIR)/rtl/files.f
ifneq ($(GRADE_OF),)
STATUS_TB       := $(BENCH_TB)
else
STATUS_SRC      := $(BUILD)/status/src
STATUS_TB       := $(STATUS_SRC)/tb/files.f

$(STATUS_TB): $(BENCH_TB) $(wildcard tb/*) eco/status_tb.patch $(if $(filter final,$(REVISION)),$(FINAL_SRC)/patched)
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	cp -r $(SRC_DIR)tb $(STATUS_SRC)/
	patch -d $(STATUS_SRC) -p1 --no-backup-if-mismatch --quiet < eco/status_tb.patch
	sed -i -e 's|^\($(SRC_DIR)\)\{0,1\}tb/|$(STATUS_SRC)/tb/|' $@
endif

$(STATUS_BAD_RTL): $(RTL_LIST) $(RTL_FILES) eco/status_rtl.patch
	rm -rf $(STATUS_BAD_DIR)
	mkdir -p $(STATUS_BAD_DIR)
	cp -r $(SRC_DIR)rtl $(STATUS_BAD_DIR)/
	patch -R -d $(STATUS_BAD_DIR) -p1 --no-backup-if-mismatch --quiet < eco/status_rtl.patch
	sed -i -e 's|^\($(SRC_DIR)\)\{0,1\}rtl/|$(STATUS_BAD_DIR)/rtl/|' $@

.PHONY: status-checks

status-checks: $(STATUS_NETLIST)
	$(MAKE) --no-print-directory status-poll status-poll-bad status-poll-netlist

include tests/status/status.mk

# The speed grade's function is compared with its revision's RTL, on the
# bench's runs and the full-queue case. No register stage was added, so the
# traces must match cycle for cycle.
ifneq ($(GRADE_OF),)
SAME_MODE    ?= cycles
SAME_RUNS    ?= $(BENCH_RUNS) test=full_queue
SAME_REF_RTL := $(if $(filter final,$(GRADE_OF)),$(FINAL_SRC)/)rtl/files.f

$(FINAL_SRC)/rtl/files.f: $(FINAL_SRC)/patched
endif

include tests/grade/grade.mk

final: $(BUILD)/final/final.odb

$(BUILD)/final/inputs.sha: $(FINAL_IN) flow/finish.tcl flow/parasitics.tcl scripts/scale_spef.py \
                           flow/report_timing.tcl flow/report_acs.tcl scripts/clock_report.tcl $(SDC) $(SETTINGS) \
                           $(TOOLS) FORCE
	$(call hash,$(LAYOUT_VERSION))

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha
	IN_DB=$(FINAL_IN) OUT_DB=$@ $(call layout,flow/finish.tcl,$(@D)/finish.log)
	cat $(@D)/checks.rpt
	head -8 $(@D)/acs_loop.rpt
	head -1 $(@D)/scan_shift_setup.rpt

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

PYTHON_EXE   ?= python3
PLATFORM_DIR := $(shell printf 'source $(SETTINGS)\nputs $$platform_dir\n' | tclsh)
LEF_FILES    := $(shell printf 'source $(SETTINGS)\nputs $$lef_files\n' | tclsh)
GDS_MAP      := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

gds: $(BUILD)/final/final.gds

$(BUILD)/final/final.gds: $(BUILD)/final/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final/final.def \
	  $(foreach lef,$(LEF_FILES),--lef $(lef)) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	  --map $(GDS_MAP) --top $(TOP) --out $@ > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The plan of the specification's floorplan section: groups, the cells of
# one group, and the largest distance from a unit's cell to the nearest
# spare of each type. SPARE_STAGE picks the DEF: place, or final for the
# routed layout.
SPARE_GROUPS       := 90
SPARE_MIX          := nand2_2:2,nor2_2:2,nand3_1:1,a21oi_2:1,o21ai_1:1,a22oi_1:1,mux2_2:1,xor2_1:1,inv_2:2,buf_4:1,sdfrbpq_1:1
SPARE_DISTANCE_MAX := 200
SPARE_STAGE        ?= final
SPARE_DEF          := $(BUILD)/$(SPARE_STAGE)/$(SPARE_STAGE).def
SPARE_REPORT        = python3 scripts/spare_report.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                        --groups $(SPARE_GROUPS) --mix $(SPARE_MIX) --max-distance $(SPARE_DISTANCE_MAX) \
                        --clock-port clk --clock-port axi_clk

.PHONY: spare-report spare-report-bad

spare-report: $(BUILD)/$(SPARE_STAGE)/$(SPARE_STAGE).odb scripts/spare_report.py
	$(SPARE_REPORT) $(SPARE_DEF) > $(BUILD)/$(SPARE_STAGE)/spares.rpt; \
	status=$$?; cat $(BUILD)/$(SPARE_STAGE)/spares.rpt; exit $$status

# A copy of the DEF without one group, the first that the insertion places
# (the west end of the southern lane channel on the west side), which the
# report must reject
SPARE_BAD_GROUP := 00

spare-report-bad: $(BUILD)/$(SPARE_STAGE)/$(SPARE_STAGE).odb scripts/spare_report.py tests/spares/drop_group.py
	@mkdir -p $(BUILD)/spares_bad
	python3 tests/spares/drop_group.py $(SPARE_DEF) $(SPARE_BAD_GROUP) $(BUILD)/spares_bad/dropped.def
	@if $(SPARE_REPORT) $(BUILD)/spares_bad/dropped.def > $(BUILD)/spares_bad/spares.rpt; then \
	    cat $(BUILD)/spares_bad/spares.rpt; echo "a DEF without group $(SPARE_BAD_GROUP) passed"; exit 1; \
	else \
	    grep -E 'FAULT|FAIL' $(BUILD)/spares_bad/spares.rpt; \
	    echo "a DEF without group $(SPARE_BAD_GROUP) rejected, as it must be"; \
	fi


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

timing: $(BUILD)/timing/timing_summary.rpt

# Paths of a routed layout by class, at this revision's speed grade, in both
# modes. CLASS_SOURCE names the final folder of another build, such as
# release 1.2's layout timed at the speed grade's clocks.
CLASS_SOURCE ?= $(BUILD)/final
CLASS_DIR    ?= $(BUILD)/classes/$(subst /,_,$(CLASS_SOURCE))

.PHONY: class-report

class-report: $(CLASS_SOURCE)/final.odb flow/report_classes.tcl $(SDC)
	@mkdir -p $(CLASS_DIR)
	for mode in func scan_shift; do \
	  IN_DB=$< SPEF_DIR=$(CLASS_SOURCE)/spef SDC_MODE=$$mode REPORT=$(CLASS_DIR)/$$mode.rpt \
	    $(call layout,flow/report_classes.tcl,$(CLASS_DIR)/$$mode.log) || exit 1; \
	done

$(BUILD)/timing/timing_summary.rpt: $(BUILD)/place/place.odb flow/report_timing.tcl $(SDC)
	@mkdir -p $(@D)
	IN_DB=$< REPORT_DIR=$(@D) $(call layout,flow/report_timing.tcl,$(@D)/timing.log)

# Utilization counts the scan-inserted netlist, before placement buffering.
# The final revision's macros are also compared with the base's.
check-floorplan: $(BUILD)/place/place.odb $(BASE_DEF)
	REVISION=$(FAMILY) BASE_DEF=$(BASE_DEF) IN_DB=$< NETLIST_DEF=$(BUILD)/scan/scan.def \
	  $(call layout,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log) \
	  || { cat $(BUILD)/place/check_floorplan.log; exit 1; }
	cat $(BUILD)/place/check_floorplan.log

# The same check must fail on a placement with a turned macro, moved pins and
# a changed outline, and on one with traded and shortened scan chains
check-floorplan-bad: $(BUILD)/place/place.odb $(BASE_DEF)
	REVISION=$(FAMILY) BASE_DEF=$(BASE_DEF) NETLIST_DEF=$(BUILD)/scan/scan.def \
	  tests/cases/floorplan_bad/run.sh $(BUILD)/place/place.def $(BUILD)/floorplan_bad

picture: $(BUILD)/place/place.png $(BUILD)/final/final.png

$(BUILD)/%.png: $(BUILD)/%.odb scripts/layout_picture.tcl
	LAYOUT_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(dir $@)picture.log 2>&1

# The README's picture of the routed design: 600 pixels wide, quantized to 24
# colours so that it stays small in the repository
doc-picture: $(BUILD)/final/final.odb scripts/layout_picture.tcl
	LAYOUT_DEF=$(BUILD)/final/final.def PICTURE_PNG=$(BUILD)/final/final_600.png PICTURE_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	  > $(BUILD)/final/doc_picture.log 2>&1
	convert $(BUILD)/final/final_600.png -colors 24 PNG8:doc/images/bte_base_routed.png

include scripts/pictures.mk

# Where the lag broadcast and the pass-through run in the final layout
bus-report: $(BUILD)/final/bus_route.rpt

$(BUILD)/final/bus_route.rpt: $(BUILD)/final/final.odb scripts/bus_route.py
	{ echo "Lag broadcast, root to each lane's input registers and on to their loads"; \
	  python3 scripts/bus_route.py $(BUILD)/final/final.def --forward \
	    --sink 'u_sched.g_lane[*].u_lane.lag_re_in[*]$$_DFF_P_/D' \
	    --sink 'u_sched.g_lane[*].u_lane.lag_im_in[*]$$_DFF_P_/D'; \
	  echo; echo "Pass-through, first stage to second stage"; \
	  python3 scripts/bus_route.py $(BUILD)/final/final.def --group 'none' \
	    --sink 'u_passthru.pt_out_*$$_DFF_P_/D'; } > $@.tmp
	mv $@.tmp $@
	cat $@

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

equiv: $(BUILD)/equiv/pass

$(BUILD)/equiv/inputs.sha: $(BUILD)/synth/$(TOP).v $(RTL_LIST) $(RTL_FILES) $(EQUIV_JOB) \
                              $(TOOLS) FORCE
	$(call hash,lanes $(LANES) $(SYNTH_VERSION) $(EQUIV_VERSION))

# $(call equiv_inputs,DIR[,FILES[,NETLIST]]): the reference of the RTL, or
# FILES, the job, and a copy of the synthesized netlist, or NETLIST. The copy
# loses the scan outputs, as the reference does. The placed netlist lists
# scan_out last in its port list, the synthesized one in the middle.
define equiv_inputs
	rm -rf $(1)/in $(1)/pass
	mkdir -p $(1)/in
	$(call reference,$(1)/in/ref.v,$(2))
	cp -r $(BUILD)/synth/stages $(1)/in/st
	perl -0pe 's/,(\s*)scan_out\s*\)/$$1)/; s/\bscan_out,\s*//; s/^(\s*)output \[7:0\] scan_out;/$$1wire [7:0] scan_out;/m' \
	  $(if $(3),$(3),$(BUILD)/synth/$(TOP).v) > $(1)/in/net.v
	grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.v.findings || true
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.v.findings \
	  && echo dont_care || echo free); \
	sed -e "s|@LIBS@|$(JOB_LIBS)|" -e "s|@THREADS@|$(FLOW_THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  $(EQUIV_JOB) > $(1)/job.yaml
endef

# $(call equiv_run,DIR[,FILES[,NETLIST]]): the synthesized netlist, or
# NETLIST, against the RTL, or FILES
define equiv_run
$(call equiv_inputs,$(1),$(2),$(3))
	$(call equivalence,$(1))
	touch $(1)/pass
endef

$(BUILD)/equiv/pass: $(BUILD)/equiv/inputs.sha
	$(call equiv_run,$(@D))

# The last netlist of the CI flow, after scan swap, stitching, spare cells
# and placement repair, against the RTL
.PHONY: equiv-place equiv-place-bad

PLACE_NETLIST := $(BUILD)/equiv_place/place.v

equiv-place: $(BUILD)/equiv_place/pass

$(PLACE_NETLIST): $(BUILD)/place/place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ $(call layout,scripts/write_netlist.tcl,$(@D)/netlist.log)

$(BUILD)/equiv_place/inputs.sha: $(PLACE_NETLIST) $(BUILD)/synth/$(TOP).v $(RTL_LIST) $(RTL_FILES) \
                                 $(EQUIV_JOB) $(TOOLS) FORCE
	$(call hash,lanes $(LANES) $(SYNTH_VERSION) $(LAYOUT_VERSION) $(EQUIV_VERSION))

$(BUILD)/equiv_place/pass: $(BUILD)/equiv_place/inputs.sha
	$(call equiv_run,$(@D),,$(PLACE_NETLIST))

# A copy of the placed netlist in which two Doppler bits of channel 3 trade
# their D inputs must be proved different, not refused
EQUIV_BAD_FIRST  := u_regs.g_chan[3].doppler_value[4]$$_DFFE_PP_
EQUIV_BAD_SECOND := u_regs.g_chan[3].doppler_value[5]$$_DFFE_PP_

equiv-place-bad: $(PLACE_NETLIST) tests/equiv/swap_inputs.py
	@mkdir -p $(BUILD)/equiv_place_bad
	python3 tests/equiv/swap_inputs.py --first '$(EQUIV_BAD_FIRST)' --second '$(EQUIV_BAD_SECOND)' \
	  $(PLACE_NETLIST) $(BUILD)/equiv_place_bad/swapped.v
	$(call equiv_inputs,$(BUILD)/equiv_place_bad,,$(BUILD)/equiv_place_bad/swapped.v)
	$(call equivalence_differs,$(BUILD)/equiv_place_bad)

# The speed grade's netlist against its revision's RTL. The speed patches
# change no register, so the registers pair as they do with the grade's own
# RTL.
ifneq ($(GRADE_OF),)
REVISION_RTL_LIST  := $(SAME_REF_RTL)
REVISION_RTL_FILES  = $(shell sed -e 's/\#.*//' -e 's://.*::' $(REVISION_RTL_LIST) 2>/dev/null)

.PHONY: equiv-revision

equiv-revision: $(BUILD)/equiv_revision/pass

$(BUILD)/equiv_revision/inputs.sha: $(BUILD)/synth/$(TOP).v $(REVISION_RTL_LIST) $(EQUIV_JOB) $(TOOLS) FORCE
	$(call hash,lanes $(LANES) $(SYNTH_VERSION) $(EQUIV_VERSION) $(REVISION_RTL_FILES) \
	  $$(cat $(REVISION_RTL_FILES) | sha256sum))

$(BUILD)/equiv_revision/pass: $(BUILD)/equiv_revision/inputs.sha
	$(call equiv_run,$(@D),$(REVISION_RTL_FILES))
endif

JOB_LIBS = $(shell printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')

# ------------------------------------------------------------------------------
# Sign-off before routing
# ------------------------------------------------------------------------------

early: $(BUILD)/place/place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/place/place.def

# ------------------------------------------------------------------------------
# Scan shift and reset checks
# ------------------------------------------------------------------------------

.PHONY: scan-flush scan-flush-bad reset-x reset-x-bad

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL   := $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Any stage after stitching, such as SCAN_STAGE=route, or any netlist given
# as SCAN_NETLIST
SCAN_STAGE   ?= place
SCAN_DB      ?= $(BUILD)/$(SCAN_STAGE)/$(SCAN_STAGE).odb
SCAN_DIR     := $(BUILD)/scan_flush/$(SCAN_STAGE)
SCAN_NETLIST ?= $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS  ?= $(BUILD)/place/scan_chains.txt
SCAN_BENCH   := tests/scan/scan_flush_tb.sv
SCAN_LENGTHS := awk '{count[$$1]++} END {for (chain in count) printf "+length_%d=%d ", chain, count[chain]}'

$(SCAN_DIR)/$(SCAN_STAGE).v: $(SCAN_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ $(call layout,scripts/write_netlist.tcl,$(@D)/netlist.log)

# $(call scan_flush_run,NETLIST,LOG): the chain report, status of the run
scan_flush_run = mkdir -p $(dir $(2)); lengths=$$($(SCAN_LENGTHS) $(SCAN_CHAINS)); \
  start=$$(date +%s.%N); \
  $(call simulate_netlist,scan_flush_tb,$(SCAN_BENCH) $(1) $(SRAM_MODEL),$$lengths,$(2)); \
  status=$$?; \
  grep -E '^(chain|SCAN FLUSH)' $(2); \
  printf 'netlist %s, %.1f s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc)

scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH)
	@$(call scan_flush_run,$(SCAN_NETLIST),$(SCAN_DIR)/flush.log); \
	[ $$status -eq 0 ] && grep -qx 'SCAN FLUSH PASS' $(SCAN_DIR)/flush.log \
	  || { tail -n 20 $(SCAN_DIR)/flush.log; exit 1; }

# Two chains trade heads in a copy of the netlist, which the flush must reject
scan-flush-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) tests/scan/break_chain.py
	@mkdir -p $(SCAN_DIR)/bad
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/bad/broken.v
	@$(call scan_flush_run,$(SCAN_DIR)/bad/broken.v,$(SCAN_DIR)/bad/flush.log); \
	if [ $$status -ne 0 ] && grep -q '^SCAN FLUSH FAIL: ' $(SCAN_DIR)/bad/flush.log; then \
	    echo "broken netlist rejected, as it must be"; \
	else \
	    tail -n 20 $(SCAN_DIR)/bad/flush.log; echo "broken netlist not rejected"; exit 1; \
	fi

RESET_X_DIR    := $(BUILD)/reset_x
RESET_X_BENCH  := tests/reset_x/reset_x_tb.sv
RESET_X_MODELS := tb/sg13g2_slgcp_1.v $(SRAM_MODEL)
RESET_X_RUNS   := core axi both

# $(call reset_x_runs,FILE_LIST,DIR): one run a reset, from an unknown start;
# leaves the number of failed runs in failed
reset_x_runs = mkdir -p $(2); failed=0; \
  for reset in $(RESET_X_RUNS); do \
    start=$$(date +%s.%N); \
    $(call simulate,reset_x_tb,-f $(1) $(RESET_X_BENCH) $(RESET_X_MODELS),+reset=$$reset,$(2)/$$reset.log); \
    status=$$?; \
    if [ $$status -eq 0 ] && grep -qx 'RESET X PASS' $(2)/$$reset.log; then \
        result=pass; \
    else \
        result=FAIL; failed=$$((failed + 1)); \
    fi; \
    printf '%-5s %-5s %5.1f s  %s\n' $$reset $$result $$(echo "$$(date +%s.%N) - $$start" | bc) \
      "$$(grep -h '^reset ' $(2)/$$reset.log)"; \
  done

reset-x: $(RTL_LIST) $(RTL_FILES) $(RESET_X_BENCH)
	@$(call reset_x_runs,$(RTL_LIST),$(RESET_X_DIR)/rtl); \
	if [ $$failed -ne 0 ]; then tail -n 20 $(RESET_X_DIR)/rtl/*.log; exit 1; fi

# A copy of the RTL in which one AXI flop loses its reset must fail the runs
# that reset the AXI domain, and by the check, not by a build error
reset-x-bad: $(RTL_LIST) $(RTL_FILES) $(RESET_X_BENCH) tests/reset_x/drop_reset.py
	python3 tests/reset_x/drop_reset.py $(RTL_LIST) $(RESET_X_DIR)/bad/rtl
	@$(call reset_x_runs,$(RESET_X_DIR)/bad/rtl/files.f,$(RESET_X_DIR)/bad); \
	if [ $$(grep -lx 'RESET X FAIL' $(RESET_X_DIR)/bad/axi.log $(RESET_X_DIR)/bad/both.log | wc -l) -eq 2 ]; then \
	    echo "unknown outputs of the bad copy found, as they must be"; \
	else \
	    echo "bad copy not rejected"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Published clock latency
# ------------------------------------------------------------------------------

# Mean register arrival of each tree per corner, as published to chip
# integration (specification, Clocking), and the tolerance that both trees
# of both revisions keep. Each SRAM clock pin also leads its own flip-flops
# by at least SRAM_LEAD_MIN at the slow corner.
CLOCK_LATENCY   := slow=1.90 fast=0.80
LATENCY_TOL     := 0.1
SRAM_LEAD_MIN   := 0.75
LATENCY_CHECK    = python3 scripts/check_clock_latency.py $(BUILD)/final/clock.rpt \
                     --clock core_clk --clock axi_clk --tolerance $(LATENCY_TOL) \
                     --sram-report $(BUILD)/final/sram_clock.rpt

.PHONY: check-latency check-latency-bad

check-latency: $(BUILD)/final/final.odb scripts/check_clock_latency.py
	$(LATENCY_CHECK) $(foreach target,$(CLOCK_LATENCY),--target $(target)) --sram-lead-min $(SRAM_LEAD_MIN)

# Targets 0.3 ns early must fail, and so must a lead of 1.5 ns
check-latency-bad: $(BUILD)/final/final.odb scripts/check_clock_latency.py
	@if $(LATENCY_CHECK) --target slow=1.60 --target fast=0.50; then \
	    echo "latency check passed targets 0.3 ns off"; exit 1; \
	else \
	    echo "targets 0.3 ns off rejected, as they must be"; \
	fi
	@if $(LATENCY_CHECK) $(foreach target,$(CLOCK_LATENCY),--target $(target)) --sram-lead-min 1.5; then \
	    echo "latency check passed an SRAM clock lead below 1.5 ns"; exit 1; \
	else \
	    echo "an SRAM clock lead of 1.5 ns rejected, as it must be"; \
	fi

# ------------------------------------------------------------------------------
# Reset assertion
# ------------------------------------------------------------------------------

# Each reset pin to every clear of the routed layout, against the core period
RESET_REPORT   := $(BUILD)/final/reset_assert.rpt
RESET_BAD_DIR  := $(BUILD)/final/reset_assert_bad
RESET_CHECK    := python3 scripts/check_reset_assert.py

.PHONY: reset-assert reset-assert-bad

$(RESET_REPORT): $(BUILD)/final/final.odb flow/report_reset.tcl $(SDC) $(SETTINGS)
	IN_DB=$< SPEF_DIR=$(BUILD)/final/spef REPORT=$@ \
	  $(call layout,flow/report_reset.tcl,$(BUILD)/final/reset_assert.log)

reset-assert: $(RESET_REPORT) scripts/check_reset_assert.py
	$(RESET_CHECK) $(RESET_REPORT)

# A bound 50 ps below the worst arrival must fail, so must a clear moved onto
# a data flip-flop's output, and a layout without its parasitics
reset-assert-bad: $(RESET_REPORT) scripts/check_reset_assert.py tests/cases/reset_assert_bad/break_clear.tcl
	@bound=$$(awk '($$1 == "rst_n" || $$1 == "axi_rst_n") && NF == 5 && $$3 > worst {worst = $$3} \
	  END {printf "%.3f", worst - 0.05}' $(RESET_REPORT)); \
	if $(RESET_CHECK) $(RESET_REPORT) --bound $$bound; then \
	    echo "reset check passed a bound of $$bound ns"; exit 1; \
	else \
	    echo "a bound of $$bound ns rejected, as it must be"; \
	fi
	@mkdir -p $(RESET_BAD_DIR)
	IN_DB=$(BUILD)/final/final.odb OUT_DB=$(RESET_BAD_DIR)/broken.odb OUT_NAME=$(RESET_BAD_DIR)/broken.txt \
	  $(call layout,tests/cases/reset_assert_bad/break_clear.tcl,$(RESET_BAD_DIR)/break.log)
	@IN_DB=$(RESET_BAD_DIR)/broken.odb SPEF_DIR=$(BUILD)/final/spef REPORT=$(RESET_BAD_DIR)/broken.rpt \
	  $(call layout,flow/report_reset.tcl,$(RESET_BAD_DIR)/broken.log)
	@if $(RESET_CHECK) $(RESET_BAD_DIR)/broken.rpt > $(RESET_BAD_DIR)/broken.check; then \
	    cat $(RESET_BAD_DIR)/broken.check; echo "reset check passed a clear on a data net"; exit 1; \
	elif grep -qF "$$(cat $(RESET_BAD_DIR)/broken.txt) is neither" $(RESET_BAD_DIR)/broken.check; then \
	    grep '^FAIL' $(RESET_BAD_DIR)/broken.check; echo "a clear on a data net rejected, as it must be"; \
	else \
	    cat $(RESET_BAD_DIR)/broken.check; echo "reset check failed, but not on the moved clear"; exit 1; \
	fi
	@if (IN_DB=$(BUILD)/final/final.odb SPEF_DIR=$(RESET_BAD_DIR)/no_spef REPORT=$(RESET_BAD_DIR)/no_spef.rpt \
	  $(call layout,flow/report_reset.tcl,$(RESET_BAD_DIR)/no_spef.log)); then \
	    echo "reset report made without parasitics"; exit 1; \
	else \
	    echo "a layout without parasitics rejected, as it must be"; \
	fi

# ------------------------------------------------------------------------------
# Static IR drop at the chip's feed points
# ------------------------------------------------------------------------------

# The chip drops TopVia2 from its own TopMetal2 straps only where they cross
# the block's TopMetal1 pins. Each pitch gets a committed configuration that
# includes the revision's own and feeds the grid at those crossings alone.
IR_PITCHES := 200 600 1500
IR_CONFIGS := $(foreach pitch,$(IR_PITCHES),signoff/ir/$(basename $(notdir $(SIGNOFF)))_tm2_$(pitch).toml)

.PHONY: ir-configs ir-feed

ir-configs: $(BUILD)/final/final.odb scripts/ir_feed_points.py
	@mkdir -p signoff/ir
	for pitch in $(IR_PITCHES); do \
	  python3 scripts/ir_feed_points.py --def $(BUILD)/final/final.def --config $(SIGNOFF) --pitch $$pitch \
	    --out signoff/ir/$(basename $(notdir $(SIGNOFF)))_tm2_$$pitch.toml || exit 1; \
	done

# One partial run a pitch, each in its own folder, since a run empties it
ir-feed: $(BUILD)/final/final.gds
	@mkdir -p build/signoff; status=0; \
	for config in $(IR_CONFIGS); do \
	  out=build/signoff/ir_$(REVISION)_$$(basename $$config .toml | sed 's/.*_tm2_//'); \
	  signoff run $$config --only power,ir -j $(FLOW_THREADS) --out $$out > $$out.log 2>&1 || status=1; \
	  echo "$$config: $$(grep -E 'ir |SIGNOFF' $$out.log | tr -s ' ' | tr '\n' ' ')"; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

include flow/views.mk
include scripts/power.mk
include scripts/mutant.mk
include tests/enable/enable.mk

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Everything to GDS, the project's own checks on the final layout, each with
# its failing case (the spare cells' report among them), the clock report,
# the hand-off views and the sign-off command's whole run, for one revision.
# The own checks run first and stop the target if one fails; the sign-off
# command's verdict is its last line.
.PHONY: signoff signoff-revision signoff-function-final signoff-function-grade own-checks

own-checks: gds
	$(MAKE) --no-print-directory SCAN_STAGE=final scan-flush scan-flush-bad
	$(MAKE) --no-print-directory reset-x reset-x-bad check-floorplan check-floorplan-bad
	$(MAKE) --no-print-directory status-checks enable-case enable-case-bad enable-case-netlist
	$(if $(GRADE_OF),$(MAKE) --no-print-directory class-report)
	$(MAKE) --no-print-directory check-latency check-latency-bad
	$(MAKE) --no-print-directory reset-assert reset-assert-bad
	$(MAKE) --no-print-directory SPARE_STAGE=final spare-report spare-report-bad
	$(if $(GRADE_OF),$(MAKE) --no-print-directory same-function same-function-bad equiv-revision)
	$(if $(GRADE_OF),$(MAKE) --no-print-directory acs-compare acs-compare-mutant)
	cat $(BUILD)/final/checks.rpt $(BUILD)/final/timing_summary.rpt
	sed -n '1,/^$$/p' $(BUILD)/final/clock.rpt

signoff-revision: own-checks views check-views idle-power gate-pulses-bad gate-mutants
	signoff run $(SIGNOFF) --record -j $(FLOW_THREADS) --out build/signoff/bte_$(REVISION)

# Both revisions, base then final, or the levels that SIGNOFF_LEVELS names,
# such as the speed grade's (base_164 final_164). Every one is signed off
# even when an earlier one is not, and the target fails if any does.
SIGNOFF_LEVELS ?= base final

# The revision's patched copy of the sources, where it has one
.PHONY: sources
sources: $(if $(VARIANT_OF),$(ECO_SRC)/patched,$(if $(filter final,$(REVISION)),$(FINAL_SRC)/patched))

signoff:
	@status=0; \
	for revision in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision sources && \
	    $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Synthesis to legal placement, with the stages' own checks, then
# equivalence of the placed netlist, the early sign-off and the spare cells
# of the placed design. The failing case of the equivalence takes about two
# minutes and stays out.
ci-flow: place check-floorplan check-floorplan-bad equiv-place early
	$(MAKE) --no-print-directory SPARE_STAGE=place spare-report spare-report-bad

# Function checks of the sign-off command on the RTL and the bench
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run $(SIGNOFF) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/function_$(REVISION) -j $(FLOW_THREADS)

# The final revision's RTL and bench are the base's with the aiding patches
signoff-function-final:
	$(MAKE) --no-print-directory final-src
	$(MAKE) --no-print-directory REVISION=final signoff-function

model-test:
	python3 tests/test_model.py

# The speed grade's RTL and bench are its revision's with the speed patches
# and the bench's STATUS poll. Its mutant runs take about three minutes each
# and stay out of CI, which keeps CI within 20 minutes; the grade's own ACS
# compare and its mutants run there instead.
signoff-function-grade:
	for revision in $(GRADE_REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision sources && \
	    $(MAKE) --no-print-directory REVISION=$$revision FUNCTION_CHECKS=lock,design,bench,coverage \
	      signoff-function || exit 1; \
	done

# The STATUS polls of both revisions on their RTL, and on a copy without
# the STATUS fix, which they must reject, and the speed grade's STATUS polls
# and ACS compare with its mutants
ci-status:
	$(MAKE) --no-print-directory status-poll status-poll-bad
	$(MAKE) --no-print-directory final-src
	$(MAKE) --no-print-directory REVISION=final status-poll status-poll-bad
	for revision in $(GRADE_REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision sources && \
	    $(MAKE) --no-print-directory REVISION=$$revision status-poll acs-compare acs-compare-mutant || exit 1; \
	done

ci: model-test sram-lockstep sram-lockstep-bad gate-mutants intake-case intake-mutant enable-case enable-case-bad enable-case-final \
    signoff-function signoff-function-final \
    signoff-function-grade \
    ci-status ci-flow

clean:
	rm -rf $(BUILD)

FORCE:
