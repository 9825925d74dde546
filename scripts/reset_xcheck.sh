#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh : known control outputs after reset, from an X start
# ============================================================================
# Usage: reset_xcheck.sh WORK [SLICE_NETLIST [TOP_NETLIST]]
# The RTL top runs in four states from X, each reset held for its minimum
# length, then idles. With a slice netlist the same is done for the slice
# at gate level, and with a top netlist too for the top, whose eight slice
# instances take the slice netlist.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${1:-}
netlist=${2:-}
top_netlist=${3:-}
seconds=${XCHECK_SECONDS:-900}

if [ -z "$work" ]; then
  echo "usage: reset_xcheck.sh WORK [SLICE_NETLIST [TOP_NETLIST]]"
  exit 2
fi

# A netlist named but empty or missing fails, never skips its run.
for index in 2 3; do
  if [ $# -ge $index ] && [ ! -r "${!index}" ]; then
    echo "FAIL no netlist '${!index}'"
    exit 2
  fi
done
mkdir -p "$work"
work=$(cd "$work" && pwd)

run() {
  local name=$1 kind=$2 top=$3 list=$4
  local log=$work/$name.log start status
  start=$(date +%s)
  "$root/tools/simulation.sh" "$kind" "$top" "$list" "$log" "$seconds"
  status=$?
  echo "$name: $(( $(date +%s) - start )) s, exit $status, log $log"
  grep "^XCHECK" "$log" 2>/dev/null
  if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$log"; then
    echo "FAIL X check of $name"
    return 1
  fi
  echo "PASS X check of $name"
}

# RTL top
{
  echo "$root/rtl/sbfd_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/sbfd_pkg\.sv$'
  echo "$root/tb/models/ICGx2_ASAP7_75t_L.sv"
  echo "$root/tb/models/fakeram_256x64.sv"
  echo "$root/tb/xcheck/sbfd_xcheck_tb.sv"
} >"$work/top.f"
run sbfd_top_rtl rtl sbfd_xcheck_tb "$work/top.f"
status=$?

# Slice netlist
if [ -n "$netlist" ]; then
  "$root/scripts/cell_models.sh" "$work/cells.v" || exit 2
  {
    echo "$work/cells.v"
    echo "$root/tb/models/fakeram_256x64.sv"
    realpath "$netlist"
    echo "$root/tb/xcheck/sbfd_slice_xcheck_tb.sv"
  } >"$work/slice.f"
  run sbfd_slice_netlist gate sbfd_slice_xcheck_tb "$work/slice.f" || status=1
fi

# Top netlist
if [ -n "$top_netlist" ]; then
  {
    echo "+define+SBFD_XCHECK_NETLIST"
    echo "$work/cells.v"
    echo "$root/tb/models/fakeram_256x64.sv"
    realpath "$netlist"
    realpath "$top_netlist"
    echo "$root/tb/xcheck/sbfd_xcheck_tb.sv"
  } >"$work/top_netlist.f"
  run sbfd_top_netlist gate sbfd_xcheck_tb "$work/top_netlist.f" || status=1
fi

exit $status
