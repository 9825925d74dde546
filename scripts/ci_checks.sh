#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : checks run at every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

pool=${CI_THREADS:-14}
dry=${CI_DRY_RUN:-}
logs=build/ci/steps
mkdir -p "$logs"

# The sign-off verdict is in the last line: OPEN and PARTIAL exit 0
signoff_run() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "build/ci/$log.log"
  local status=${PIPESTATUS[0]}
  tail -1 "build/ci/$log.log" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" && [ "$status" -eq 0 ]
}

# ---------------------------------------------------------------- tools present
if [ -z "$dry" ]; then
  for program in signoff verilator openroad klayout make python3; do
    command -v "$program" >/dev/null || { echo "missing program: $program"; exit 1; }
  done
  [ -d "${FLOW_HOME:-/opt/orfs/flow}" ] || { echo "missing flow scripts"; exit 1; }
fi

# ============================================================================
# Steps
# ============================================================================
# Each step names its threads, the steps it waits for, its time in the
# run of two hours that ran them one after another, and its command. A
# step starts once those it waits for have ended, passed or not, as each
# used to run after the one before it. Steps higher in the list go first.
keys=()
declare -A threads after seconds command

step() {
  local key=$1
  keys+=("$key")
  threads[$key]=$2
  after[$key]=$3
  seconds[$key]=$4
  shift 4
  command[$key]=$(printf '%q ' "$@")
}

function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
layout_checks=constrained,sdc,exceptions,placement,macros,grid,routing,slack

# ---------------------------------------------------------------- flow at full size
# The router's results follow its thread count, so the top runs at the
# count of its recorded layout run (t32).
step slice_flow        4  ""                            93    make --no-print-directory slice-final TOOL_THREADS=4
step top_flow          8  "slice_flow"                  5400  make --no-print-directory top-final TOOL_THREADS=8

# ---------------------------------------------------------------- routed layout
step top_layout        4  "top_flow"                    2668  signoff_run sbfd_top.layout signoff/sbfd_top.toml \
  --only $layout_checks --out build/signoff/sbfd_top.layout -j 4

# ---------------------------------------------------------------- function
step slice_function    8  ""                            279   signoff_run sbfd_slice.function signoff/sbfd_slice.toml \
  --only "$function_checks" --out build/signoff/sbfd_slice.function -j 8
step top_function      8  ""                            763   signoff_run sbfd_top.function signoff/sbfd_top.toml \
  --only "$function_checks" --out build/signoff/sbfd_top.function -j 8

# ---------------------------------------------------------------- slice layout
step slice_layout      4  "slice_flow"                  692   signoff_run sbfd_slice.layout signoff/sbfd_slice.toml \
  --only $layout_checks --out build/signoff/sbfd_slice.layout -j 4

# ---------------------------------------------------------------- power for the drop check
step top_power         2  "top_flow"                    450   signoff_run sbfd_top.power signoff/sbfd_top.toml \
  --only power --out build/signoff/sbfd_top.power -j 2

# ---------------------------------------------------------------- constraints before routing
step top_placed_def    1  "top_flow"                    196   make --no-print-directory top-placed-def
step top_early         2  "top_placed_def"              202   signoff_run sbfd_top.early signoff/sbfd_top.toml \
  --early build/sbfd_top/placed.def --out build/signoff/sbfd_top.early -j 2
step slice_early       2  "slice_flow"                  121   signoff_run sbfd_slice.early signoff/sbfd_slice.toml \
  --early build/sbfd_slice/placed.def --out build/signoff/sbfd_slice.early -j 2

# ---------------------------------------------------------------- equivalence and own checks
# The top's own checks read the placed DEF and the power report above,
# and run the flat timing sessions two at a time.
step top_own_checks    4  "top_placed_def top_power"    1200  env TOOL_THREADS=4 FLAT_JOBS=2 \
  TOP_CELL_POWER=build/signoff/sbfd_top.power/power/instances.tsv scripts/own_checks.sh sbfd_top
step top_equivalence   4  "top_flow"                    840   make --no-print-directory equivalence-top TOOL_THREADS=4
step slice_equivalence 4  "slice_flow"                  28    make --no-print-directory equivalence-slice TOOL_THREADS=4
step slice_own_checks  4  "slice_flow"                  11    env TOOL_THREADS=4 scripts/own_checks.sh sbfd_slice

# ---------------------------------------------------------------- withdrawn shape
# Also a step of its own, so that it counts whatever the rest of a
# level's own checks give.
step slice_withdrawn   1  "slice_flow"                  5     scripts/own_checks.sh sbfd_slice withdrawn
step top_withdrawn     1  "top_flow"                    10    scripts/own_checks.sh sbfd_top withdrawn

# ============================================================================
# Schedule
# ============================================================================
# In the dry mode each step sleeps a hundredth of its time, and fails if
# its key is in CI_DRY_FAIL.
declare -A state started process
failed=()
listed=()
busy=0
peak=0
begin=$SECONDS

launch() {
  local key=$1
  state[$key]=running
  started[$key]=$SECONDS
  busy=$((busy + threads[$key]))
  [ $busy -gt $peak ] && peak=$busy
  echo "==== $key: started with ${threads[$key]} threads, $busy of $pool in use ($((SECONDS - begin)) s)"
  if [ -n "$dry" ]; then
    (
      sleep "$(awk -v s="${seconds[$key]}" 'BEGIN { print s / 100 }')"
      echo "dry run of: ${command[$key]}"
      [[ " ${CI_DRY_FAIL:-} " != *" $key "* ]]
    ) >"$logs/$key.log" 2>&1 &
  else
    (eval "${command[$key]}") >"$logs/$key.log" 2>&1 &
  fi
  process[$!]=$key
}

ready() {
  local key=$1 other
  for other in ${after[$key]}; do
    [ "${state[$other]:-}" = done ] || return 1
  done
}

# A step whose key stands in signoff/pending is reported and not counted
finish() {
  local key=$1 status=$2
  local time=$((SECONDS - started[$key]))
  state[$key]=done
  busy=$((busy - threads[$key]))
  echo "==== $key"
  cat "$logs/$key.log"
  if [ "$status" -eq 0 ]; then
    echo "==== $key: pass ($time s)"
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "==== $key: FAIL, listed in signoff/pending ($time s)"
    listed+=("$key")
  else
    echo "==== $key: FAIL ($time s)"
    failed+=("$key")
  fi
}

for key in "${keys[@]}"; do
  state[$key]=waiting
  if [ "${threads[$key]}" -gt "$pool" ]; then
    echo "step $key needs ${threads[$key]} threads, more than the $pool allowed"
    exit 1
  fi
  for other in ${after[$key]}; do
    [ -n "${state[$other]:-}" ] || { echo "step $key waits for $other, which comes later or not at all"; exit 1; }
  done
done

remaining=${#keys[@]}
while [ "$remaining" -gt 0 ]; do
  for key in "${keys[@]}"; do
    if [ "${state[$key]}" = waiting ] && ready "$key" && [ $((busy + threads[$key])) -le "$pool" ]; then
      launch "$key"
    fi
  done
  wait -n -p ended
  status=$?
  finish "${process[$ended]}" "$status"
  unset "process[$ended]"
  remaining=$((remaining - 1))
done

# ---------------------------------------------------------------- verdict
echo "steps took $((SECONDS - begin)) s, at most $peak of $pool threads at once"
[ ${#listed[@]} -gt 0 ] && echo "listed in signoff/pending: ${listed[*]}"
if [ ${#failed[@]} -gt 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
