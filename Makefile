# Maloja-PCE build

CONFIG  := signoff/maloja_pce.toml
THREADS ?= 8
PYTHON  ?= python3

.PHONY: all model-test bench ci-checks signoff early clean

all: place

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/model

# Testbench on the RTL, through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

include flow/flow.mk

# Constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff-early

# Whole sign-off from a clean build
signoff: gds
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/maloja_pce

clean:
	rm -rf build/*
