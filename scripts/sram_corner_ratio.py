#!/usr/bin/env python3
# ============================================================================
# sram_corner_ratio.py : kit's TT-to-corner ratio of clocked outputs
# ============================================================================
"""Print the range of SS/TT and FF/TT ratios of DFFHQNx1's clock-to-output
tables in the kit's RVT, LVT and SLVT libraries, entry by entry. The slice's
constraints quote them for the SRAM, whose view is typical only."""

import os
import re
import sys

CELL = "DFFHQNx1_ASAP7_75t_{}"
FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}


def tables(path, cell):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"sram_corner_ratio: no {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    found = []
    for match in re.finditer(r"(cell_rise|cell_fall)\s*\(\w*\)\s*\{(.*?)\}", body, re.S):
        values = re.search(r"values\s*\((.*?)\)\s*;", match.group(2), re.S)
        numbers = [float(x) for x in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", values.group(1))]
        found.append(numbers)
    if not found:
        sys.exit(f"sram_corner_ratio: no delay tables of {cell} in {path}")
    return found


def main():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    ratios = {"SS": [], "FF": []}
    for flavor, suffix in FLAVORS.items():
        cell = CELL.format(suffix)
        typical = tables(os.path.join(folder, f"asap7sc7p5t_SEQ_{flavor}_TT_nldm_220123.lib"), cell)
        for corner in ratios:
            other = tables(os.path.join(folder, f"asap7sc7p5t_SEQ_{flavor}_{corner}_nldm_220123.lib"), cell)
            if len(other) != len(typical):
                sys.exit(f"sram_corner_ratio: {cell} has {len(other)} tables at {corner}, {len(typical)} at TT")
            for base, scaled in zip(typical, other):
                ratios[corner] += [b / a for a, b in zip(base, scaled)]
    for corner, values in ratios.items():
        print(f"{corner}/TT {min(values):.2f} to {max(values):.2f} over {len(values)} entries")


if __name__ == "__main__":
    main()
