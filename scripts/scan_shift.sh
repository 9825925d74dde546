#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a level's gate netlist
# ============================================================================
# Usage: scan_shift.sh LEVEL WORK NETLIST [NETLIST..]
# The first netlist holds LEVEL; further ones give the modules it
# instantiates, such as the slice under the top. The chains are traced in
# the netlists, and the bench shifts a pattern through all of them at once
# in the shift mode.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
level=${1:-}
work=${2:-}
shift 2 2>/dev/null
netlists=("$@")
seconds=${SCAN_SHIFT_SECONDS:-1800}

if [ -z "$level" ] || [ -z "$work" ] || [ ${#netlists[@]} -eq 0 ]; then
  echo "usage: scan_shift.sh LEVEL WORK NETLIST [NETLIST..]"
  exit 2
fi
for netlist in "${netlists[@]}"; do
  if [ ! -r "$netlist" ]; then
    echo "FAIL no netlist $netlist"
    exit 2
  fi
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
log=$work/scan_shift.log

# Chains
if ! python3 "$root/scripts/scan_chains.py" "${netlists[@]}" --top "$level" --bench "$work" \
     | tee "$work/chains.txt"; then
  exit 1
fi
if ! grep -q "^all .* scan flops are on the chains" "$work/chains.txt"; then
  echo "FAIL the chains of $level were not traced"
  exit 1
fi

# Cell models
"$root/scripts/cell_models.sh" "$work/cells.v" || exit 2

# File list
{
  echo "+incdir+$work"
  echo "$work/cells.v"
  echo "$root/tb/models/fakeram_256x64.sv"
  printf '%s\n' "$(realpath "${netlists[@]}")"
  echo "$root/tb/scan/sbfd_scan_tb.sv"
} >"$work/files.f"

# Shift
start=$(date +%s)
"$root/tools/simulation.sh" gate sbfd_scan_tb "$work/files.f" "$log" "$seconds"
status=$?
echo "simulation: $(( $(date +%s) - start )) s, exit $status, log $log"
grep "^SCAN" "$log" 2>/dev/null

if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$log"; then
  echo "FAIL scan shift of $level"
  exit 1
fi
echo "PASS scan shift of $level"
