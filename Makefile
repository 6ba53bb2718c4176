# Kingcup-CLU build: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/kingcup_clu.toml
SIGNOFF_CORES ?= 8

.PHONY: all tables cases model-test bench mutants early ci signoff clean

all: place

# Generated tables and bench cases
tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/kingcup_model.py --self-test
	$(PYTHON) model/gen_tables.py --check
	$(PYTHON) model/gen_cases.py --check

# Function checks by the sign-off command
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

early: build/kingcup_clu/7_place.odb
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early build/kingcup_clu/7_place.odb --out build/signoff/early

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk

# Continuous integration: function checks, flow through placement, early sign-off
ci: model-test mutants place check-floorplan early

# Full sign-off from a clean checkout
signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/kingcup_clu build/signoff
