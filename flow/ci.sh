#!/usr/bin/env bash
# dace-dcf flow check through placement
set -euo pipefail

project_dir=$(cd "$(dirname "$0")/.." && pwd)
cd "$project_dir"
export NUM_CORES=8
variant=${FLOW_VARIANT:-base}
work_home=$project_dir/build/flow
results=$work_home/results/ihp-sg13g2/dace_dcf/$variant
objects=$work_home/objects/ihp-sg13g2/dace_dcf/$variant
placed=$results/3_place.odb
openroad=${OPENROAD_EXE:-openroad}
started=$(date +%s)

step() {
  echo "ci: $* ($(( $(date +%s) - started )) s)"
}

# Build from scratch, through detailed placement.
step "cleaning the $variant build"
flow/run.sh clean_all FLOW_VARIANT="$variant" > /dev/null
for stage in synth floorplan place; do
  step "running $stage"
  flow/run.sh "$stage" FLOW_VARIANT="$variant" > "$work_home/ci_$stage.log" 2>&1 || {
    tail -30 "$work_home/ci_$stage.log"
    echo "ci: FAIL $stage, see $work_home/ci_$stage.log"
    exit 1
  }
done
test -f "$placed"

# Check the macros and the supply connections.
step "checking macros and supplies"
flow/run.sh run FLOW_VARIANT="$variant" RUN_SCRIPT="$project_dir/flow/scripts/check_layout.tcl" \
  DCF_CHECK_ODB="$placed" | grep -E '^(ok|FAIL|check_layout)'

# Check each mode's constraints. An endpoint is unconstrained when no sign-off mode times it.
for mode in func shift mbist flow; do
  step "checking the $mode constraints"
  flow/run.sh run FLOW_VARIANT="$variant" RUN_SCRIPT="$project_dir/flow/scripts/check_constraints.tcl" \
    DCF_CHECK_ODB="$placed" DCF_CHECK_SDC="$project_dir/flow/sdc/dace_dcf_$mode.sdc" \
    DCF_CHECK_UNCONSTRAINED="$objects/unconstrained_$mode.txt" | grep -E '^(ok|FAIL|info|check_constraints)'
done
untimed=$(sort "$objects/unconstrained_func.txt" | comm -12 - <(sort "$objects/unconstrained_shift.txt") \
  | comm -12 - <(sort "$objects/unconstrained_mbist.txt"))
if [ -n "$untimed" ]; then
  echo "$untimed" | head -20
  echo "ci: FAIL $(echo "$untimed" | wc -l) endpoints are unconstrained in every mode"
  exit 1
fi
echo "ok   every endpoint is constrained in some mode"

# Hold the placed design and the settings to the floorplan and scan targets.
step "checking the floorplan and scan targets"
"$openroad" -python -no_splash scripts/check_floorplan.py --odb "$placed" --config flow/config.mk 2>&1 \
  | grep -E '^(ok|FAIL|check_floorplan|[a-z -]+$)'

# The check must refuse a setting that breaks a target.
step "checking that a wrong setting fails"
bad_case=tests/cases/floorplan_signal_layer.mk
if "$openroad" -python -no_splash scripts/check_floorplan.py --odb "$placed" --config flow/config.mk \
    --config "$bad_case" > "$work_home/ci_bad_case.log" 2>&1; then
  echo "ci: FAIL check_floorplan.py passed $bad_case"
  exit 1
fi
grep -q "^FAIL MAX_ROUTING_LAYER" "$work_home/ci_bad_case.log"
echo "ok   check_floorplan.py fails on $bad_case: $(grep -m1 '^FAIL' "$work_home/ci_bad_case.log")"

# Sign-off's early checks of the constraints on the placed database.
step "running signoff --early"
signoff run "${SIGNOFF_CONFIG:-signoff/dace_dcf.toml}" --early "$placed"

step "done"
