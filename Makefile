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

# Clock trees, routing, ECO, fill and GDS
gds: final

include signoff/checks.mk

# Whole sign-off of the routed design, then the project's own checks; both always run,
# and the target fails if either fails
signoff: gds
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/maloja_pce || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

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
