#!/usr/bin/env python3
# ============================================================================
# ir_grid.py : static drop of the top's M5 to M9 grid, slices spread out
# ============================================================================
"""Static IR drop of the top level's power grid, with each slice's current
drawn where the slice draws it: over every via that joins a top-level M7
strap to the slice's M6 supply pins.

The top's DEF gives the supply straps on M5 to M9 and their vias. Each
strap becomes a chain of resistors between the vias on it, each via array
a resistor of its cuts in parallel. The M9 straps are the supply pins and
are held at the rail. A slice's current is shared equally among the M7 to
M6 vias over it. The top's own cells draw their current at the M2 to M5
via stacks, each cell at the stack of its net nearest to it. The network
is solved by conjugate gradients.

Sheet resistances are the platform's: the per-micron figures of its
setRC.tcl (M8 and M9 from the project's parasitics.tcl, which the platform
lacks) times each layer's width in the technology LEF, and its per-cut via
resistances.

Exit status 0: every net's worst drop is within the limit. 1: a drop over
the limit. 2: the inputs could not be read or the solve did not converge.
"""
import argparse
import bisect
import collections
import csv
import math
import os
import re
import sys

import numpy as np

LAYERS = ["M5", "M6", "M7", "M8", "M9"]
CUT_BELOW = {"M6": "V5", "M7": "V6", "M8": "V7", "M9": "V8"}


def fail(message):
    print(f"ir_grid: FAIL, {message}")
    sys.exit(2)


# ============================================================================
# Resistances
# ============================================================================
def read_rc(platform, parasitics, tech_lef):
    per_um = {}
    per_cut = {}
    for path in (os.path.join(platform, "setRC.tcl"), parasitics):
        with open(path) as handle:
            for line in handle:
                m = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+([\d.eE+-]+)", line)
                if m:
                    per_um[m.group(1)] = float(m.group(2)) * 1000.0
                m = re.match(r"\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+([\d.eE+-]+)", line)
                if m:
                    per_cut[m.group(1)] = float(m.group(2)) * 1000.0
    width = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            m = re.match(r"\s*LAYER\s+(\S+)", line)
            if m:
                layer = m.group(1)
            m = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
            if m and layer and layer not in width:
                width[layer] = float(m.group(1))
    sheet = {}
    for name in LAYERS:
        if name not in per_um or name not in width:
            fail(f"no resistance or width for {name}")
        sheet[name] = per_um[name] * width[name]
    for cut in CUT_BELOW.values():
        if cut not in per_cut:
            fail(f"no resistance for {cut}")
    return sheet, per_cut


