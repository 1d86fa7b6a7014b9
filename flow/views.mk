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

# Corners with a published latency, which the shift models and every
# standalone SDC keep to
SDC_CORNERS   := $(foreach item,$(CLOCK_LATENCY),$(firstword $(subst =, ,$(item))))

FUNC_MODELS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_func_$(corner).lib)
SHIFT_MODELS  := $(foreach corner,$(SDC_CORNERS),$(VIEWS)/$(TOP)_scan_shift_$(corner).lib)
STANDALONE    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(SDC_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))

VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
              $(FUNC_MODELS) $(SHIFT_MODELS) $(STANDALONE)

.PHONY: views check-views check-views-sdc check-views-sdc-bad check-views-sdc-plain-bad \
        check-views-liberty check-views-liberty-bad publish-abstract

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

# $(call liberty_model,MODE): the model of one mode at the corner of the stem
liberty_model = VIEW_MODE=$(1) VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/liberty.sdc IN_DB=$(VIEWS_SOURCE)/final.odb \
                  IN_SPEF=$< OUT_LIB=$@ $(call layout,flow/views_liberty.tcl,$(VIEW_WORK)/liberty_$(1)_$*.log)

LIBERTY_INPUTS := $(VIEWS)/$(TOP)_%.spef $(VIEW_WORK)/liberty.sdc $(VIEWS_SOURCE)/final.odb \
                  flow/views_liberty.tcl $(SETTINGS)

$(VIEWS)/$(TOP)_func_%.lib: $(LIBERTY_INPUTS)
	$(call liberty_model,func)

$(VIEWS)/$(TOP)_scan_shift_%.lib: $(LIBERTY_INPUTS)
	$(call liberty_model,scan_shift)

# ------------------------------------------------------------------------------
# Standalone constraints
# ------------------------------------------------------------------------------

# One plain SDC a mode and corner, with the published latency of the corner
# in its numbers. A corner without a published latency stops the generator.
standalone_sdc = tclsh scripts/standalone_sdc.tcl $(SDC) $(1) $@ $(filter $*=%,$(CLOCK_LATENCY))

$(VIEWS)/$(TOP)_func_%.sdc: $(SDC) scripts/standalone_sdc.tcl
	@mkdir -p $(@D)
	$(call standalone_sdc,func)

$(VIEWS)/$(TOP)_scan_shift_%.sdc: $(SDC) scripts/standalone_sdc.tcl
	@mkdir -p $(@D)
	$(call standalone_sdc,scan_shift)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-views: check-views-sdc check-views-sdc-bad check-views-sdc-plain-bad check-views-liberty \
             check-views-liberty-bad

# $(call port_slacks,SDC,MODE,CORNER,NAME): port slacks of the hand-off
# netlist at one corner under one SDC, into $(VIEW_WORK)/check/NAME.rpt
port_slacks = mkdir -p $(VIEW_WORK)/check; \
  IN_NETLIST=$(VIEWS)/$(TOP).v IN_SPEF=$(VIEWS)/$(TOP)_$(3).spef VIEW_SDC=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
  OUT_REPORT=$(VIEW_WORK)/check/$(4).rpt $(call layout,flow/views_sdc_check.tcl,$(VIEW_WORK)/check/$(4).log)

# $(call compare_slacks,REFERENCE,NAME): the slacks of NAME against those of
# REFERENCE, into $(VIEW_WORK)/check/compare_NAME.rpt
compare_slacks = python3 scripts/compare_port_slacks.py $(VIEW_WORK)/check/$(1).rpt \
  $(VIEW_WORK)/check/$(2).rpt $(VIEW_WORK)/check/$(2).log \
  --tolerance $(PORT_SLACK_TOLERANCE) > $(VIEW_WORK)/check/compare_$(2).rpt

# The standalone SDC counts from the published latency and the project's
# from the measured mean arrival, which each tree keeps within 0.1 ns of
# it: 0.1 ns with the late derate, and 15 ps of reading
PORT_SLACK_TOLERANCE := 0.12

