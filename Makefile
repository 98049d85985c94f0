FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp
PYTHON_EXE ?= /opt/eda/bin/python3

SIGNOFF_CONFIG := signoff/link_tx.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test unit bench mutants early ci model picture routed-picture clean signoff

all: place

-include flow/flow.mk
-include flow/records.mk
-include flow/views.mk
-include model/model.mk
-include scripts/checks.mk
-include flow/eco.mk
-include flow/power.mk

test:
	python3 -m pytest -q tests

unit:
	bash tests/unit/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/early

# placement picture for the README, from the placed database
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)

picture: $(PLACED_ODB)
	mkdir -p build/picture
	echo "read_db $(PLACED_ODB); write_def build/picture/placed.def" | openroad -exit -no_splash
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/placed.def runs/placed.png $(PICTURE_LEFS)

# routed picture from the final GDS
routed-picture: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/routed_picture.py $(FINAL_GDS) runs/routed.png

ci:
	bash scripts/ci.sh

# every result from the sources to GDS, then the sign-off command and the own checks
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/*
