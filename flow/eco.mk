ECO_BUILD = build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_CONFIG = signoff/link_tx_eco.toml

.PHONY: eco-src eco-synth eco-bench

# patched sources
# Files outside rtl/ and constraints/ are copied only when a patch names them.
ECO_PATCHED_FILES := $(if $(ECO_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES)))
ECO_OTHER_FILES = $(sort $(filter-out rtl/% constraints/%,$(ECO_PATCHED_FILES)))
ECO_INPUTS = $(sort $(wildcard rtl/* constraints/*)) $(ECO_OTHER_FILES) $(ECO_PATCHES)

# The copy is redone only when the content of its inputs changes, as the stages of
# flow.mk are.
$(ECO_BUILD)/stamps/src: $(ECO_INPUTS) flow/eco.mk FORCE
	@mkdir -p $(@D)
	@for file in $(filter-out FORCE,$^); do echo "$$file"; sha256sum <"$$file"; done | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A patch that does not apply exactly (fuzz 0, no reject, not already applied) stops
# the copy, and the last good copy is removed with it.
$(ECO_SOURCE)/applied: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl constraints $(ECO_SOURCE).new/
	$(if $(ECO_OTHER_FILES),cp --parents $(ECO_OTHER_FILES) $(ECO_SOURCE).new/)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(ECO_SOURCE).new <$$patch || exit 1; \
	done
	test -z "$$(find $(ECO_SOURCE).new -name '*.rej' -o -name '*.orig')"
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	touch $@

eco-src: $(ECO_SOURCE)/applied

# synthesis of the patched RTL
# The release's own settings, in a flow folder of its own. The stamps of flow.mk rerun
# synthesis only when the patched files change.
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_CORES ?= 2
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))

eco-synth: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_SYNTH_DIR) FLOW_CORES=$(ECO_SYNTH_CORES) \
	  RTL_FILES='$(ECO_RTL)' SDC_FILE=$(CURDIR)/$(ECO_SOURCE)/constraints/full.sdc

# testbench on the patched RTL
eco-bench: $(ECO_SOURCE)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco_bench

# enable checks at the CK_TX mux, every mode at both corners
# The release database and constraints by default, or any database with the constraints
# that belong to it (ENABLE_CHECKS_SDC_DIR=build/eco/src/constraints). Logs go next to
# the database unless ENABLE_CHECKS_DIR names another folder.
ENABLE_CHECKS_INPUT ?= $(FINAL_ODB)
ENABLE_CHECKS_SDC_DIR ?= constraints
ENABLE_CHECKS_DIR ?= $(dir $(ENABLE_CHECKS_INPUT))
ENABLE_CHECKS_CORES ?= 2
ENABLE_CHECKS = full:slow full:fast half:slow half:fast shift:slow shift:fast

.PHONY: enable-checks
enable-checks: $(ENABLE_CHECKS_INPUT)
	status=0; \
	for run in $(ENABLE_CHECKS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(ORFS) NUM_CORES=$(ENABLE_CHECKS_CORES) run RUN_SCRIPT=$(CURDIR)/flow/report_enable_checks.tcl RUN_LOG_NAME_STEM=enable_checks_$${mode}_$$corner \
	    LOG_DIR=$(abspath $(ENABLE_CHECKS_DIR))/logs REPORTS_DIR=$(abspath $(ENABLE_CHECKS_DIR))/reports \
	    FLOW_INPUT=$(abspath $(ENABLE_CHECKS_INPUT)) FLOW_SDC_DIR=$(abspath $(ENABLE_CHECKS_SDC_DIR)) \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner || status=1; \
	done; \
	exit $$status

# layout stage on the release database
# The cells come from the mux cell study (make eco-cells) on the release database: the
# least rise and fall difference from each source clock pin to CK_TX at SS and FF. HALF
# runs 941 ps phases, twice the 470 ps bound, so its NAND2 takes the fastest flavour for
# the CK_TX insertion limit instead (6.3 ps less at SS than RVT on the release 1.8 build).
ECO_FULL_NAND ?= NAND2x1_ASAP7_75t_L
ECO_HALF_NAND ?= NAND2x1_ASAP7_75t_SL
ECO_SCAN_NAND ?= NAND2x1_ASAP7_75t_SL
ECO_MUX_NAND ?= NAND3x1_ASAP7_75t_SL
# instance:master of a ck_txf root buffer to resize in place, or empty
ECO_ROOT_SWAP ?=
# Stall clock gates that take their SLVT twin in place: those whose subtrees hold CK_TX
# sinks within 12 ps of the latest at SS in FULL and HALF, by the stall gate study on the
# release database of the release 1.8 build (runs/release_1_8.rst, Stall gate study).
# The swap takes about 12 ps off those sinks. The seven gates of release 1.7, named for
# the release 1.6 build, were u_align_gate_leaf_0, _3, _5 and _6 and u_frame_gate_leaf_2,
# _3 and _5.
ECO_GATE_SWAPS ?= u_align_gate_leaf_4 u_align_gate_leaf_6 u_align_gate_leaf_8 u_fetch_gate_leaf_5
ECO_MASTERS = $(ECO_FULL_NAND) $(ECO_HALF_NAND) $(ECO_SCAN_NAND) $(ECO_MUX_NAND) $(ECO_ROOT_SWAP)
ECO_ODB = $(ECO_BUILD)/eco_clock_mux.odb
ECO_FINAL_DIR = $(ECO_BUILD)/final
ECO_FINAL_ODB = $(ECO_FINAL_DIR)/6_final.odb
ECO_FINAL_GDS = $(ECO_FINAL_DIR)/6_final.gds
ECO_ORFS = $(ORFS) LOG_DIR=$(CURDIR)/$(ECO_BUILD)/logs REPORTS_DIR=$(CURDIR)/$(ECO_BUILD)/reports \
	RESULTS_DIR=$(CURDIR)/$(ECO_BUILD)/results

# The route repeats exactly only at one thread count, so the count is part of the stamp.
ECO_ROUTE_CORES ?= 14
$(ECO_BUILD)/stamps/eco_clock_mux $(ECO_ODB): private FLOW_CORES = $(ECO_ROUTE_CORES)

$(ECO_BUILD)/stamps/eco_clock_mux: $(FINAL_ODB) flow/eco_clock_mux.tcl flow/load.tcl flow/config.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(ECO_MASTERS) $(ECO_GATE_SWAPS) $(FLOW_CORES)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_ODB): $(ECO_BUILD)/stamps/eco_clock_mux
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_mux.tcl RUN_LOG_NAME_STEM=eco_clock_mux \
	  ECO_FULL_NAND=$(ECO_FULL_NAND) ECO_HALF_NAND=$(ECO_HALF_NAND) ECO_SCAN_NAND=$(ECO_SCAN_NAND) \
	  ECO_MUX_NAND=$(ECO_MUX_NAND) ECO_ROOT_SWAP='$(ECO_ROOT_SWAP)' ECO_GATE_SWAPS='$(ECO_GATE_SWAPS)' FLOW_INPUT=$(CURDIR)/$(FINAL_ODB) FLOW_OUTPUT=$(CURDIR)/$@

# final database, netlist and GDS, as for the release
$(ECO_BUILD)/stamps/6_1_final: $(ECO_ODB) flow/6_1_final.tcl flow/names.tcl flow/load.tcl flow/config.mk FORCE
	$(content_hash)

$(ECO_FINAL_ODB): $(ECO_BUILD)/stamps/6_1_final
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/6_1_final.tcl RUN_LOG_NAME_STEM=6_1_final \
	  FLOW_INPUT=$(CURDIR)/$(ECO_ODB) FLOW_OUTPUT=$(CURDIR)/$@

$(ECO_FINAL_GDS): $(ECO_FINAL_ODB)
	$(ECO_ORFS) RESULTS_DIR=$(CURDIR)/$(ECO_FINAL_DIR) do-gds

.PHONY: eco-layout eco-final eco-gds eco-cells eco-clocks eco-records eco-enable-checks eco-views eco-picture eco-routed-picture
eco-layout: $(ECO_ODB)
eco-final: $(ECO_FINAL_ODB)
eco-gds: $(ECO_FINAL_GDS)

# study of the mux cells on the release database, FULL and HALF at SS and FF
ECO_CELL_RUNS = full:slow full:fast half:slow half:fast
eco-cells: $(FINAL_ODB)
	for run in $(ECO_CELL_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(ECO_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/flow/eco_mux_cells.tcl RUN_LOG_NAME_STEM=eco_mux_cells_$${mode}_$$corner \
	    FLOW_INPUT=$(CURDIR)/$(FINAL_ODB) FLOW_MODE=$$mode FLOW_CORNER=$$corner || exit 1; \
	done

# insertion and skew of the ECO database, and the records read from it
eco-clocks: $(ECO_FINAL_ODB) $(ECO_SOURCE)/applied
	mkdir -p $(ECO_FINAL_DIR)/reports
	for run in $(FINAL_CLOCK_REPORTS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=final_clocks_$${mode}_$$corner \
	    REPORTS_DIR=$(CURDIR)/$(ECO_FINAL_DIR)/reports FLOW_SDC_DIR=$(abspath $(ECO_SOURCE)/constraints) \
	    FLOW_INPUT=$(CURDIR)/$(ECO_FINAL_ODB) FLOW_MODE=$$mode FLOW_CORNER=$$corner || exit 1; \
	done
	cd $(ECO_FINAL_DIR)/reports && cat $(foreach run,$(FINAL_CLOCK_REPORTS),clocks_$(subst :,_,$(run)).txt) >clocks.txt
	$(call check_clocks,$(ECO_FINAL_DIR)/reports/clocks.txt)

eco-records: $(ECO_FINAL_ODB) $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory rate-switch-sta clock-table RECORD_INPUT=$(ECO_FINAL_ODB) \
	  RECORD_DIR=$(ECO_BUILD)/records RECORD_SDC_DIR=$(ECO_SOURCE)/constraints

eco-enable-checks: $(ECO_FINAL_ODB) $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory enable-checks ENABLE_CHECKS_INPUT=$(ECO_FINAL_ODB) \
	  ENABLE_CHECKS_SDC_DIR=$(ECO_SOURCE)/constraints

# hand-off views of the ECO database and their checks
eco-views: $(ECO_FINAL_GDS) $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory views views-check VIEWS_SOURCE=$(ECO_FINAL_ODB) VIEWS_GDS=$(ECO_FINAL_GDS) \
	  VIEWS_DIR=$(ECO_BUILD)/views VIEWS_SDC_DIR=$(ECO_SOURCE)/constraints

# stall gate study: the CK_TX latency behind each stall gate, then the named gates swapped
# to SLVT in memory, with the latest sink and worst slacks before and after (make -j4
# eco-gate-study). The ECO database by default, or any routed database with the patched
# constraints.
GATE_STUDY_INPUT ?= $(ECO_FINAL_ODB)
GATE_STUDY_DIR ?= $(ECO_BUILD)/gate_study
GATE_STUDY_GATES ?= $(ECO_GATE_SWAPS)
GATE_STUDY_RUNS = full_slow half_slow full_fast half_fast
.PHONY: eco-gate-study
eco-gate-study: $(foreach run,$(GATE_STUDY_RUNS),$(GATE_STUDY_DIR)/gate_study_$(run).txt)

$(GATE_STUDY_DIR)/gate_study_%.txt: $(ECO_SOURCE)/applied FORCE
	mkdir -p $(@D)
	$(ECO_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/flow/eco_gate_study.tcl RUN_LOG_NAME_STEM=gate_study_$* \
	  LOG_DIR=$(abspath $(@D)) REPORTS_DIR=$(abspath $(@D)) FLOW_INPUT=$(abspath $(GATE_STUDY_INPUT)) \
	  FLOW_SDC_DIR=$(abspath $(ECO_SOURCE)/constraints) FLOW_MODE=$(firstword $(subst _, ,$*)) \
	  FLOW_CORNER=$(lastword $(subst _, ,$*)) GATE_STUDY_GATES='$(GATE_STUDY_GATES)'

# routed picture of the mux site, from the ECO's GDS
eco-picture: $(ECO_FINAL_GDS)
	$(PYTHON_EXE) scripts/routed_picture.py $(ECO_FINAL_GDS) runs/clock_mux_eco.png 114 72 132 86

eco-routed-picture: $(ECO_FINAL_GDS)
	$(PYTHON_EXE) scripts/routed_picture.py $(ECO_FINAL_GDS) runs/release_1_2_routed.png
