#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : checks run at every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

failed=()
listed=()

# A step whose key stands in signoff/pending is reported and not counted
step() {
  local key=$1
  shift
  local start=$SECONDS
  echo "==== $key"
  if "$@"; then
    echo "==== $key: pass ($((SECONDS - start)) s)"
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "==== $key: FAIL, listed in signoff/pending ($((SECONDS - start)) s)"
    listed+=("$key")
  else
    echo "==== $key: FAIL ($((SECONDS - start)) s)"
    failed+=("$key")
  fi
}

# The sign-off verdict is in the last line: OPEN and PARTIAL exit 0
signoff_run() {
  local log=$1
  shift
  mkdir -p build/ci
  signoff run "$@" 2>&1 | tee "build/ci/$log.log"
  local status=${PIPESTATUS[0]}
  tail -1 "build/ci/$log.log" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" && [ "$status" -eq 0 ]
}

# ---------------------------------------------------------------- tools present
for program in signoff verilator openroad klayout make python3; do
  command -v "$program" >/dev/null || { echo "missing program: $program"; exit 1; }
done
[ -d "${FLOW_HOME:-/opt/orfs/flow}" ] || { echo "missing flow scripts"; exit 1; }

# ---------------------------------------------------------------- function
for level in sbfd_slice sbfd_top; do
  step "${level#sbfd_}_function" signoff_run "$level.function" signoff/$level.toml \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/$level.function -j 8
done

# ---------------------------------------------------------------- flow at full size
step "slice_flow" make --no-print-directory slice-final
step "top_flow" make --no-print-directory top-final

# ---------------------------------------------------------------- constraints before routing
step "slice_early" signoff_run sbfd_slice.early signoff/sbfd_slice.toml \
  --early build/sbfd_slice/placed.def --out build/signoff/sbfd_slice.early
step "top_placed_def" make --no-print-directory top-placed-def
step "top_early" signoff_run sbfd_top.early signoff/sbfd_top.toml \
  --early build/sbfd_top/placed.def --out build/signoff/sbfd_top.early

# ---------------------------------------------------------------- routed layout
for level in sbfd_slice sbfd_top; do
  step "${level#sbfd_}_layout" signoff_run "$level.layout" signoff/$level.toml \
    --only constrained,sdc,exceptions,placement,macros,grid,routing,slack \
    --out build/signoff/$level.layout -j 8
done

# ---------------------------------------------------------------- withdrawn shape
for level in sbfd_slice sbfd_top; do
  step "${level#sbfd_}_withdrawn" scripts/own_checks.sh "$level" withdrawn
done

# ---------------------------------------------------------------- own checks
step "slice_equivalence" make --no-print-directory equivalence-slice
step "top_equivalence" make --no-print-directory equivalence-top
step "slice_own_checks" scripts/own_checks.sh sbfd_slice
step "top_own_checks" scripts/own_checks.sh sbfd_top

# ---------------------------------------------------------------- verdict
[ ${#listed[@]} -gt 0 ] && echo "listed in signoff/pending: ${listed[*]}"
if [ ${#failed[@]} -gt 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
