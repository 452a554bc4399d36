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

flow-ci: tile-check top-place signoff-early

clean:
	rm -rf build/*
