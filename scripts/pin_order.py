#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order file of a LEF abstract
# ============================================================================
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: pin_order.py ABSTRACT.lef")

try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"cannot read {sys.argv[1]}: {error}")

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
if not size:
    sys.exit("no SIZE in the abstract")
width, height = float(size.group(1)), float(size.group(2))

pins = []
for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
    name, body = match.group(1), match.group(2)
    if re.search(r"USE\s+(POWER|GROUND)", body):
        continue
    rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
    if not rect:
        sys.exit(f"pin {name} has no shape")
    layer = rect.group(1)
    x1, y1, x2, y2 = (float(rect.group(k)) for k in range(2, 6))
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    side = min(gaps, key=gaps.get)
    along = y if side in ("west", "east") else x
    pins.append((side, -along if side in ("west", "east") else along, name, layer, x, y))

if not pins:
    sys.exit("no signal pin in the abstract")

# Each edge is counted on its own: the west and east edges from north to
# south, which is the header fields' order, the others from west to east.
print(f"# {'edge':6} {'order':>5} {'pin':32} {'layer':6} {'x_um':>10} {'y_um':>10}")
order = {}
for side, _, name, layer, x, y in sorted(pins):
    order[side] = order.get(side, 0) + 1
    print(f"  {side:6} {order[side]:5d} {name:32} {layer:6} {x:10.3f} {y:10.3f}")