# ============================================================================
# DEF
# ============================================================================
def read_def(path, nets):
    units = None
    vias = {}
    slices = []
    cells = []
    wires = {net: [] for net in nets}
    stacks = {net: [] for net in nets}
    cuts = {net: [] for net in nets}
    section = None
    current = None
    via_name = None
    with open(path) as handle:
        for line in handle:
            token = line.split()
            if not token:
                continue
            if token[0] == "UNITS":
                units = float(token[3])
            elif token[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = token[0]
            elif token[0] == "END" and len(token) > 1 and token[1] == section:
                section = None
            elif section == "VIAS":
                if token[0] == "-":
                    via_name = token[1]
                    vias[via_name] = {"cuts": 1, "cut": None}
                m = re.search(r"LAYERS\s+\S+\s+(V\d)\s+\S+", line)
                if m and via_name:
                    vias[via_name]["cut"] = m.group(1)
                m = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", line)
                if m and via_name:
                    vias[via_name]["cuts"] = int(m.group(1)) * int(m.group(2))
                m = re.findall(r"RECT\s+(V\d)", line)
                if m and via_name:
                    vias[via_name]["cut"] = m[0]
                    vias[via_name]["rects"] = vias[via_name].get("rects", 0) + len(m)
            elif section == "COMPONENTS" and token[0] == "-":
                m = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if m:
                    x, y = int(m.group(1)), int(m.group(2))
                    if token[2] == "sbfd_slice":
                        slices.append((token[1], x, y))
                    cells.append((token[1].replace("\\", ""), token[2], x, y))
            elif section == "SPECIALNETS":
                if token[0] == "-":
                    current = token[1] if token[1] in nets else None
                if current is None:
                    continue
                m = re.search(r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if m:
                    layer, width = m.group(1), int(m.group(2))
                    x1, y1 = int(m.group(3)), int(m.group(4))
                    x2 = x1 if m.group(5) == "*" else int(m.group(5))
                    y2 = y1 if m.group(6) == "*" else int(m.group(6))
                    if layer in LAYERS:
                        wires[current].append((layer, width, x1, y1, x2, y2))
                    continue
                m = re.search(r"(M\d)\s+0\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if m:
                    x, y, name = int(m.group(2)), int(m.group(3)), m.group(4)
                    if name.startswith("VIA45"):
                        stacks[current].append((x, y))
                    else:
                        cuts[current].append((x, y, name))
    if units is None:
        fail("the DEF has no UNITS")
    return units, vias, slices, cells, wires, stacks, cuts


# ============================================================================
# Network
# ============================================================================
class Network:
    def __init__(self):
        self.index = {}
        self.a = []
        self.b = []
        self.g = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def resistor(self, n1, n2, ohms):
        self.a.append(n1)
        self.b.append(n2)
        self.g.append(1.0 / max(ohms, 1e-6))


def solve(network, fixed, sink):
    n = len(network.index)
    a = np.array(network.a)
    b = np.array(network.b)
    g = np.array(network.g)
    free = np.ones(n, dtype=bool)
    free[list(fixed)] = False
    diagonal = np.zeros(n)
    np.add.at(diagonal, a, g)
    np.add.at(diagonal, b, g)

    def apply(v):
        out = diagonal * v
        np.add.at(out, a, -g * v[b])
        np.add.at(out, b, -g * v[a])
        out[~free] = 0.0
        return out

    # Drop below the rail, v: G v = I on free nodes, v = 0 on fixed ones.
    rhs = np.where(free, sink, 0.0)
    v = np.zeros(n)
    r = rhs - apply(v)
    precondition = np.where(free & (diagonal > 0), 1.0 / np.maximum(diagonal, 1e-30), 0.0)
    z = precondition * r
    p = z.copy()
    rz = r @ z
    norm = math.sqrt(rhs @ rhs) or 1.0
    for step in range(20000):
        q = apply(p)
        alpha = rz / (p @ q)
        v += alpha * p
        r -= alpha * q
        if math.sqrt(r @ r) < 1e-10 * norm:
            return v, step
        z = precondition * r
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    fail("the solve did not converge")


def analyse(net, units, vias, slices, cells, wires, stacks, cuts, sheet, per_cut,
            slice_amps, cell_amps, slice_box, point=False):
    network = Network()

    # Via arrays: a resistor from the node below to the node above.
    on_layer = collections.defaultdict(list)
    slice_sinks = collections.defaultdict(list)
    for x, y, name in cuts:
        via = vias.get(name)
        if via is None or via["cut"] is None:
            fail(f"{net}: via {name} is not defined in the DEF")
        cut = via["cut"]
        upper = next((layer for layer, below in CUT_BELOW.items() if below == cut), None)
        if upper is None:
            continue
        lower = LAYERS[LAYERS.index(upper) - 1]
        bottom = network.node(lower, x, y)
        top = network.node(upper, x, y)
        count = via["cuts"] if "rects" not in via else via["rects"]
        network.resistor(bottom, top, per_cut[cut] / max(count, 1))
        on_layer[upper].append((x, y, top))
        on_layer[lower].append((x, y, bottom))
        if cut == "V6":
            for name_s, box in slice_box.items():
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    slice_sinks[name_s].append(bottom)
    stack_nodes = []
    for x, y in stacks:
        node = network.node("M5", x, y)
        on_layer["M5"].append((x, y, node))
        stack_nodes.append((x, y, node))

    # Straps: resistors between neighbouring nodes along each strap.
    by_x = {layer: sorted(on_layer[layer]) for layer in LAYERS}
    by_y = {layer: sorted(on_layer[layer], key=lambda t: (t[1], t[0])) for layer in LAYERS}
    xs = {layer: [t[0] for t in by_x[layer]] for layer in LAYERS}
    ys = {layer: [t[1] for t in by_y[layer]] for layer in LAYERS}
    straps = 0
    for layer, width, x1, y1, x2, y2 in wires:
        half = width / 2
        if x1 == x2:
            lo, hi = bisect.bisect_left(xs[layer], x1 - half), bisect.bisect_right(xs[layer], x1 + half)
            points = sorted({(t[1], t[2]) for t in by_x[layer][lo:hi] if min(y1, y2) <= t[1] <= max(y1, y2)})
        else:
            lo, hi = bisect.bisect_left(ys[layer], y1 - half), bisect.bisect_right(ys[layer], y1 + half)
            points = sorted({(t[0], t[2]) for t in by_y[layer][lo:hi] if min(x1, x2) <= t[0] <= max(x1, x2)})
        for (p1, n1), (p2, n2) in zip(points, points[1:]):
            if n1 != n2:
                network.resistor(n1, n2, sheet[layer] * (p2 - p1) / width)
        straps += 1
    if straps == 0:
        fail(f"{net}: no straps on M5 to M9")

    sink = np.zeros(len(network.index))
    # Slices: their current over the vias that land on their pins, or with
    # --point at the one nearest the slice's centre.
    where_of = {node: (x, y) for (layer, x, y), node in network.index.items()}
    for name, amps in slice_amps.items():
        nodes = slice_sinks.get(name, [])
        if not nodes:
            fail(f"{net}: no M7 to M6 via over {name}")
        if point:
            box = slice_box[name]
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nodes = [min(nodes, key=lambda n: (where_of[n][0] - cx) ** 2 + (where_of[n][1] - cy) ** 2)]
        np.add.at(sink, nodes, amps / len(nodes))
    # The top's own cells: at the nearest M2 to M5 stack of the net.
    if not stack_nodes:
        fail(f"{net}: no M2 to M5 via stack")
    bucket = 5.4 * units
    grid = collections.defaultdict(list)
    for x, y, node in stack_nodes:
        grid[(int(x // bucket), int(y // bucket))].append((x, y, node))
    for name, x, y, amps in cell_amps:
        best = None
        gx, gy = int(x // bucket), int(y // bucket)
        for reach in range(1, 40):
            for i in range(gx - reach, gx + reach + 1):
                for j in range(gy - reach, gy + reach + 1):
                    for sx, sy, node in grid.get((i, j), []):
                        d = (sx - x) ** 2 + (sy - y) ** 2
                        if best is None or d < best[0]:
                            best = (d, node)
            if best is not None:
                break
        if best is None:
            fail(f"{net}: no via stack near {name}")
        sink[best[1]] += amps

    fixed = [node for (layer, x, y), node in network.index.items() if layer == "M9"]
    if not fixed:
        fail(f"{net}: no M9 node to feed the grid")
    drop, steps = solve(network, fixed, sink)
    worst = int(np.argmax(drop))
    where = next(key for key, node in network.index.items() if node == worst)
    per_slice = {name: max(drop[n] for n in nodes) for name, nodes in slice_sinks.items()}
    return drop[worst], where, per_slice, len(network.index), steps, sink.sum()


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--platform", required=True, help="the platform folder with setRC.tcl")
    parser.add_argument("--parasitics", required=True, help="the top's parasitics.tcl")
    parser.add_argument("--slice-mw", type=float, required=True, help="power of one slice")
    parser.add_argument("--cells", required=True,
                        help="sign-off's power report of the top's cells (instance, total_w)")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--point", action="store_true",
                        help="draw each slice's current at one via near its centre, for comparison")
    args = parser.parse_args()

    try:
        sheet, per_cut = read_rc(args.platform, args.parasitics, args.tech_lef)
        units, vias, slices, cells, wires, stacks, cuts = read_def(args.def_file, ("VDD", "VSS"))
    except OSError as error:
        fail(f"cannot read the inputs: {error}")
    if not slices:
        fail("the DEF has no slice")

    size = None
    with open(args.slice_lef) as handle:
        m = re.search(r"MACRO\s+sbfd_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
        if m:
            size = (float(m.group(1)), float(m.group(2)))
    if size is None:
        fail("the slice's LEF gives no size")
    slice_w, slice_h = size[0] * units, size[1] * units
    slice_box = {name.replace("\\", ""): (x, y, x + slice_w, y + slice_h) for name, x, y in slices}
    slice_amps = {name: args.slice_mw / 1000.0 / args.volts for name in slice_box}

    own = [(name, x, y) for name, master, x, y in cells
           if master != "sbfd_slice" and not re.match(r"(FILLER|DECAP|TAPCELL|PHY_)", name)
           and not master.startswith(("DECAP", "TAPCELL", "FILLER"))]
    power = {}
    try:
        with open(args.cells) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[row["instance"]] = float(row["total_w"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"cannot read the cells' power from {args.cells}: {error}")
    if not any(p > 0 for p in power.values()):
        fail("the power report gives no cell any power")
    missing = [name for name, x, y in own if name not in power]
    if missing:
        fail(f"{len(missing)} of the layout's cells are not in the power report, "
             f"{missing[0]} the first: it is not this layout's")
    cell_amps = [(name, x, y, power[name] / args.volts) for name, x, y in own]

    worst_pct = 0.0
    for net in ("VDD", "VSS"):
        drop, where, per_slice, nodes, steps, amps = analyse(
            net, units, vias, slices, cells, wires[net], stacks[net], cuts[net], sheet, per_cut,
            slice_amps, cell_amps, slice_box, args.point)
        pct = 100.0 * drop / args.volts
        worst_pct = max(worst_pct, pct)
        layer, x, y = where
        print(f"ir_grid: {net}: {nodes} nodes, {amps * 1000:.1f} mA, solved in {steps} steps; "
              f"worst {drop * 1000:.2f} mV ({pct:.3f}%) on {layer} at ({x / units:.2f}, {y / units:.2f}) um")
        for name in sorted(per_slice):
            print(f"ir_grid: {net}: {name} {per_slice[name] * 1000:.2f} mV at its M6 pins")
    if worst_pct > args.limit_pct:
        print(f"ir_grid: FAIL, worst drop {worst_pct:.3f}% over the limit of {args.limit_pct}%")
        return 1
    print(f"ir_grid: PASS, worst drop {worst_pct:.3f}% within the limit of {args.limit_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
