# Doronicum-MLSE build and test entry points
SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
VENV := build/venv
JOBS ?= 8

.PHONY: all ci venv model-test vectors bench signoff-function signoff-early check-floorplan clean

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

# Sign-off groups that need only the sources, with mutants
signoff-function:
	signoff run signoff/mlse_tile.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function-tile
	signoff run signoff/mlse_top.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function-top

# Constraints and taps of each placed level
signoff-early:
	signoff run signoff/mlse_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(JOBS) --out build/signoff/early-tile
	signoff run signoff/mlse_top.toml --early $(TOP_RESULTS)/3_place.odb -j $(JOBS) --out build/signoff/early-top

ci: model-test signoff-function

# The top's functional placement gate waits for the tile chains to be
# stitched, because until then the tiles' scan outputs have no timing arcs.
top-ci-check: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_shift \
	  MLSE_STAGE=$(PLACED) MLSE_MODE=shift
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  MLSE_STAGE=$(PLACED)

flow-ci: tile-check top-ci-check signoff-early

clean:
	rm -rf build/*
