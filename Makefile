# dace-dcf build and checks

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF := signoff/dace_dcf.toml
RESULTS := build/flow/results/ihp-sg13g2/dace_dcf/base
export NUM_CORES ?= 8

.PHONY: ci model-test cases bench flow-ci macro-fanin synth place count-cells clean \
        layout eco fill fill-timing layout-targets scan-sim xprop macro-fanin-final signoff-checks signoff formal \
        antenna-gds-bad antenna-gds

# Checks of every landing
ci: model-test bench xprop formal flow-ci macro-fanin antenna-gds-bad

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/cases/gen_cases.py

# Testbench and mutants
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage

# Flow through placement, with the constraint, floorplan and early sign-off checks
flow-ci:
	flow/ci.sh

# No flop with an asynchronous reset in front of a macro pin
macro-fanin:
	@if $(PYTHON) scripts/check_macro_fanin.py tests/cases/macro_fanin_bad.v > build/macro_fanin_bad.log; then \
	  echo "FAIL check_macro_fanin.py passed tests/cases/macro_fanin_bad.v"; exit 1; fi
	@grep "^FAIL" build/macro_fanin_bad.log
	$(PYTHON) scripts/check_macro_fanin.py $(RESULTS)/1_2_yosys.v

# The core takes the held APB request only after req has been high for three core cycles, after showing
# that the proof fails with a longer window, with req free to fall early, and with scan enable on
SBY ?= sby
FORMAL := build/formal
FORMAL_FAILS := long_window free_request scan_enable
formal:
	@mkdir -p $(FORMAL)
	@for task in $(FORMAL_FAILS); do \
	  echo "run  held_request $$task, which must fail"; \
	  $(SBY) -f --prefix $(FORMAL)/held_request formal/held_request.sby $$task > $(FORMAL)/$$task.log 2>&1; \
	  if [ "$$(cut -d' ' -f1 $(FORMAL)/held_request_$$task/status 2>/dev/null)" != FAIL ]; then \
	    echo "FAIL held_request $$task did not fail ($(FORMAL)/$$task.log)"; exit 1; fi; \
	  echo "ok   held_request $$task failed as expected:$$(grep -m1 'failed assertion' $(FORMAL)/$$task.log | sed 's/.* at / /')"; \
	done
	$(SBY) -f --prefix $(FORMAL)/held_request formal/held_request.sby prove
	@grep -q '^PASS' $(FORMAL)/held_request_prove/status || { echo "FAIL held_request prove did not pass"; exit 1; }
	@echo "ok   held_request prove passed"

synth:
	flow/run.sh synth

place:
	flow/run.sh place

count-cells:
	scripts/count_cells.sh

# Full build to a filled GDS, the project's own checks and sign-off, outside CI
OPENROAD_PYTHON := openroad -python -no_splash
FINAL := $(RESULTS)/6_final

# When the ECO stops, or leaves the routed database worse than it found it, the final stage takes the routed
# database as it is, so that the rest of the build and sign-off still run, and make signoff fails at its end.
# The touch-up after the ECO (far antenna diodes, nets that the extraction splits) works the same way: when
# it fails, the final stage takes the ECO's database. The logs of an ECO that was not kept are copied to
# build/eco_failed_logs, since the final stage's restore removes them.
layout:
	@mkdir -p build; rm -f build/eco_failed build/touchup_failed
	flow/run.sh route
	flow/run.sh eco || echo "FAIL the ECO on the routed database stopped (build/flow/logs/ihp-sg13g2/dace_dcf/base/5_4_eco*.log); the final stage took the routed database without it" | tee build/eco_failed
	@if [ ! -e build/eco_failed ]; then \
	  $(PYTHON) flow/eco_accept.py build/flow/logs/ihp-sg13g2/dace_dcf/base $(RESULTS) > build/eco_accept.log 2>&1 \
	    || grep '^FAIL' build/eco_accept.log > build/eco_failed || echo "FAIL eco_accept did not run" > build/eco_failed; \
	  cat build/eco_accept.log; fi
	@if [ -e build/eco_failed ]; then rm -rf build/eco_failed_logs; mkdir -p build/eco_failed_logs; \
	  cp build/flow/logs/ihp-sg13g2/dace_dcf/base/5_4_eco*.log build/eco_failed_logs/ 2>/dev/null; \
	  echo "flow: the ECO's logs are kept in build/eco_failed_logs"; fi
	@if [ ! -e build/eco_failed ]; then \
	  flow/run.sh touchup || echo "FAIL the touch-up of the ECO's database stopped or failed a check (build/flow/touchup_failed.log); the final stage took the ECO's database" | tee build/touchup_failed; fi
	flow/run.sh finish

