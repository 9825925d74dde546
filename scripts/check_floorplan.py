#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed slice against its floorplan targets
# ============================================================================
import argparse
import glob
import os
import re
import sys

FIELDS = ["valid", "meta", "src_addr", "dst_addr", "src_port", "dst_port",
          "state", "my_disc", "your_disc", "seq", "stamp"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = "M6"
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL = 14.0
CENTRE_TOLERANCE = 2.0
SRAM = "fakeram_256x64"
WITHDRAWN = "fakeram_256x128"
SKIPPED_MASTERS = ("FILLER", "DECAP")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Unreadable("no MACRO sizes in the LEF files given")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA, not a DEF")
    if not re.search(r"^END\s+DESIGN", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the DEF is cut short")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                      text, re.M)
    design["rows"] = [(site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
                      for site, x, y, count, step in rows]

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components.append((entry.split()[1], entry.split()[2], None, None, None))
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        pins[name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            int(place.group(2)) / scale if place else None,
            int(place.group(3)) / scale if place else None)
    design["pins"] = pins
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", section(text, "NETS")))
    return design


def check(results, name, passed, detail):
    results.append((name, passed, detail))


def check_utilization(design, sizes, results):
    if not design["rows"]:
        check(results, "utilization", False, "the DEF has no rows")
        return
    site = design["rows"][0][0]
    x_min = min(row[1] for row in design["rows"])
    y_min = min(row[2] for row in design["rows"])
    x_max = max(row[1] + row[3] for row in design["rows"])
    y_max = max(row[2] for row in design["rows"]) + sizes[site][1]
    core = (x_max - x_min) * (y_max - y_min)
    used = 0.0
    for name, master, x, y, orient in design["components"]:
        if master.startswith(SKIPPED_MASTERS):
            continue
        if master not in sizes:
            check(results, "utilization", False, f"no LEF size for {master}")
            return
        width, height = sizes[master]
        used += width * height
    percent = 100.0 * used / core
    check(results, "utilization", abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{percent:.2f}% of a {x_max - x_min:.2f} x {y_max - y_min:.2f} um core, target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


def header_order(pins, prefix):
    expected = []
    for field in FIELDS:
        name = f"{prefix}_{field}"
        bits = sorted((int(match.group(1)) for pin in pins
                       for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if match), reverse=True)
        expected += [f"{name}[{bit}]" for bit in bits] if bits else [name]
    return expected


def check_pins(design, results):
    x_min, y_min, x_max, y_max = design["die"]
    pins = design["pins"]
    unplaced = [name for name, (layer, x, y) in pins.items() if x is None]
    check(results, "pins placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else f"{len(pins)} pins")
    if unplaced:
        return
    for prefix, edge, x_edge in (("hdr_in", "west", x_min), ("hdr_out", "east", x_max)):
        expected = header_order(pins, prefix)
        missing = [name for name in expected if name not in pins]
        off_edge = [name for name in expected if name in pins and abs(pins[name][1] - x_edge) > 0.5]
        check(results, f"{prefix} on the {edge} edge", not missing and not off_edge and len(expected) == 416,
              f"{len(expected)} pins, {len(missing)} missing, {len(off_edge)} off the edge")
        placed = sorted((name for name in expected if name in pins), key=lambda name: -pins[name][2])
        wrong = [found for found, wanted in zip(placed, expected) if found != wanted]
        check(results, f"{prefix} field order north to south", placed == expected,
              "in order" if placed == expected else f"first out of order: {wrong[0] if wrong else 'a missing pin'}")
    others = [name for name in pins if not name.startswith("hdr_")]
    off_north = [name for name in others if abs(pins[name][2] - y_max) > 0.5]
    check(results, "other pins on the north edge", not off_north,
          f"{len(others)} pins" + (f", off the edge: {' '.join(sorted(off_north)[:5])}" if off_north else ""))
    high = sorted({layer for layer, x, y in pins.values() if layer and LAYERS.index(layer) > LAYERS.index(TOP_LAYER)})
    check(results, "pin layers M1 to M6", not high, "pins on " + ", ".join(high) if high else "all at or below M6")


def check_macros(design, sizes, results):
    withdrawn = [name for name, master, *_ in design["components"] if master == WITHDRAWN]
    check(results, "no withdrawn SRAM shape", not withdrawn, f"{len(withdrawn)} instances of {WITHDRAWN}")
    srams = {}
    for name, master, x, y, orient in design["components"]:
        if master != SRAM:
            continue
        match = re.search(r"u_bank(\d+)_col(\d+)", name)
        if not match:
            check(results, "SRAM names", False, f"{name} has no bank and column")
            return
        srams[(int(match.group(1)), int(match.group(2)))] = (name, x, y, orient)
    check(results, "eight SRAMs", len(srams) == 8, f"{len(srams)} found")
    if len(srams) != 8:
        return
    width = sizes[SRAM][0]
    rows_y = min(row[2] for row in design["rows"]) if design["rows"] else None
    wrong = [f"{name} {orient}" for (bank, column), (name, x, y, orient) in srams.items()
             if orient != ("FN" if column == 0 else "N")]
    check(results, "SRAM pairs MY and R0", not wrong, "column 0 MY, column 1 R0" if not wrong else " ".join(wrong))
    channels = []
    for bank in range(4):
        west, east = srams[(bank, 0)], srams[(bank, 1)]
        channels.append(east[1] - (west[1] + width))
    narrow = [f"bank {bank} {channel:.2f} um" for bank, channel in enumerate(channels) if channel < CHANNEL]
    check(results, "SRAM channels of 14 um", not narrow,
          " ".join(f"{channel:.2f}" for channel in channels) + " um" if not narrow else " ".join(narrow))
    south = {round(y, 3) for name, x, y, orient in srams.values()}
    check(results, "SRAMs in one row on the south edge",
          len(south) == 1 and rows_y is not None and abs(min(south) - rows_y) < 0.01,
          f"y at {sorted(south)} um, core from {rows_y} um")
    row_x_min = min(x for name, x, y, orient in srams.values())
    row_x_max = max(x for name, x, y, orient in srams.values()) + width
    core_x_min = min(row[1] for row in design["rows"])
    core_x_max = max(row[1] + row[3] for row in design["rows"])
    offset = (row_x_min + row_x_max) / 2 - (core_x_min + core_x_max) / 2
    check(results, "SRAM row centred", abs(offset) <= CENTRE_TOLERANCE, f"{offset:+.2f} um from the core's middle")


def check_layers(design, config, results):
    high = sorted(layer for layer in design["wire_layers"] if LAYERS.index(layer) > LAYERS.index(TOP_LAYER))
    check(results, "signal wires M1 to M6", not high,
          "wires on " + ", ".join(high) if high else f"layers used: {', '.join(sorted(design['wire_layers'])) or 'none yet'}")
    text = read_text(config)
    match = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    check(results, "flow's top routing layer", bool(match) and match.group(1) == TOP_LAYER,
          f"MAX_ROUTING_LAYER {match.group(1) if match else 'not set'}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed slice against its floorplan targets.")
    parser.add_argument("def_file", help="placed or routed DEF of the slice")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cells' and SRAM's sizes")
    parser.add_argument("--config", required=True, help="the slice's flow settings")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/*.lef")))
    results = []
    try:
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
        check_utilization(design, sizes, results)
        check_pins(design, results)
        check_macros(design, sizes, results)
        check_layers(design, args.config, results)
    except (Unreadable, KeyError, ValueError) as error:
        print(f"FAIL unreadable input: {error}")
        return 2

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
