#!/usr/bin/env bash
# ============================================================================
# own_checks.sh : the project's checks of one level's layout
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level name, sbfd_slice or sbfd_top}
scope=${2:-all}
final=build/$level/final
failed=()

run() {
  local name=$1
  shift
  echo "---- $name"
  if "$@"; then
    echo "---- $name: pass"
  else
    echo "---- $name: FAIL"
    failed+=("$name")
  fi
}

verdict() {
  if [ ${#failed[@]} -gt 0 ]; then
    echo "OWN CHECKS FAIL $level ($scope): ${failed[*]}"
    exit 1
  fi
  echo "OWN CHECKS PASS $level ($scope)"
  exit 0
}

# ---------------------------------------------------------------- withdrawn shape
# The synthesized netlist, the netlist that the layout started from, and
# the final netlist, DEF and GDS. CI runs this check alone as well
# (scope withdrawn), so that an open item of the other checks cannot hide it.
run "withdrawn shape" scripts/check_withdrawn.sh \
  build/$level/synth/$level.v build/$level/results/asap7/$level/base/1_2_yosys.v \
  "$final/$level.v" "$final/$level.def" "$final/$level.gds"

[ "$scope" = withdrawn ] && verdict

# ---------------------------------------------------------------- Vt mix
run "Vt mix" python3 scripts/check_vt_mix.py "$final/$level.v"

# ---------------------------------------------------------------- level checks
case $level in
  sbfd_slice)
    run "floorplan" python3 scripts/check_floorplan.py "$final/$level.def" \
      --config flow/sbfd_slice/config.mk
    run "scan shift" make --no-print-directory scan-shift-slice
    run "reset X check" make --no-print-directory xcheck
    ;;
  sbfd_top)
    kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
    run "placed DEF" make --no-print-directory top-placed-def
    run "floorplan" python3 scripts/check_top_floorplan.py build/sbfd_top/placed.def \
      --lef build/sbfd_slice/results/asap7/sbfd_slice/base/sbfd_slice.lef \
      --lef "$kit/asap7sc7p5t_28_R_1x_220121a.lef" --lef "$kit/asap7sc7p5t_28_L_1x_220121a.lef" \
      --lef "$kit/asap7sc7p5t_28_SL_1x_220121a.lef"
    run "scan shift" make --no-print-directory scan-shift-top
    run "reset X check" make --no-print-directory xcheck-top
    run "workload at gate level" make --no-print-directory workload-gate
    run "flat timing" make --no-print-directory flat-timing
    # The top grid's drop with each slice's current spread over its pins.
    # A slice's power is its own sign-off's, the top's cells' that of the
    # top's sign-off power report, which must be there and of this layout.
    slice_mw=$(awk -F, '$1 == "sbfd_slice" && $2 == "power_mw" { print $3 }' runs/signoff.csv | tail -1)
    cells=${TOP_CELL_POWER:-build/signoff/sbfd_top/power/instances.tsv}
    run "IR drop, slices spread" python3 scripts/ir_grid.py "$final/$level.def" \
      --tech-lef "$kit/asap7_tech_1x_201209.lef" \
      --slice-lef build/sbfd_slice/results/asap7/sbfd_slice/base/sbfd_slice.lef \
      --platform "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" --parasitics flow/sbfd_top/parasitics.tcl \
      --slice-mw "${slice_mw:?no slice power in runs/signoff.csv}" --cells "$cells"
    ;;
  *)
    echo "unknown level $level"
    exit 2
    ;;
esac

verdict