# Timing ECO on the routed database, handed to the final stage as 6_1_fill.odb
eco:
	flow/run.sh eco

# Wires of nets with less than 0.3 ns of setup slack are kept clear of fill. Grounded fill cost run s16's
# worst path 0.175 ns, so 0.3 ns covers every path that the fill could bring below zero.
FILL_KEEPOUT := build/fill_keepout
FILL_KEEPOUT_RUN = mkdir -p $(FILL_KEEPOUT) && rm -f $(FILL_KEEPOUT)/keepout.txt && \
  DCF_KEEPOUT_ODB=$(FINAL).odb DCF_KEEPOUT_WORK=$(FILL_KEEPOUT) DCF_KEEPOUT_BOXES=$(FILL_KEEPOUT)/keepout.txt \
  DCF_KEEPOUT_SLACK=0.3 openroad -no_splash -exit -threads 2 flow/scripts/fill_keepout.tcl > $(FILL_KEEPOUT)/keepout.log 2>&1 && \
  grep '^keepout:' $(FILL_KEEPOUT)/keepout.log
FILL_RUN = $(PYTHON_EXE) flow/scripts/fill.py $(FINAL).gds $(FINAL)_fill.gds --boxes $(FINAL)_fill_boxes.txt \
  --keepout $(FILL_KEEPOUT)/keepout.txt

fill: layout
	$(FILL_KEEPOUT_RUN) || { tail -5 $(FILL_KEEPOUT)/keepout.log; exit 1; }
	$(FILL_RUN)
	flow/run.sh run RUN_SCRIPT=$(CURDIR)/flow/scripts/fill_odb.tcl RUN_LOG_NAME_STEM=6_fill_odb

# Slack with the metal fill. Sign-off's extraction leaves dbFill shapes out, so the fill is extracted here as
# grounded metal, an upper bound on its capacitance, and timed at the slow and fast corners.
FILL_TIMING := build/fill_timing
fill-timing:
	@mkdir -p $(FILL_TIMING)
	DCF_PARASITICS_ODB=$(FINAL)_filled.odb DCF_PARASITICS_SPEF=$(FILL_TIMING)/grounded_fill.spef DCF_FILL_AS_NET=1 \
	  openroad -no_splash -exit -threads 2 flow/scripts/fill_parasitics.tcl > $(FILL_TIMING)/parasitics.log 2>&1 \
	  || { tail -5 $(FILL_TIMING)/parasitics.log; exit 1; }
	status=0; for corner in slow fast; do \
	  DCF_CORNER=$$corner DCF_TIMING_ODB=$(FINAL).odb DCF_TIMING_SPEF=$(FILL_TIMING)/grounded_fill.spef \
	    openroad -no_splash -exit -threads 2 flow/scripts/fill_timing.tcl > $(FILL_TIMING)/timing_$$corner.log 2>&1 || status=1; \
	  grep -E "^(timing|RESULT|PASS|FAIL)" $(FILL_TIMING)/timing_$$corner.log; \
	done; exit $$status

# Targets that sign-off does not measure, on the final database with sign-off's parasitics, after
# showing that each check fails on a database broken in memory
LAYOUT_INJECTIONS := utilization decap spare tm2 clock_skew clock_slew
layout-targets:
	@$(OPENROAD_PYTHON) scripts/check_layout_targets.py --odb $(FINAL).odb --work build/layout_targets_bad \
	  $(addprefix --inject ,$(LAYOUT_INJECTIONS)) > build/layout_targets_bad.log 2>&1; \
	for check in utilization decap_share spare_distance tm2_wide_spacing clock_skew.core_clk clock_path_slew; do \
	  grep -q "^FAIL $$check" build/layout_targets_bad.log || { echo "FAIL $$check passed an injected fault"; exit 1; }; \
	done; echo "ok   every layout target check fails on its injected fault"
	$(OPENROAD_PYTHON) scripts/check_layout_targets.py --odb $(FINAL).odb \
	  --spef-slow build/signoff/dace_dcf/parasitics/slow_1p08V_125C.spef --spef-fast build/signoff/dace_dcf/parasitics/fast_1p32V_m40C.spef \
	  --gds $(FINAL)_fill.gds --work build/layout_targets

