# Loop hold ECO sources

PYTHON      ?= python3
ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))

.PHONY: eco-src eco-model-test eco-bench

# Copy the released sources and apply the patches in name order
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl tb model doc tests scripts flow constraints design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  (cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward -i $(CURDIR)/$$patch) || exit 1; \
	done
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Test the patched reference model
eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/model

# Run the patched testbench, without mutants, from the copy, whose design.json names its files
eco-bench: eco-src
	cd $(ECO_SRC) && signoff run $(CURDIR)/eco/signoff/maloja_pce_eco.toml -D release=$(CURDIR) -j $(THREADS) \
	    --only design,bench --out $(CURDIR)/build/eco/signoff-bench
