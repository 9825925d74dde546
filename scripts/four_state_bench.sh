#!/usr/bin/env bash
# ============================================================================
# four_state_bench.sh : one testbench run in four-state simulation
# ============================================================================
# Usage: four_state_bench.sh RUN WORK [TOP_NETLIST SLICE_NETLIST]
# RUN is one entry of the bench's plusargs in designs/sbfd_top.json. Without
# netlists the RTL runs; with them the top's netlist runs with the slice
# netlist under its eight slice instances, on the kit's cell models.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
run=${1:-}
work=${2:-}
shift 2 2>/dev/null
netlists=("$@")
seconds=${GATE_BENCH_SECONDS:-7200}

if [ -z "$run" ] || [ -z "$work" ] || { [ ${#netlists[@]} -ne 0 ] && [ ${#netlists[@]} -ne 2 ]; }; then
  echo "usage: four_state_bench.sh RUN WORK [TOP_NETLIST SLICE_NETLIST]"
  exit 2
fi
for netlist in "${netlists[@]}"; do
  if [ ! -r "$netlist" ]; then
    echo "FAIL no netlist '$netlist'"
    exit 2
  fi
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
log=$work/$name.log

# File list
# The first clock's period follows the run's own plusargs, as the
# sign-off's bench runs add it.
period=$(python3 -c "
import json
print(json.load(open('$root/designs/sbfd_top.json'))['clocks'][0]['period_ns'])") || exit 2
{
  for word in $run +period_ns=$period; do
    echo "$word"
  done
  echo "$root/rtl/sbfd_pkg.sv"
  if [ ${#netlists[@]} -eq 0 ]; then
    python3 -c "
import json
design = json.load(open('$root/designs/sbfd_top.json'))
for path in design['files'][1:]:
    print('$root/' + path)"
    echo "$root/tb/models/ICGx2_ASAP7_75t_L.sv"
  else
    "$root/scripts/cell_models.sh" "$work/cells.v" >&2 || exit 2
    echo "$work/cells.v"
    realpath "${netlists[@]}"
  fi
  python3 -c "
import json
for path in json.load(open('$root/designs/sbfd_top.json'))['bench']['files']:
    print('$root/' + path)"
} >"$work/$name.f" || exit 2

# Run
kind=rtl
if [ ${#netlists[@]} -ne 0 ]; then
  kind=gate
fi
start=$(date +%s)
"$root/tools/simulation.sh" "$kind" sbfd_tb "$work/$name.f" "$log" "$seconds"
status=$?
echo "$kind $run: $(( $(date +%s) - start )) s, exit $status, log $log"
grep "^FIGURE\|^RUN\|^ERROR" "$log" 2>/dev/null | head -20

last=$(grep "^BENCH" "$log" 2>/dev/null | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "FAIL $kind $run"
  exit 1
fi
echo "PASS $kind $run"
