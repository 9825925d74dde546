#!/usr/bin/env bash
# ============================================================================
# simulation.sh : one bounded run of the simulator
# ============================================================================
# Usage: simulation.sh rtl|gate TOP FILELIST LOG SECONDS
# Gate netlists run on the cells' functions alone, with their specify
# blocks and timing checks off.
set -uo pipefail

kind=${1:-}
top=${2:-}
list=${3:-}
log=${4:-}
seconds=${5:-}
simulator=${SIMULATOR_EXE:-poppy}

if [ -z "$seconds" ] || [[ ! "$kind" =~ ^(rtl|gate)$ ]]; then
  echo "usage: simulation.sh rtl|gate TOP FILELIST LOG SECONDS"
  exit 2
fi
if ! command -v "$simulator" >/dev/null; then
  echo "FAIL the simulator $simulator is not found"
  exit 2
fi
if [ ! -r "$list" ]; then
  echo "FAIL no file list $list"
  exit 2
fi

options=(sim -f "$list" --top "$top")
if [ "$kind" = gate ]; then
  options+=(-nospecify)
fi

timeout "$seconds" "$simulator" "${options[@]}" >"$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "FAIL the simulation ran past $seconds s" | tee -a "$log"
fi
exit $status
