# ==============================================================================
# views.mk
# Hand-off views of a revision, and their checks
# ==============================================================================

# Included by the Makefile after TOP, BUILD, SDC and CLOCK_LATENCY. The views
# of a revision are built from its final stage; VIEWS_SOURCE names another
# folder that holds final.odb and final.gds.
VIEWS_SOURCE  ?= $(BUILD)/final
VIEWS         := $(BUILD)/views
VIEW_WORK     := $(VIEWS)/work
VIEW_CORNERS  := slow typical fast
VIEW_MODES    := func scan_shift
VIEW_LIMITS   ?= signoff/bte_base.limits.toml
PUBLISHED_LEF := views/$(TOP).lef

VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)

.PHONY: views check-views check-views-sdc check-views-sdc-bad check-views-liberty \
        check-views-liberty-bad publish-abstract

views: $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Layout, abstract and netlist
# ------------------------------------------------------------------------------

$(VIEWS)/$(TOP).gds: $(VIEWS_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(VIEWS_SOURCE)/final.odb flow/views_lef.tcl $(SETTINGS)
	@mkdir -p $(VIEW_WORK)
	IN_DB=$< OUT_LEF=$@ $(call layout,flow/views_lef.tcl,$(VIEW_WORK)/lef.log)

$(VIEWS)/$(TOP).v: $(VIEWS_SOURCE)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(VIEW_WORK)
	IN_DB=$< OUT_NETLIST=$@ $(call layout,scripts/write_netlist.tcl,$(VIEW_WORK)/netlist.log)

# The committed abstract, which sign-off compares with every revision's own
publish-abstract: $(VIEWS)/$(TOP).lef
	@mkdir -p $(dir $(PUBLISHED_LEF))
	cp $< $(PUBLISHED_LEF)

# ------------------------------------------------------------------------------
# Parasitics and timing models
# ------------------------------------------------------------------------------

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) &: $(VIEWS_SOURCE)/final.odb \
    flow/views_spef.tcl flow/parasitics.tcl scripts/scale_spef.py $(SETTINGS)
	@mkdir -p $(VIEW_WORK)
	IN_DB=$< SPEF_DIR=$(VIEW_WORK)/spef $(call layout,flow/views_spef.tcl,$(VIEW_WORK)/spef.log)
	for corner in $(VIEW_CORNERS); do mv $(VIEW_WORK)/spef/$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef; done

# The models' constraints drop the driving cell, which write_timing_model
# would count into every arc from an input
$(VIEW_WORK)/liberty.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEW_WORK)/liberty.sdc $(VIEWS_SOURCE)/final.odb \
    flow/views_liberty.tcl $(SETTINGS)
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/liberty.sdc IN_DB=$(VIEWS_SOURCE)/final.odb IN_SPEF=$< OUT_LIB=$@ \
	  $(call layout,flow/views_liberty.tcl,$(VIEW_WORK)/liberty_$*.log)

# ------------------------------------------------------------------------------
# Standalone constraints
# ------------------------------------------------------------------------------

$(VIEWS)/$(TOP)_%.sdc: $(SDC) scripts/standalone_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/standalone_sdc.tcl $(SDC) $* $@ $(CLOCK_LATENCY)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-views: check-views-sdc check-views-sdc-bad check-views-liberty check-views-liberty-bad

# $(call port_slacks,SDC,MODE,NAME): port slacks of the hand-off netlist at
# the slow corner under one SDC, into $(VIEW_WORK)/check/NAME.rpt
port_slacks = mkdir -p $(VIEW_WORK)/check; \
  IN_NETLIST=$(VIEWS)/$(TOP).v IN_SPEF=$(VIEWS)/$(TOP)_slow.spef VIEW_SDC=$(1) VIEW_MODE=$(2) \
  OUT_REPORT=$(VIEW_WORK)/check/$(3).rpt $(call layout,flow/views_sdc_check.tcl,$(VIEW_WORK)/check/$(3).log)

# Published latency against the measured trees, a few ps at most
PORT_SLACK_TOLERANCE := 0.015

check-views-sdc: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_slow.spef $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) \
    flow/views_sdc_check.tcl scripts/compare_port_slacks.py
	@for mode in $(VIEW_MODES); do \
	  $(call port_slacks,$(SDC),$$mode,project_$$mode) && \
	  $(call port_slacks,$(VIEWS)/$(TOP)_$$mode.sdc,$$mode,standalone_$$mode) && \
	  python3 scripts/compare_port_slacks.py $(VIEW_WORK)/check/project_$$mode.rpt \
	    $(VIEW_WORK)/check/standalone_$$mode.rpt $(VIEW_WORK)/check/standalone_$$mode.log \
	    --tolerance $(PORT_SLACK_TOLERANCE) > $(VIEW_WORK)/check/compare_$$mode.rpt; \
	  status=$$?; echo "mode $$mode: $$(tail -1 $(VIEW_WORK)/check/compare_$$mode.rpt)"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# A standalone SDC whose slow latency is 0.1 ns off must be rejected
check-views-sdc-bad: check-views-sdc
	@late=$$(echo '$(CLOCK_LATENCY)' | tr ' ' '\n' | \
	  awk -F= '{ if ($$1 == "slow") printf "slow=%.2f ", $$2 + 0.1; else printf "%s ", $$0 }'); \
	echo "latency $$late"; \
	tclsh scripts/standalone_sdc.tcl $(SDC) func $(VIEW_WORK)/check/bad_func.sdc $$late
	@$(call port_slacks,$(VIEW_WORK)/check/bad_func.sdc,func,bad_func); \
	if python3 scripts/compare_port_slacks.py $(VIEW_WORK)/check/project_func.rpt \
	    $(VIEW_WORK)/check/bad_func.rpt $(VIEW_WORK)/check/bad_func.log \
	    --tolerance $(PORT_SLACK_TOLERANCE) > $(VIEW_WORK)/check/compare_bad_func.rpt; then \
	  echo "latency 0.1 ns off passed"; exit 1; \
	else \
	  echo "latency 0.1 ns off rejected, as it must be: $$(tail -1 $(VIEW_WORK)/check/compare_bad_func.rpt)"; \
	fi

LIBERTY_PORTS = python3 scripts/liberty_ports.py --limits $(VIEW_LIMITS) \
                  $(foreach latency,$(CLOCK_LATENCY),--latency $(latency))

check-views-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) scripts/liberty_ports.py
	@mkdir -p $(VIEW_WORK)/check
	$(LIBERTY_PORTS) $(foreach corner,$(VIEW_CORNERS),--view $(corner)=$(VIEWS)/$(TOP)_$(corner).lib) \
	  > $(VIEW_WORK)/check/liberty_ports.rpt || { cat $(VIEW_WORK)/check/liberty_ports.rpt; exit 1; }
	cat $(VIEW_WORK)/check/liberty_ports.rpt

# The slow model given as the fast one must be rejected
check-views-liberty-bad: $(VIEWS)/$(TOP)_slow.lib scripts/liberty_ports.py
	@mkdir -p $(VIEW_WORK)/check
	@if $(LIBERTY_PORTS) --view slow=$(VIEWS)/$(TOP)_slow.lib --view fast=$(VIEWS)/$(TOP)_slow.lib \
	    > $(VIEW_WORK)/check/liberty_ports_bad.rpt; then \
	  echo "slow model passed as the fast one"; exit 1; \
	else \
	  echo "slow model as the fast one rejected, as it must be: $$(tail -1 $(VIEW_WORK)/check/liberty_ports_bad.rpt)"; \
	fi
