#!/usr/bin/env python3
"""Cell counts and areas of a flat gate netlist, by the kit's Liberty files."""

import argparse
import re
import sys
from collections import Counter

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def instances(netlist, known):
    """Count instances of library cells, and the cell pins that tie cells drive.

    A cell name without a Liberty view is an error.
    """
    with open(netlist) as text:
        source = re.sub(r"/\*.*?\*/|//[^\n]*", "", text.read(), flags=re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule",
                "supply0", "supply1"}
    head = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    counts = Counter()
    unknown = Counter()
    tie_nets = set()
    connections = []
    for statement in source.split(";"):
        found = head.match(statement)
        if not found or found.group(1) in keywords:
            continue
        cell = found.group(1)
        if cell not in known:
            unknown[cell] += 1
            continue
        counts[cell] += 1
        for name, expression in pin.findall(statement):
            if kind(cell) == "tie":
                tie_nets.add(expression)
            else:
                connections.extend(part.strip() for part in expression.strip("{} ").split(","))
    if unknown:
        raise SystemExit(f"{netlist}: cells without a Liberty view: {dict(unknown)}")
    tied_pins = sum(1 for net in connections if net in tie_nets)
    return counts, tied_pins


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "register"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock_gate"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "physical"
    return "gate"


def summary(netlist_counts, areas):
    """Counts and areas. The first placed area is what the floorplan step leaves:
    buffers removed, a tie cell for each tied pin and scan flops for plain ones."""
    counts, tied_pins = netlist_counts
    total = Counter()
    area = Counter()
    for cell, number in counts.items():
        group = kind(cell)
        total[group] += number
        area[group] += number * areas[cell]
    scan_area = sum(number * areas[SCAN_TWIN.get(cell, cell)]
                    for cell, number in counts.items() if kind(cell) not in ("macro", "physical"))
    standard = sum(n for c, n in total.items() if c not in ("macro", "physical"))
    placed_area = scan_area - area["buffer"] - area["tie"] + tied_pins * areas["sg13g2_tiehi"]
    return {
        "cells": standard,
        "logic_cells": standard - total["buffer"] - total["tie"],
        "registers": total["register"],
        "clock_gates": total["clock_gate"],
        "gates": total["gate"],
        "buffers": total["buffer"],
        "ties": total["tie"],
        "macros": total["macro"],
        "cell_area_um2": sum(a for c, a in area.items() if c not in ("macro", "physical")),
        "scan_cell_area_um2": scan_area,
        "first_placed_area_um2": placed_area,
        "macro_area_um2": area["macro"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--label", default="", help="first column of the table row")
    parser.add_argument("--header", action="store_true", help="print the column names first")
    parser.add_argument("netlist")
    args = parser.parse_args()

    figures = summary(instances(args.netlist, liberty_areas(args.lib)), liberty_areas(args.lib))
    columns = ["label"] + list(figures)
    if args.header:
        print("\t".join(columns))
    row = [args.label or args.netlist]
    row += [f"{value:.0f}" if isinstance(value, float) else str(value) for value in figures.values()]
    print("\t".join(row))


if __name__ == "__main__":
    sys.exit(main())
