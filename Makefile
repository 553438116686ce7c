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

# What CI runs on every landing: the model, the bench with mutants and the downlink latency check, the flow
# through global placement, the early sign-off of that database and the floorplan check.
# The bench leg and the flow share no file, so they run side by side on half the threads each; both always
# run, and the target fails if either fails. The latency check follows the bench, which ends well before
# the flow.
ci:
	$(MAKE) model-test
	status=0; \
	bench_threads=$$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )); \
	flow_threads=$$(( $(THREADS) - bench_threads > 0 ? $(THREADS) - bench_threads : 1 )); \
	echo "ci: bench and latency check at $$bench_threads threads beside the flow to global placement at $$flow_threads"; \
	{ $(MAKE) bench THREADS=$$bench_threads; leg=$$?; \
	  $(MAKE) check-dl-latency CHECKS_THREADS=$$bench_threads || leg=1; \
	  exit $$leg; } > build/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) gpl FLOW_THREADS=$$flow_threads > build/ci-gpl.log 2>&1 & gpl=$$!; \
	wait $$bench || status=1; \
	cat build/ci-bench.log; \
	wait $$gpl || status=1; \
	cat build/ci-gpl.log; \
	exit $$status
	$(MAKE) early
	$(MAKE) check-floorplan
	@echo "ci: 6 passed, 0 failed"

clean:
	rm -rf build/*
