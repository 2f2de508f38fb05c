# dace-dcf build and checks

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF := signoff/dace_dcf.toml
RESULTS := build/flow/results/ihp-sg13g2/dace_dcf/base
export NUM_CORES ?= 8

.PHONY: ci model-test cases bench flow-ci macro-fanin synth place count-cells clean

# Checks of every landing
ci: model-test bench flow-ci macro-fanin

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/cases/gen_cases.py

# Testbench and mutants
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants

# Flow through placement, with the constraint, floorplan and early sign-off checks
flow-ci:
	flow/ci.sh

# No flop with an asynchronous reset in front of a macro pin
macro-fanin:
	@if $(PYTHON) scripts/check_macro_fanin.py tests/cases/macro_fanin_bad.v > build/macro_fanin_bad.log; then \
	  echo "FAIL check_macro_fanin.py passed tests/cases/macro_fanin_bad.v"; exit 1; fi
	@grep "^FAIL" build/macro_fanin_bad.log
	$(PYTHON) scripts/check_macro_fanin.py $(RESULTS)/1_2_yosys.v

synth:
	flow/run.sh synth

place:
	flow/run.sh place

count-cells:
	scripts/count_cells.sh

clean:
	rm -rf build/flow build/signoff build/count_cells
