#!/usr/bin/env bash
# dace-dcf flow driver
set -euo pipefail

flow_dir=$(cd "$(dirname "$0")" && pwd)
project_dir=$(dirname "$flow_dir")
if [ $# -lt 1 ]; then
  echo "usage: flow/run.sh STAGE [VARIABLE=value ...]" >&2
  echo "  STAGE is an ORFS target: synth floorplan place cts route finish, or clean_all" >&2
  exit 2
fi
stage=$1
shift

# Run make from the build folder, so that nothing is written into the ORFS installation.
work_home=${WORK_HOME:-$project_dir/build/flow}
mkdir -p "$work_home"
cd "$work_home"
echo "flow: $stage in $work_home"

# A stage target keeps the stages of an earlier run in this build folder whose inputs have the same
# content (flow/stamps.py), so that a fresh checkout does not build them again. FLOW_STAMPS=0 leaves
# the folder to make alone.
variant=${FLOW_VARIANT:-base}
key_args=()
for arg in "$@"; do
  case $arg in
    FLOW_VARIANT=*) variant=${arg#FLOW_VARIANT=} ;;
    *) key_args+=("$arg") ;;
  esac
done
stamps=(python3 "$flow_dir/stamps.py")
case $stage in
  synth|floorplan|place|cts|grt|route|eco|touchup|finish) use_stamps=${FLOW_STAMPS:-1} ;;
  *) use_stamps=0 ;;
esac
export NUM_CORES=${NUM_CORES:-8}
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$flow_dir/config.mk"
      WORK_HOME="$work_home" NUM_CORES="$NUM_CORES")

# The ECO on the routed database is a stage of its own between routing and the final stage. It writes
# the final stage's input, 6_1_fill.odb, and a copy of it, 5_4_eco_final.odb, that the touch-up reads.
# The touch-up (flow/scripts/touchup.tcl) is the stage after it: when it passes, its database replaces
# 6_1_fill.odb; when it fails, the ECO's copy does.
results_dir="$work_home/results/ihp-sg13g2/dace_dcf/$variant"
if [ "$stage" = eco ]; then
  "$flow_dir/run.sh" route "$@"
fi
if [ $use_stamps = 1 ]; then
  "${stamps[@]}" restore "$work_home" "$variant" "${key_args[@]}"
fi
status=0
if [ "$stage" = eco ]; then
  eco_odb="$work_home/results/ihp-sg13g2/dace_dcf/$variant/6_1_fill.odb"
  eco_spef="$work_home/results/ihp-sg13g2/dace_dcf/$variant/eco_after.spef"
  eco_copy="$results_dir/5_4_eco_final.odb"
  if [ $use_stamps = 1 ] && [ -f "$eco_odb" ] && [ -f "$eco_spef" ]; then
    echo "flow: eco kept"
    # A build folder from before the touch-up stage holds the ECO's database without the copy; no
    # touch-up has written 6_1_fill.odb there.
    if [ ! -f "$eco_copy" ]; then
      cp "$eco_odb" "$eco_copy"
    fi
  else
    rm -f "$eco_odb" "$eco_spef" "$eco_copy"
    "${orfs[@]}" run RUN_SCRIPT="$flow_dir/scripts/eco_extract.tcl" RUN_LOG_NAME_STEM=5_4_eco_extract "$@" || status=$?
    if [ $status = 0 ]; then
      "${orfs[@]}" run RUN_SCRIPT="$flow_dir/scripts/eco_shift.tcl" RUN_LOG_NAME_STEM=5_4_eco_shift "$@" || status=$?
    fi
    if [ $status = 0 ]; then
      "${orfs[@]}" run RUN_SCRIPT="$flow_dir/scripts/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco "$@" || status=$?
    fi
    if [ $status = 0 ]; then
      "${orfs[@]}" run RUN_SCRIPT="$flow_dir/scripts/eco_route.tcl" RUN_LOG_NAME_STEM=5_4_eco_route "$@" || status=$?
    fi
    # When the antenna repair stops, hand over the ECO's routed database without it; sign-off's antenna
    # check then reads what is left.
    if [ $status = 0 ] && ! "${orfs[@]}" run RUN_SCRIPT="$flow_dir/scripts/eco_antenna.tcl" \
                             RUN_LOG_NAME_STEM=5_4_eco_antenna "$@"; then
      echo "flow: the ECO's antenna repair stopped (5_4_eco_antenna.log); the ECO goes on without it"
      "${orfs[@]}" run RUN_SCRIPT="$flow_dir/scripts/eco_antenna.tcl" RUN_LOG_NAME_STEM=5_4_eco_antenna_none \
        DCF_ANTENNA_ROUNDS=0 "$@" || status=$?
    fi
    [ -f "$eco_odb" ] && [ -f "$eco_spef" ] || status=1
    if [ $status = 0 ]; then
      cp "$eco_odb" "$eco_copy"
    else
      rm -f "$eco_odb" "$eco_spef"
    fi
  fi
elif [ "$stage" = touchup ]; then
  touchup_odb="$results_dir/5_5_touchup.odb"
  eco_copy="$results_dir/5_4_eco_final.odb"
  if [ $use_stamps = 1 ] && [ -f "$touchup_odb" ]; then
    echo "flow: touchup kept"
  elif [ ! -f "$eco_copy" ]; then
    echo "flow: the touch-up has no ECO database ($eco_copy)" >&2
    status=1
  else
    rm -f "$results_dir"/5_5_touchup*
    "${orfs[@]}" run RUN_SCRIPT="$flow_dir/scripts/touchup.tcl" RUN_LOG_NAME_STEM=5_5_touchup "$@" || status=$?
    if [ $status = 0 ] && [ -f "$touchup_odb" ]; then
      cp "$touchup_odb" "$results_dir/6_1_fill.odb"
    else
      status=1
      rm -f "$touchup_odb" "$results_dir/5_5_touchup_unchecked.odb"
      cp "$eco_copy" "$results_dir/6_1_fill.odb"
      # The next stage's restore deletes the failed stage's log with its results; keep a copy.
      cp "$work_home/logs/ihp-sg13g2/dace_dcf/$variant/5_5_touchup.log" "$work_home/touchup_failed.log" || true
      if [ -f "$results_dir/5_5_touchup_routed.odb" ]; then
        mv "$results_dir/5_5_touchup_routed.odb" "$work_home/touchup_failed_routed.odb"
      fi
    fi
  fi
elif [ $use_stamps = 1 ]; then
  # Build and record one stage at a time, so that a run stopped part way keeps what it finished.
  for step in synth floorplan place cts grt route finish; do
    "${orfs[@]}" "$step" "$@" || { status=$?; break; }
    "${stamps[@]}" record "$work_home" "$variant" "${key_args[@]}" > /dev/null || { status=1; break; }
    [ "$step" = "$stage" ] && break
  done
else
  "${orfs[@]}" "$stage" "$@" || status=$?
fi
if [ $use_stamps = 1 ]; then
  "${stamps[@]}" record "$work_home" "$variant" "${key_args[@]}" || status=1
fi
exit $status
