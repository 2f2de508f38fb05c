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
exec make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$flow_dir/config.mk" \
  WORK_HOME="$work_home" NUM_CORES="${NUM_CORES:-8}" "$stage" "$@"
