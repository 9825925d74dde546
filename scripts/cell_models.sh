#!/usr/bin/env bash
# ============================================================================
# cell_models.sh : ASAP7 cell models for every threshold voltage
# ============================================================================
# Usage: cell_models.sh OUT.v
# The kit ships behavioural models of the RVT cells only. The LVT and SLVT
# cells have the same functions, so their models are the RVT text under
# the other names. The result is written outside the repository.
set -euo pipefail

out=${1:?usage: cell_models.sh OUT.v}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
files=(AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101)

for file in "${files[@]}"; do
  if [ ! -r "$models/asap7sc7p5t_$file.v" ]; then
    echo "FAIL no cell models at $models/asap7sc7p5t_$file.v"
    exit 2
  fi
done

mkdir -p "$(dirname "$out")"
{
  for vt in R L SL; do
    for file in "${files[@]}"; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$models/asap7sc7p5t_$file.v"
    done
  done
} >"$out.new"
mv "$out.new" "$out"
