# Doronicum-MLSE build and test entry points
SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
VENV := build/venv
JOBS ?= 8

.PHONY: all ci venv model-test vectors bench signoff-function signoff-early check-floorplan clean
.PHONY: scan-shift four-state flat-timing clock-report power-groups targets signoff-tile signoff-top signoff

all: ci

include flow/flow.mk

# Python environment for the model's tests
$(VENV)/.done:
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest numpy
	touch $@

venv: $(VENV)/.done

model-test: venv
	$(VENV)/bin/python -m pytest -q model

vectors: venv
	$(VENV)/bin/python -m model.gen_vectors

bench:
	tb/run_bench.sh

# Sign-off groups that need only the sources, with coverage and mutants
signoff-function:
	signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function-tile
	signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function-top

# Constraints and taps of each placed level
signoff-early:
	signoff run signoff/mlse_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(JOBS) --out build/signoff/early-tile
	signoff run signoff/mlse_top.toml --early $(TOP_RESULTS)/3_place.odb -j $(JOBS) --out build/signoff/early-top

ci: model-test signoff-function

flow-ci: tile-check top-check signoff-early

# Own checks of what the sign-off command does not measure
scan-shift:
	SCAN_STAGE=6_final TOP_DB=$(TOP_ECO_RESULTS)/6_final.odb scripts/scan_shift.sh all

four-state:
	scripts/four_state.sh
	scripts/four_state.sh --netlist

flat-timing:
	scripts/flat_timing.sh

clock-report:
	scripts/clock_tree.sh

power-groups:
	scripts/power_groups.py build/signoff/mlse_tile build/signoff/mlse_top

targets: bench
	scripts/targets.sh --top $(TOP_ECO_RESULTS)/6_final.odb

# Whole sign-off: each level rebuilt to GDS and signed off, the tile first
# because the top reads its views and its run. Every step runs, and the
# target fails at the end if any of them failed.
signoff-tile: tile-final tile-abstract
	signoff run signoff/mlse_tile.toml -j $(JOBS)

signoff-top: top-eco
	signoff run signoff/mlse_top.toml -j $(JOBS)

signoff:
	status=0; \
	for step in signoff-tile signoff-top flat-timing clock-report power-groups scan-shift four-state targets; do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
