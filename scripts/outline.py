#!/usr/bin/env python3
"""Size the block's outline, the L or a rectangle, from a synthesized netlist and write its make include."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 4.80
MARGIN_Y = 3.78
MIN_WIDTH = 1700.0
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.45


def snap(value, step):
    return round(round(value / step) * step, 3)


def outline(area_needed):
    width = math.ceil(MIN_WIDTH / SITE_WIDTH) * SITE_WIDTH
    notch_x = snap((1 - NOTCH_WIDTH_SHARE) * width, SITE_WIDTH)
    rows = math.floor(area_needed / ((1 - NOTCH_WIDTH_SHARE * NOTCH_HEIGHT_SHARE) * width) / ROW_HEIGHT)
    while True:
        height = rows * ROW_HEIGHT
        notch_y = snap((1 - NOTCH_HEIGHT_SHARE) * height, ROW_HEIGHT)
        area = width * height - (width - notch_x) * (height - notch_y)
        if area >= area_needed:
            return round(width, 3), round(height, 3), notch_x, notch_y, area
        rows += 1


def rectangle(area_needed, width):
    """Rows of a core of the given width, as many as keep its area within the
    area needed, so that the utilisation is at least the target."""
    width = math.ceil(width / SITE_WIDTH - 1e-9) * SITE_WIDTH
    rows = math.floor(area_needed / width / ROW_HEIGHT)
    height = rows * ROW_HEIGHT
    return round(width, 3), round(height, 3), None, None, width * height


def input_pins(paths, wanted):
    """Input pins of each wanted cell but its clock, from its Liberty pin groups."""
    pins = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1) if found.group(1) in wanted else None
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?input", line)
                if found and cell and pin:
                    pins.setdefault(cell, set()).add(pin)
                found = re.match(r"\s*clock\s*:\s*\"?true", line)
                if found and cell and pin:
                    pins.setdefault(cell, set()).discard(pin)
    return pins


def spare_cluster_area(libs, areas, gates, tie_fanout):
    """Area of one spare cluster: its gates and flops, and the ties of their
    inputs. The flop named flop keeps its reset pin on a tie-high cell, and
    the flops' clocks are on the clock tree."""
    cells_of = [entry.split(":") for entry in gates.split()]
    pins = input_pins(libs, {cell for _, cell in cells_of})
    low = 0
    area = 0.0
    for function, cell in cells_of:
        area += areas[cell]
        low += len(pins[cell]) - (1 if function == "flop" else 0)
    ties_low = -(-low // tie_fanout)
    return area + ties_low * areas["sg13g2_tielo"] + areas["sg13g2_tiehi"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--utilisation", type=float, default=52.0, help="target, percent")
    parser.add_argument("--label", default="", help="what the netlist was made from, for the header")
    parser.add_argument("--spare-gates", default="", help="function:cell of each spare cluster member")
    parser.add_argument("--spare-pitch", type=float, default=0.0, help="spare lattice pitch, um")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--shape", choices=["l", "rectangle"], default="l")
    parser.add_argument("--width", type=float, default=0.0, help="core width of a rectangle, um")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    areas = cells.liberty_areas(args.lib)
    figures = cells.summary(cells.instances(args.netlist, areas), areas)
    if args.shape == "rectangle" and args.width <= 0:
        parser.error("a rectangle needs --width")
    # Spare clusters: one for every two square pitches of the core outside the
    # macros, which is the lattice's density; the outline and the spares are
    # sized together until the count settles
    cluster_area = 0.0
    if args.spare_gates:
        cluster_area = spare_cluster_area(args.lib, areas, args.spare_gates, args.tie_fanout)
    clusters = 0
    for _ in range(20):
        cells_area = figures["first_placed_area_um2"] + clusters * cluster_area
        needed = (cells_area + figures["macro_area_um2"]) / (args.utilisation / 100)
        if args.shape == "rectangle":
            width, height, notch_x, notch_y, area = rectangle(needed, args.width)
        else:
            width, height, notch_x, notch_y, area = outline(needed)
        count = math.ceil((area - figures["macro_area_um2"]) / (2 * args.spare_pitch ** 2)) if cluster_area else 0
        if count == clusters:
            break
        clusters = count
    used = (cells_area + figures["macro_area_um2"]) / area

    core_x0, core_y0 = MARGIN_X, MARGIN_Y
    core_x1, core_y1 = round(core_x0 + width, 3), round(core_y0 + height, 3)
    die_x1, die_y1 = round(core_x1 + MARGIN_X, 3), round(core_y1 + MARGIN_Y, 3)

    shape = "L" if notch_x is not None else "rectangle"
    lines = [
        "# Generated by scripts/outline.py (make outline); do not edit.",
        f"# Netlist: {args.label or os.path.basename(args.netlist)}",
        f"# Standard cells {figures['cells']}, of which {figures['registers']} registers",
        f"# Cell area as first placed {figures['first_placed_area_um2']:.0f} um2, macros {figures['macro_area_um2']:.0f} um2",
        f"# Spare clusters {clusters} of {cluster_area:.1f} um2, {clusters * cluster_area:.0f} um2",
        f"# Area of the {shape} {area:.0f} um2, utilisation {100 * used:.2f} %",
        "",
        f"export CORE_WIDTH = {width}",
        f"export CORE_HEIGHT = {height}",
        f"export DIE_AREA = 0 0 {die_x1} {die_y1}",
        f"export CORE_AREA = {core_x0} {core_y0} {core_x1} {core_y1}",
    ]
    if notch_x is not None:
        lines += [
            f"export NOTCH_X = {round(core_x0 + notch_x, 3)}",
            f"export NOTCH_Y = {round(core_y0 + notch_y, 3)}",
            f"export L_AREA = {area:.1f}",
            f"export L_CELL_AREA = {cells_area:.1f}",
            f"export L_MACRO_AREA = {figures['macro_area_um2']:.1f}",
        ]
    else:
        lines += [
            f"export CORE_CELL_AREA = {cells_area:.1f}",
            f"export CORE_MACRO_AREA = {figures['macro_area_um2']:.1f}",
        ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
