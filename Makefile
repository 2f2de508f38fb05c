# dace-dcf build and checks

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF := signoff/dace_dcf.toml
export NUM_CORES ?= 8

.PHONY: ci model-test cases bench place early check-floorplan signoff clean

# Checks of every landing
ci: model-test bench place early check-floorplan

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/cases/gen_cases.py

# Testbench and mutants
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants

# Flow through global placement
place:
	flow/run.sh place

clean:
	rm -rf build/flow build/signoff
