#!/usr/bin/env python3
# ============================================================================
# check_vt_mix.py : SLVT share of the cells in a netlist
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-slvt-pct", type=float, default=35.0)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"FAIL cannot read {args.netlist}: {error}")

# Kit cells end in _ASAP7_75t_ and one letter: L, R or SL
cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\S+\s*\(", text, re.M)
if not cells:
    sys.exit(f"FAIL no kit cell found in {args.netlist}")

# Fill, tap and decap cells carry no logic and are left out
logic = [cell for cell in cells if not re.match(r"(FILLER|TAPCELL|DECAP)", cell)]
counts = {"SL": 0, "L": 0, "R": 0}
for cell in logic:
    counts[cell.rsplit("_", 1)[1]] += 1

share = 100.0 * counts["SL"] / len(logic)
print(f"cells {len(logic)}  SLVT {counts['SL']}  LVT {counts['L']}  RVT {counts['R']}  SLVT share {share:.1f}%")
if share > args.max_slvt_pct:
    sys.exit(f"FAIL SLVT share {share:.1f}% is over {args.max_slvt_pct}%")
print("PASS")
