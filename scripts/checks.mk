.PHONY: scan-shift four-state slvt-share

scan-shift: $(PLACED_ODB)
	python3 scripts/scan_shift.py $(PLACED_ODB) --out build/checks/scan

four-state:
	bash tests/four_state/run.sh

slvt-share: $(PLACED_ODB)
	openroad -exit -no_splash -python scripts/slvt_share.py $(PLACED_ODB)
