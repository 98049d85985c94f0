.PHONY: scan-shift four-state slvt-share

scan-shift: $(PLACED_ODB)
	python3 scripts/scan_shift.py $(PLACED_ODB) --out build/checks/scan

four-state:
	bash tests/four_state/run.sh

slvt-share: $(PLACED_ODB)
	openroad -exit -no_splash -python scripts/slvt_share.py $(PLACED_ODB)

# standard-cell leakage by flavour, class and unit at one corner
# (make leakage LEAKAGE_CORNER=TT LEAKAGE_ODB=path.odb)
.PHONY: leakage
LEAKAGE_CORNER ?= SS
LEAKAGE_ODB ?= $(FINAL_ODB)
LEAKAGE_DIR ?= build/checks/leakage

leakage: $(LEAKAGE_ODB)
	mkdir -p $(LEAKAGE_DIR)
	LEAKAGE_INPUT=$(abspath $(LEAKAGE_ODB)) LEAKAGE_CORNER=$(LEAKAGE_CORNER) LEAKAGE_OUT=$(LEAKAGE_DIR)/leakage_$(LEAKAGE_CORNER).txt \
	  openroad -exit -no_splash scripts/leakage.tcl