# Shift every scan chain of the final netlist, after showing that a broken chain fails
scan-sim:
	@if $(PYTHON) scripts/scan_shift_sim.py $(FINAL).v --out build/scan_shift_bad --break 0 > build/scan_shift_bad.log 2>&1; then \
	  echo "FAIL scan_shift_sim.py passed a netlist with a broken chain"; exit 1; fi
	@echo "ok   scan_shift_sim.py fails on a broken chain: $$(grep -m1 '^FAIL' build/scan_shift_bad.log)"
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL).v --out build/scan_shift_sim

# No control output unknown after reset, after showing that a register without reset fails
xprop:
	@mkdir -p build
	@if $(PYTHON) scripts/xprop_sim.py --out build/xprop_bad --bad > build/xprop_bad.log 2>&1; then \
	  echo "FAIL xprop_sim.py passed the RTL with a register left without reset"; exit 1; fi
	@echo "ok   xprop_sim.py fails on the RTL with a register left without reset: $$(grep -m1 '^FAIL' build/xprop_bad.log)"
	$(PYTHON) scripts/xprop_sim.py --out build/xprop_sim

# Antenna ratios on the filled GDS with the macros' own wire and gates, which the router's check and
# sign-off's read from the macros' abstracts, after showing that the check fails on a GDS with one gate over
# the limit (tests/cases/antenna_bad_gds.py). The deck takes over half an hour on the full GDS.
ANTENNA_GDS := build/antenna_gds
antenna-gds-bad:
	@mkdir -p $(ANTENNA_GDS)
	@$(PYTHON_EXE) tests/cases/antenna_bad_gds.py $(ANTENNA_GDS)/antenna_bad.gds
	@if $(PYTHON) scripts/check_antenna_gds.py $(ANTENNA_GDS)/antenna_bad.gds --top antenna_bad \
	    --work $(ANTENNA_GDS)/bad --threads 2 > $(ANTENNA_GDS)/bad.log 2>&1; then \
	  echo "FAIL check_antenna_gds.py passed tests/cases/antenna_bad_gds.py's GDS"; exit 1; fi
	@grep -q '^  Ant.b_Metal2 ratio 600.0' $(ANTENNA_GDS)/bad.log || { cat $(ANTENNA_GDS)/bad.log; \
	  echo "FAIL check_antenna_gds.py did not report the bad gate's ratio of 600"; exit 1; }
	@echo "ok   check_antenna_gds.py fails on a gate over the limit: $$(grep -m1 '^FAIL' $(ANTENNA_GDS)/bad.log)"

antenna-gds: antenna-gds-bad
	$(PYTHON) scripts/check_antenna_gds.py $(FINAL)_fill.gds --work $(ANTENNA_GDS)/final --threads $(NUM_CORES)

# Macro-pin reset check on the final netlist, as a target of its own so that -k runs it after a failure
macro-fanin-final:
	$(PYTHON) scripts/check_macro_fanin.py $(FINAL).v

signoff-checks: xprop layout-targets scan-sim bist-sim bist-sim-sdf fill-timing macro-fanin-final antenna-gds

# Fill, run sign-off and every own check, then fail if any of them failed. The fill script writes its GDS
# even when its estimate misses a density rule, so sign-off still runs on it.
signoff: layout
	status=0; \
	rm -f $(FINAL)_fill.gds $(FINAL)_fill_boxes.txt $(FINAL)_filled.odb; \
	$(FILL_KEEPOUT_RUN) || { tail -5 $(FILL_KEEPOUT)/keepout.log; exit 1; }; \
	$(FILL_RUN) || status=1; \
	test -s $(FINAL)_fill.gds || exit 1; \
	flow/run.sh run RUN_SCRIPT=$(CURDIR)/flow/scripts/fill_odb.tcl RUN_LOG_NAME_STEM=6_fill_odb || status=1; \
	signoff run $(SIGNOFF) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) -k --no-print-directory signoff-checks || status=1; \
	if [ -e build/eco_failed ]; then cat build/eco_failed; status=1; fi; \
	if [ -e build/touchup_failed ]; then cat build/touchup_failed; status=1; fi; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/count_cells
include scripts/handoff/handoff.mk
include scripts/bist_sim.mk
