#!/usr/bin/env bash
# ============================================================================
# own_checks.sh : the project's checks of one level's layout
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level name, sbfd_slice or sbfd_top}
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

# ---------------------------------------------------------------- withdrawn shape
run "withdrawn shape" scripts/check_withdrawn.sh \
  build/$level/synth/$level.v "$final/$level.v" "$final/$level.def" "$final/$level.gds"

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
    # A slice's power is its own sign-off's; the top's cells' power is the
    # top's last whole sign-off's, else that of run x1 (22.8 mW).
    slice_mw=$(awk -F, '$1 == "sbfd_slice" && $2 == "power_mw" { print $3 }' runs/signoff.csv | tail -1)
    cells=build/signoff/sbfd_top/power/instances.tsv
    if [ -s "$cells" ]; then cells_args=(--cells "$cells"); else cells_args=(--cells-mw 22.8); fi
    run "IR drop, slices spread" python3 scripts/ir_grid.py "$final/$level.def" \
      --tech-lef "$kit/asap7_tech_1x_201209.lef" \
      --slice-lef build/sbfd_slice/results/asap7/sbfd_slice/base/sbfd_slice.lef \
      --platform "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" --parasitics flow/sbfd_top/parasitics.tcl \
      --slice-mw "${slice_mw:?no slice power in runs/signoff.csv}" "${cells_args[@]}"
    ;;
  *)
    echo "unknown level $level"
    exit 2
    ;;
esac

if [ ${#failed[@]} -gt 0 ]; then
  echo "OWN CHECKS FAIL $level: ${failed[*]}"
  exit 1
fi
echo "OWN CHECKS PASS $level"
