# =============================================================================
# spares.mk
# Spare cells taken by a metal-only ECO
# =============================================================================

# The report on the ECO's routed DEF must list as used exactly the spares
# that the ECO's own report names. With --all-free it must reject that DEF
# and pass the start's, where every spare is still free.
SPARE_ECO_DB     ?= $(BUILD)/final/final.odb
SPARE_START_DB   ?= $(START_BUILD)/final/final.odb
SPARE_ECO_RECORD ?= $(BUILD)/metal_eco/eco.rpt
SPARE_USED_DIR   ?= $(BUILD)/spares_used

.PHONY: spare-report-used spare-report-used-bad

ifneq ($(ECO_OF),)

# Spare names as the ECO's report lists them, one a line
spare_eco_cells = grep -oE '^ +spare_g[0-9]+_[a-z0-9_]+' $(SPARE_ECO_RECORD) | tr -d ' ' | sort

spare-report-used: $(SPARE_ECO_DB) scripts/spare_report.py
	@mkdir -p $(SPARE_USED_DIR)
	@$(SPARE_REPORT) $(SPARE_ECO_DB:.odb=.def) > $(SPARE_USED_DIR)/spares.rpt; status=$$?; \
	cat $(SPARE_USED_DIR)/spares.rpt; [ $$status -eq 0 ] || exit 1; \
	expected=$$($(spare_eco_cells)); \
	used=$$(sed -n '/^Used spares:$$/,/^$$/p' $(SPARE_USED_DIR)/spares.rpt | awk '$$1 ~ /^spare_g/ {print $$1}' | sort); \
	if [ -z "$$expected" ]; then echo "no spare named in $(SPARE_ECO_RECORD)"; exit 1; fi; \
	if [ "$$used" != "$$expected" ]; then \
	    echo "used spares: $$(echo $$used)"; echo "the ECO took: $$(echo $$expected)"; exit 1; \
	fi; \
	echo "used spares match the ECO: $$(echo $$used)"

spare-report-used-bad: $(SPARE_ECO_DB) $(SPARE_START_DB) scripts/spare_report.py
	@mkdir -p $(SPARE_USED_DIR)
	@if $(SPARE_REPORT) --all-free $(SPARE_START_DB:.odb=.def) > $(SPARE_USED_DIR)/start_all_free.rpt 2>&1; then \
	    echo "every spare of the start's DEF free"; \
	else \
	    grep -E 'FAULT|FAIL|spare_report' $(SPARE_USED_DIR)/start_all_free.rpt; \
	    echo "--all-free rejected the start's DEF"; exit 1; \
	fi
	@if $(SPARE_REPORT) --all-free $(SPARE_ECO_DB:.odb=.def) > $(SPARE_USED_DIR)/all_free.rpt 2>&1; then \
	    cat $(SPARE_USED_DIR)/all_free.rpt; echo "the ECO's DEF passed --all-free"; exit 1; \
	fi; \
	expected=$$($(spare_eco_cells)); \
	rejected=$$(sed -n 's/^FAULT: \(spare_g[^ ]*\) is used$$/\1/p' $(SPARE_USED_DIR)/all_free.rpt | sort); \
	if [ -z "$$expected" ] || [ "$$rejected" != "$$expected" ]; then \
	    cat $(SPARE_USED_DIR)/all_free.rpt; echo "the ECO took: $$(echo $$expected)"; exit 1; \
	fi; \
	grep -E 'FAULT|FAIL' $(SPARE_USED_DIR)/all_free.rpt; \
	echo "the ECO's DEF rejected by --all-free, as it must be"

else

spare-report-used spare-report-used-bad:
	@echo "$@ runs on a metal-only ECO's revision ($(ECO_REVISIONS))"; exit 1

endif
