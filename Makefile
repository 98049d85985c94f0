FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/link_tx.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test unit bench mutants early ci signoff model clean

all: place

-include flow/flow.mk
-include model/model.mk

test:
	python3 -m pytest -q tests

unit:
	bash tests/unit/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/early

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
