#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : a level's netlist proved equal to the RTL
# ============================================================================
# Usage: equivalence.sh sbfd_slice|sbfd_top NETLIST WORK
# The top is proved with the slices as black boxes, so what it covers is
# the band and the wiring between the slices.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
level=${1:-}
netlist=${2:-}
work=${3:-}
synthesis=${SYNTH_EXE:-gatesyn}
checker=${EQUIVALENCE_EXE:-eqcheck}
threads=${TOOL_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-3600}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "FAIL $*"
  exit "${status:-2}"
}

if [ -z "$work" ]; then
  echo "usage: equivalence.sh sbfd_slice|sbfd_top NETLIST WORK"
  exit 2
fi
for program in "$synthesis" "$checker" python3; do
  command -v "$program" >/dev/null || fail "$program is not found"
done
[ -r "$netlist" ] || fail "no netlist $netlist"

# ============================================================================
# Level
# ============================================================================
sources=("$root/rtl/sbfd_pkg.sv")
case "$level" in
  sbfd_slice)
    for file in "$root"/rtl/*.sv; do
      case "$(basename "$file")" in sbfd_pkg.sv|sbfd_top.sv) ;; *) sources+=("$file") ;; esac
    done
    script=$root/tools/sbfd_slice_synth.tcl
    flow_netlist=$root/build/sbfd_slice/synth/sbfd_slice.v
    script_words=()
    boxes=()
    clocks="['core_clk']"
    extra_keys=()
    ;;
  sbfd_top)
    for file in "$root"/rtl/*.sv; do
      [ "$(basename "$file")" = sbfd_pkg.sv ] || sources+=("$file")
    done
    script=$root/tools/top_synth.tcl
    flow_netlist=$root/build/sbfd_top/synth/sbfd_top.v
    script_words=("${TOP_SLICE_SLOW:-$root/build/sbfd_slice/results/asap7/sbfd_slice/base/sbfd_slice_slow.lib}")
    boxes=(--blackbox sbfd_slice)
    clocks="['core_clk', 'axi_clk', 'tod_clk']"
    extra_keys=("control_rule: off")
    ;;
  *)
    echo "usage: equivalence.sh sbfd_slice|sbfd_top NETLIST WORK"
    exit 2
    ;;
esac

# Slow-corner libraries of every Vt the flow uses, and the SRAM
libraries=()
for vt in L SL R; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    libraries+=("$kit/lib/NLDM/asap7sc7p5t_$group")
  done
done
libraries+=("$kit/lib/NLDM/fakeram_256x64.lib")
for library in "${libraries[@]}"; do
  [ -r "$library" ] || fail "no library $library"
done

# The checker refuses paths through links, so the folder is resolved.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/synth" "$work"/job_* "$work"/proof_* "$work"/report_*
mkdir -p "$work/in" "$work/synth"
cp "$netlist" "$work/in/netlist.v"
cd "$work" || fail "cannot enter $work"

# ============================================================================
# Stages of synthesis
# ============================================================================
# Synthesis is run again with its stages written, to guide the proof.
start=$(date +%s)
if ! "$synthesis" "$root/tools/equivalence_stages.tcl" "$work/in/stages" "$script" \
       "$root" "$work/synth" "$threads" "${script_words[@]}" >synth/synth.log 2>&1; then
  fail "synthesis with stages; see $work/synth/synth.log"
fi
[ -r in/stages/hints.lec ] || fail "synthesis wrote no stages"
if cmp -s "synth/$level.v" "$flow_netlist"; then
  echo "stages: the synthesis netlist is the flow's, byte for byte"
else
  echo "stages: the synthesis netlist differs from $flow_netlist; the stages guide the proof less"
fi
echo "synthesis: $(( $(date +%s) - start )) s"

# ============================================================================
# Reference and netlist
# ============================================================================
# Scan outputs carry the chains in the netlist and nothing in the RTL, so
# both sides lose them, and scan_en is held at 0.
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
if ! "$synthesis" ref --top "$level" "${library_options[@]}" "${boxes[@]}" \
       --remove-port scan_out --findings in/findings.txt -o in/reference.v \
       "${sources[@]}" >reference.log 2>&1; then
  fail "reference; see $work/reference.log"
fi

python3 - "$level" in/netlist.v <<'EOF' || fail "scan_out is not a port of the netlist"
import re, sys
level, path = sys.argv[1], sys.argv[2]
text = open(path).read()
header = re.search(r"module\s+" + level + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(1)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(1)
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit(1)
open(path, "w").write(text)
EOF

unknowns=$(grep -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt)

# The stages of the top instantiate the slices, which the stage files do
# not define, so the checker read none of them ("sbfd_slice is defined
# nowhere") and searched without the register ladder. Each stage file gets
# the black boxes' ports that the reference was written with.
if [ -s in/reference.v.boxes ]; then
  for stage in in/stages/*.v; do
    cat in/reference.v.boxes >>"$stage" || fail "cannot add the black boxes to $stage"
  done
fi

# ============================================================================
# Job
# ============================================================================
job() {
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $1"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "constants: {scan_en: 0}"
  for key in "${extra_keys[@]}"; do
    echo "$key"
  done
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report_$1.json"
  echo "log_file: proof_$1.log"
}

prove() {
  job "$1" >"job_$1.yaml"
  start=$(date +%s)
  timeout $(( budget + 300 )) "$checker" --config "job_$1.yaml" >"proof_$1.out" 2>&1
  status=$?
  verdict=$(grep -o 'Verdict: .*' "proof_$1.out" | tail -1)
  echo "proof, golden_x $1: $(( $(date +%s) - start )) s, exit $status"
  echo "${verdict:-no verdict}"
}

# ============================================================================
# Proof
# ============================================================================
# An unknown value of the reference must first match whatever it holds.
# Where the findings name unknown values and that fails or ends without an
# answer, each may take any value that serves, as the reference's notes
# ask. The top's receivers of slices 4 to 7 hold five items, so their read
# index can pass the end of the array in a state that no reset reaches,
# where the reference reads x: under golden_x free no relation between the
# registers was found (no answer after 810 to 914 s), with or without the
# reset named.
golden_x=free
prove free
if [ $status -ne 0 ] && [ -n "$unknowns" ]; then
  echo "the reference's findings name unknown values:"
  sed 's/^/  /' <<<"$unknowns"
  golden_x=dont_care
  prove dont_care
fi

case $status in
  0) grep -q '^Verdict: EQUIVALENT' <<<"$verdict" || { status=2; fail "exit 0 without a verdict of equivalence"; } ;;
  1) fail "$level: the netlist differs from the RTL; see $work/proof_$golden_x.out" ;;
  2) fail "$level: no answer within the budget; see $work/proof_$golden_x.out" ;;
  124) fail "$level: the proof ran past $(( budget + 300 )) s" ;;
  *) fail "$level: the equivalence checker refused the job or could not run (exit $status); see $work/proof_$golden_x.out" ;;
esac
echo "PASS equivalence of $level, golden_x $golden_x"
