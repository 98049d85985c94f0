# Hand-off views, written from the final database into VIEWS_DIR. The source
# database and GDS can be named on the command line, for example
# make views VIEWS_SOURCE=path/6_final.odb VIEWS_GDS=path/6_final.gds VIEWS_DIR=path/views
VIEWS_DIR ?= build/views
VIEWS_SOURCE ?= $(FINAL_ODB)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_CORES ?= 2
# the mode files of the database's own sources, a patched copy for an ECO database
VIEWS_SDC_DIR ?= constraints
VIEW_MODES = full half shift
VIEW_CORNERS = SS TT FF

views_path = $(abspath $(VIEWS_DIR))
VIEWS_NETLIST = $(VIEWS_DIR)/link_tx.v
VIEWS_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/link_tx_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/link_tx_$(mode).sdc)
VIEWS_LIB = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/link_tx_$(mode)_$(corner).lib))
VIEWS_READ = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/reports/read_$(mode)_$(corner).txt))

# A Tcl script on the final database with the flow's settings. Its logs and scratch
# files stay in the views folder.
views_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) NUM_CORES=$(VIEWS_CORES) \
	WORK_HOME=$(views_path) RESULTS_DIR=$(views_path) LOG_DIR=$(views_path)/logs \
	REPORTS_DIR=$(views_path)/reports OBJECTS_DIR=$(views_path)/objects \
	FLOW_INPUT=$(abspath $(VIEWS_SOURCE)) VIEWS_DIR=$(views_path) $(3)

.PHONY: views views-check

views: $(VIEWS_DIR)/link_tx.gds $(VIEWS_DIR)/link_tx.odb $(VIEWS_NETLIST) $(VIEWS_DIR)/link_tx_pg.v \
	$(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_READ) $(VIEWS_LIB) $(VIEWS_DIR)/link_tx.lef

$(VIEWS_DIR)/link_tx.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/link_tx.odb: $(VIEWS_SOURCE)
	mkdir -p $(@D)
	cp $< $@

# netlists, and the parasitics of one extraction under each corner's name
$(VIEWS_NETLIST) $(VIEWS_DIR)/link_tx_pg.v $(VIEWS_SPEF) &: $(VIEWS_SOURCE) flow/views_write.tcl flow/load.tcl
	$(call views_run,flow/views_write.tcl,views_write)

# constraints of each mode as read on the final database, written out whole
$(VIEWS_DIR)/link_tx_%.sdc: $(VIEWS_SOURCE) $(VIEWS_SPEF) flow/views_sdc.tcl flow/views_load.tcl flow/load.tcl \
		$(VIEWS_SDC_DIR)/%.sdc $(FLOW_SDC)
	$(call views_run,flow/views_sdc.tcl,views_sdc_$*,VIEWS_MODE=$* FLOW_SDC_DIR=$(abspath $(VIEWS_SDC_DIR)))

# Each mode's constraints are read afresh with the netlist and each corner's parasitics,
# and each timing model is made in a session of one mode and one corner.
define views_timing
$(VIEWS_DIR)/reports/read_$(1)_$(2).txt: $(VIEWS_DIR)/link_tx_$(1).sdc $(VIEWS_NETLIST) $(VIEWS_DIR)/link_tx_$(2).spef \
		flow/views_read.tcl flow/views_load.tcl flow/load.tcl
	$$(call views_run,flow/views_read.tcl,views_read_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2))

$(VIEWS_DIR)/link_tx_$(1)_$(2).lib: $(VIEWS_DIR)/reports/read_$(1)_$(2).txt flow/views_liberty.tcl
	$$(call views_run,flow/views_liberty.tcl,views_liberty_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_timing,$(mode),$(corner)))))

$(VIEWS_DIR)/link_tx.lef: $(VIEWS_SOURCE) flow/views_lef.tcl flow/load.tcl
	$(call views_run,flow/views_lef.tcl,views_lef)

# Own checks of the views. The timing models are held against flat timing of the
# netlist with its parasitics in each mode at each corner, the abstract against the
# pin edges, the free M7 tracks and the GDS, and both netlists, read back, against the
# database. Every check runs, and the target fails if any failed.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check

views-check: $(VIEWS_LIB) $(VIEWS_DIR)/link_tx.lef $(VIEWS_DIR)/link_tx.gds $(VIEWS_DIR)/link_tx.odb \
		$(VIEWS_NETLIST) $(VIEWS_DIR)/link_tx_pg.v
	mkdir -p $(VIEWS_CHECK_DIR)
	rm -f $(VIEWS_CHECK_DIR)/flat_*.txt $(VIEWS_CHECK_DIR)/liberty_*.txt $(VIEWS_CHECK_DIR)/lef.txt $(VIEWS_CHECK_DIR)/pg_*
	failed=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    for role in flat model; do \
	      $(call views_run,scripts/views_check_liberty.tcl,check_liberty_$${mode}_$${corner}_$$role, \
	        VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_ROLE=$$role VIEWS_CHECK_DIR=$(abspath $(VIEWS_CHECK_DIR))) \
	        >/dev/null || { failed=1; echo "liberty check $$mode $$corner: the $$role session failed"; break; }; \
	    done; \
	  done; \
	done; \
	grep -h -e "over " -e "no figure" -e "^note" -e "^PASS" -e "^FAIL" \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/liberty_$(mode)_$(corner).txt)) || failed=1; \
	$(PYTHON_EXE) scripts/views_check_lef.py $(VIEWS_DIR)/link_tx.lef $(VIEWS_DIR)/link_tx.gds \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef >$(VIEWS_CHECK_DIR)/lef.txt 2>&1 || failed=1; \
	cat $(VIEWS_CHECK_DIR)/lef.txt; \
	for role in database pg signal; do \
	  $(call views_run,scripts/views_check_pg.tcl,check_pg_$$role, \
	    VIEWS_ROLE=$$role VIEWS_CHECK_DIR=$(abspath $(VIEWS_CHECK_DIR))) >$(VIEWS_CHECK_DIR)/pg_$$role.log 2>&1 \
	    || { failed=1; echo "netlist check: the $$role session failed"; grep -h -e "^supply pin" -e "ERROR" $(VIEWS_CHECK_DIR)/pg_$$role.log; }; \
	  grep -h -e "^$$role: " $(VIEWS_CHECK_DIR)/pg_$$role.log; \
	done; \
	if cmp -s $(VIEWS_CHECK_DIR)/pg_database.txt $(VIEWS_CHECK_DIR)/pg_pg.txt; then \
	  echo "netlist with supply pins: every instance, connection, supply pin and port of the database"; \
	else \
	  failed=1; echo "netlist with supply pins differs from the database:"; \
	  diff $(VIEWS_CHECK_DIR)/pg_database.txt $(VIEWS_CHECK_DIR)/pg_pg.txt | head -n 10; \
	fi; \
	if grep -v -e "^physical" -e "^supply" $(VIEWS_CHECK_DIR)/pg_database.txt | cmp -s - $(VIEWS_CHECK_DIR)/pg_signal.txt; then \
	  echo "netlist for timing: every instance with signal pins, connection and port of the database"; \
	else \
	  failed=1; echo "netlist for timing differs from the database:"; \
	  grep -v -e "^physical" -e "^supply" $(VIEWS_CHECK_DIR)/pg_database.txt | diff - $(VIEWS_CHECK_DIR)/pg_signal.txt | head -n 10; \
	fi; \
	test $$failed -eq 0
