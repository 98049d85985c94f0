POWER_BUILD = build/power
POWER_ODB = $(POWER_BUILD)/power_recovery.odb
POWER_FINAL_DIR = $(POWER_BUILD)/final
POWER_FINAL_ODB = $(POWER_FINAL_DIR)/6_final.odb
POWER_FINAL_GDS = $(POWER_FINAL_DIR)/6_final.gds
POWER_SIGNOFF_CONFIG = signoff/link_tx_power.toml
POWER_ORFS = $(ORFS) LOG_DIR=$(CURDIR)/$(POWER_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(POWER_BUILD)/reports \
	RESULTS_DIR=$(CURDIR)/$(POWER_BUILD)/results

# six timing sessions side by side
POWER_SESSION_CORES ?= 2

.PHONY: power-recovery power-final power-gds power-clocks power-records power-enable-checks power-views \
	power-leakage eco-leakage power-picture power-routed-picture

# threshold swaps on the ECO database, with the ECO's constraints
$(POWER_BUILD)/stamps/power_recovery: $(ECO_FINAL_ODB) $(ECO_BUILD)/stamps/src flow/power_recovery.tcl \
	flow/power_worker.tcl flow/extract.tcl flow/load.tcl flow/names.tcl flow/config.mk FORCE
	$(content_hash)

$(POWER_ODB): $(POWER_BUILD)/stamps/power_recovery $(ECO_SOURCE)/applied
	$(POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=power_recovery \
	  FLOW_INPUT=$(CURDIR)/$(ECO_FINAL_ODB) FLOW_SDC_DIR=$(CURDIR)/$(ECO_SOURCE)/constraints \
	  POWER_DIR=$(CURDIR)/$(POWER_BUILD)/stage POWER_SESSION_CORES=$(POWER_SESSION_CORES) FLOW_OUTPUT=$(CURDIR)/$@

# final database, netlist and GDS, as for the release
$(POWER_BUILD)/stamps/6_1_final: $(POWER_ODB) flow/6_1_final.tcl flow/names.tcl flow/load.tcl flow/config.mk FORCE
	$(content_hash)

$(POWER_FINAL_ODB): $(POWER_BUILD)/stamps/6_1_final
	$(POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/6_1_final.tcl RUN_LOG_NAME_STEM=6_1_final \
	  FLOW_INPUT=$(CURDIR)/$(POWER_ODB) FLOW_OUTPUT=$(CURDIR)/$@

$(POWER_FINAL_GDS): $(POWER_FINAL_ODB)
	$(POWER_ORFS) RESULTS_DIR=$(CURDIR)/$(POWER_FINAL_DIR) do-gds

power-recovery: $(POWER_ODB)
power-final: $(POWER_FINAL_ODB)
power-gds: $(POWER_FINAL_GDS)

# insertion, skew and CK_TX phases, enable checks and views, as for the ECO database
power-clocks: $(POWER_FINAL_ODB) $(ECO_SOURCE)/applied
	mkdir -p $(POWER_FINAL_DIR)/reports
	for run in $(FINAL_CLOCK_REPORTS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=final_clocks_$${mode}_$$corner \
	    REPORTS_DIR=$(CURDIR)/$(POWER_FINAL_DIR)/reports FLOW_SDC_DIR=$(abspath $(ECO_SOURCE)/constraints) \
	    FLOW_INPUT=$(CURDIR)/$(POWER_FINAL_ODB) FLOW_MODE=$$mode FLOW_CORNER=$$corner || exit 1; \
	done
	cd $(POWER_FINAL_DIR)/reports && cat $(foreach run,$(FINAL_CLOCK_REPORTS),clocks_$(subst :,_,$(run)).txt) >clocks.txt
	$(call check_clocks,$(POWER_FINAL_DIR)/reports/clocks.txt)

power-records: $(POWER_FINAL_ODB) $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory rate-switch-sta clock-table RECORD_INPUT=$(POWER_FINAL_ODB) \
	  RECORD_DIR=$(POWER_BUILD)/records RECORD_SDC_DIR=$(ECO_SOURCE)/constraints

power-enable-checks: $(POWER_FINAL_ODB) $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory enable-checks ENABLE_CHECKS_INPUT=$(POWER_FINAL_ODB) \
	  ENABLE_CHECKS_SDC_DIR=$(ECO_SOURCE)/constraints

power-views: $(POWER_FINAL_GDS) $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory views views-check VIEWS_SOURCE=$(POWER_FINAL_ODB) VIEWS_GDS=$(POWER_FINAL_GDS) \
	  VIEWS_DIR=$(POWER_BUILD)/views VIEWS_SDC_DIR=$(ECO_SOURCE)/constraints

# standard-cell leakage at the three corners, before and after the swaps
LEAKAGE_CORNERS = SS TT FF

eco-leakage: $(ECO_FINAL_ODB)
	for corner in $(LEAKAGE_CORNERS); do \
	  $(MAKE) --no-print-directory leakage LEAKAGE_ODB=$(ECO_FINAL_ODB) LEAKAGE_CORNER=$$corner \
	    LEAKAGE_DIR=$(ECO_BUILD)/leakage || exit 1; \
	done

power-leakage: $(POWER_FINAL_ODB)
	for corner in $(LEAKAGE_CORNERS); do \
	  $(MAKE) --no-print-directory leakage LEAKAGE_ODB=$(POWER_FINAL_ODB) LEAKAGE_CORNER=$$corner \
	    LEAKAGE_DIR=$(POWER_BUILD)/leakage || exit 1; \
	done

# routed picture of the recovered layout for the README
power-routed-picture: $(POWER_FINAL_GDS)
	$(PYTHON_EXE) scripts/routed_picture.py $(POWER_FINAL_GDS) runs/release_1_8_routed.png
