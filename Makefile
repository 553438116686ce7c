# Maloja-PCE build

CONFIG  := signoff/maloja_pce.toml

# Stages run one at a time: detailed routing takes most of the machine's memory
.NOTPARALLEL:

THREADS ?= 8
PYTHON  ?= python3
SIGNOFF_FLAGS ?=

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
include flow/eco_hold.mk
include flow/eco_open.mk
include flow/views.mk

# Constraints and taps of the globally placed design
early: gpl
	signoff run $(CONFIG) -j $(THREADS) --early $(GPL_ODB) --out build/signoff-early

# Clock trees, routing, ECO, fill and GDS; the hand-off views with make views
gds: final

include signoff/checks.mk
include scripts/picture.mk

# Whole sign-off of the routed design, with the project's own checks and the hand-off views beside it
# (none of them routes); all three always run, and the target fails if any fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: gds
	status=0; \
	$(MAKE) -k checks > build/checks.log 2>&1 & checks=$$!; \
	$(MAKE) views > build/views.log 2>&1 & views=$$!; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/maloja_pce || status=1; \
	wait $$checks || status=1; \
	cat build/checks.log; \
	wait $$views || status=1; \
	tail -n 20 build/views.log; \
	exit $$status

# What CI runs on every landing: the model, the bench with mutants, the flow through global placement,
# the early sign-off of that database and the floorplan check
ci:
	$(MAKE) model-test
	$(MAKE) bench
	$(MAKE) gpl FLOW_THREADS=$(THREADS)
	$(MAKE) early
	$(MAKE) check-floorplan
	@echo "ci: 5 passed, 0 failed"

clean:
	rm -rf build/*
