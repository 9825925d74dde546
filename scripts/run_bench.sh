#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench in Verilator and run every run
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"
files=$(python3 -c "
import json
d = json.load(open('designs/sbfd_top.json'))
print(' '.join(d['files'] + ['tb/models/ICGx2_ASAP7_75t_L.sv'] + d['bench']['files']))")

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sbfd_tb -Mdir "$out/obj" -o sbfd_tb $files >"$out/build.log" 2>&1 \
  || { echo "FAIL testbench build, see $out/build.log"; exit 1; }

status=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  "$out/obj/sbfd_tb" $run +period_ns=0.7407 >"$out/$name.log" 2>&1
  last=$(grep -v '^-' "$out/$name.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/$name.log"; then
    echo "PASS $run"
  else
    echo "FAIL $run: $last"
    status=1
  fi
  grep "^FIGURE" "$out/$name.log" | sed 's/^/     /'
done < <(python3 -c "
import json
for run in json.load(open('designs/sbfd_top.json'))['bench']['plusargs']:
    print(run)")
exit $status
