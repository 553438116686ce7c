# Maloja-PCE build

CONFIG  := signoff/maloja_pce.toml
THREADS ?= 8
PYTHON  ?= python3

.PHONY: all model-test bench unit-tests ci gds signoff early clean

all: place

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/model

# Testbench on the RTL, with mutants and coverage, through the sign-off command
bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-bench

# Unit testbenches
unit-tests:
	for unit in control sample_fifos orbit ul_corrector dl_tracker; do sh tests/unit/$$unit/run.sh || exit 1; done

include flow/flow.mk

# Constraints and taps of the placed design
early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff-early

# Routing, GDS and the whole sign-off follow the placement stage; their scripts are not written yet
gds: place
	@echo "gds: the flow ends at placement, routing and GDS stages are not written yet"; exit 1

# Whole sign-off from a clean build
signoff: gds
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/maloja_pce

# What CI runs on every landing: the model, the bench with mutants, the flow through placement,
# the early sign-off of the placed design and the floorplan check
ci:
	$(MAKE) model-test
	$(MAKE) bench
	$(MAKE) place FLOW_THREADS=$(THREADS)
	$(MAKE) early
	$(MAKE) check-floorplan
	@echo "ci: 5 passed, 0 failed"

clean:
	rm -rf build/*