check-views-sdc: $(VIEWS)/$(TOP).v $(foreach corner,$(SDC_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) $(STANDALONE) \
    flow/views_sdc_check.tcl scripts/compare_port_slacks.py scripts/check_plain_sdc.py
	@mkdir -p $(VIEW_WORK)/check
	python3 scripts/check_plain_sdc.py $(STANDALONE)
	@for mode in $(VIEW_MODES); do for corner in $(SDC_CORNERS); do \
	  $(call port_slacks,$(SDC),$$mode,$$corner,project_$${mode}_$$corner) && \
	  $(call port_slacks,$(VIEWS)/$(TOP)_$${mode}_$$corner.sdc,$$mode,$$corner,standalone_$${mode}_$$corner) && \
	  $(call compare_slacks,project_$${mode}_$$corner,standalone_$${mode}_$$corner); \
	  status=$$?; echo "$$mode $$corner: $$(tail -1 $(VIEW_WORK)/check/compare_standalone_$${mode}_$$corner.rpt)"; \
	  [ $$status -eq 0 ] || exit 1; \
	done; done

# A functional SDC whose latency is 0.3 ns off must be rejected at its corner
check-views-sdc-bad: check-views-sdc
	@for item in $(CLOCK_LATENCY); do \
	  corner=$${item%%=*}; \
	  late=$$(echo $$item | awk -F= '{ printf "%s=%.2f", $$1, $$2 + 0.3 }'); \
	  tclsh scripts/standalone_sdc.tcl $(SDC) func $(VIEW_WORK)/check/bad_func_$$corner.sdc $$late > /dev/null || exit 1; \
	  $(call port_slacks,$(VIEW_WORK)/check/bad_func_$$corner.sdc,func,$$corner,bad_func_$$corner); \
	  if $(call compare_slacks,project_func_$$corner,bad_func_$$corner); then \
	    echo "latency $$late passed"; exit 1; \
	  elif grep -q ' ns against ' $(VIEW_WORK)/check/compare_bad_func_$$corner.rpt; then \
	    echo "latency $$late rejected, as it must be: $$(tail -1 $(VIEW_WORK)/check/compare_bad_func_$$corner.rpt)"; \
	  else \
	    echo "latency $$late failed without a slack fault"; exit 1; \
	  fi; \
	done

# A copy of the slow functional SDC with Tcl control flow added must fail
# the plain SDC check
check-views-sdc-plain-bad: $(VIEWS)/$(TOP)_func_slow.sdc scripts/check_plain_sdc.py
	@mkdir -p $(VIEW_WORK)/check
	@{ cat $<; printf 'if {[info exists ::env(SDC_CORNER)]} {\n  set_clock_latency 0.80 [all_clocks]\n}\n'; } \
	  > $(VIEW_WORK)/check/bad_plain.sdc
	@if python3 scripts/check_plain_sdc.py $(VIEW_WORK)/check/bad_plain.sdc > $(VIEW_WORK)/check/plain_bad.rpt; then \
	  echo "an SDC with an if block passed"; exit 1; \
	elif grep -q "'if' is no SDC command" $(VIEW_WORK)/check/plain_bad.rpt; then \
	  echo "an SDC with an if block rejected, as it must be: $$(tail -1 $(VIEW_WORK)/check/plain_bad.rpt)"; \
	else \
	  echo "an SDC with an if block failed, but not on the if"; exit 1; \
	fi

LIBERTY_PORTS = python3 scripts/liberty_ports.py --limits $(VIEW_LIMITS) \
                  $(foreach latency,$(CLOCK_LATENCY),--latency $(latency))

check-views-liberty: $(FUNC_MODELS) $(SHIFT_MODELS) scripts/liberty_ports.py
	@mkdir -p $(VIEW_WORK)/check
	$(LIBERTY_PORTS) $(foreach corner,$(VIEW_CORNERS),--view func:$(corner)=$(VIEWS)/$(TOP)_func_$(corner).lib) \
	  $(foreach corner,$(SDC_CORNERS),--view scan_shift:$(corner)=$(VIEWS)/$(TOP)_scan_shift_$(corner).lib) \
	  > $(VIEW_WORK)/check/liberty_ports.rpt || { cat $(VIEW_WORK)/check/liberty_ports.rpt; exit 1; }
	cat $(VIEW_WORK)/check/liberty_ports.rpt

# The slow model of each mode given as its fast one must be rejected
check-views-liberty-bad: $(VIEWS)/$(TOP)_func_slow.lib $(VIEWS)/$(TOP)_scan_shift_slow.lib scripts/liberty_ports.py
	@mkdir -p $(VIEW_WORK)/check
	@for mode in $(VIEW_MODES); do \
	  if $(LIBERTY_PORTS) --view $$mode:slow=$(VIEWS)/$(TOP)_$${mode}_slow.lib \
	      --view $$mode:fast=$(VIEWS)/$(TOP)_$${mode}_slow.lib > $(VIEW_WORK)/check/liberty_ports_bad_$$mode.rpt; then \
	    echo "slow $$mode model passed as the fast one"; exit 1; \
	  elif grep -q "^FAIL $$mode .* fast .* slow$$" $(VIEW_WORK)/check/liberty_ports_bad_$$mode.rpt; then \
	    echo "slow $$mode model as the fast one rejected, as it must be: $$(tail -1 $(VIEW_WORK)/check/liberty_ports_bad_$$mode.rpt)"; \
	  else \
	    echo "slow $$mode model as the fast one failed without a corner fault"; exit 1; \
	  fi; \
	done
