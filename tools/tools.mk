# ==============================================================================
# tools.mk
# Command lines of synthesis, layout and equivalence
# ==============================================================================

# Versions go into the stage hashes, so a new tool redoes its stages
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,OUT_DIR)
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(LANES) $(SYNTH_THREADS) $(RTL_LIST) \
               > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG); the script takes its files from the environment
layout = laypnr -exit -no_splash -threads $(FLOW_THREADS) $(1) \
           > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call place_options,SEED): the placer's own option for the seed of its
# random choices, which OpenROAD's global placement has no option for
place_options = -random_seed $(1)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call reference,OUT_FILE[,FILES]): the RTL, or FILES, as the checker's reference, without the
# scan outputs that the netlist of a later stage rewires
reference = gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G LANES=$(LANES) \
              --remove-port scan_out --hierarchical --findings $(1).findings -o $(1) $(if $(2),$(2),$(RTL_FILES))

# $(call equivalence,WORK_DIR): the checker refuses links and inputs in its
# own folder, so it runs in the real folder with its inputs in in/
equivalence = cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
                status=$$?; tail -5 eqcheck.log; exit $$status

# $(call equivalence_differs,WORK_DIR): passes only where the checker proves
# a difference (exit 1 with its verdict line). No answer (2) or a refused
# input (3 to 5) fails, as does a proof of equivalence.
equivalence_differs = cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
                        status=$$?; grep -E 'Found difference|Verdict:' eqcheck.log; \
                        if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' eqcheck.log; then \
                          echo "the changed netlist was proved different, as it must be"; \
                        else \
                          tail -5 eqcheck.log; echo "the changed netlist was not proved different (exit $$status)"; exit 1; \
                        fi

EQUIV_JOB = tools/eqcheck_job.yaml
