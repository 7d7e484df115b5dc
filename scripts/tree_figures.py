#!/usr/bin/env python3
"""Figures behind the clock tree settings: register density, cluster span, leaf and trunk slews."""

import argparse
import bisect
import collections
import math
import re
import sys


def liberty_cells(path):
    """Text of each cell group in a Liberty file."""
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return cells


def table(cell, kind):
    match = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                      r"\s*values\s*\((.*?)\);", cell, re.S)
    if match is None:
        sys.exit(f"no {kind} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
    return slews, loads, rows


def lookup(lut, slew, load):
    slews, loads, rows = lut

    def span(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    low, high, along = span(slews, slew)
    left, right, across = span(loads, load)
    first = rows[low][left] + (rows[low][right] - rows[low][left]) * across
    second = rows[high][left] + (rows[high][right] - rows[high][left]) * across
    return first + (second - first) * along


def pin_capacitance(cell, pin):
    match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{.*?\n\s*capacitance\s*:\s*([\d.]+)" % re.escape(pin), cell, re.S)
    return float(match.group(1))


def output_slew(cell, slew, load):
    return max(lookup(table(cell, "rise_transition"), slew, load), lookup(table(cell, "fall_transition"), slew, load))


def clock_wire(path):
    """Resistance (kOhm/um) and capacitance (pF/um) of clock wires in the platform's RC script."""
    for line in open(path):
        if line.startswith("set_wire_rc") and "-clock" in line:
            resistance = float(re.search(r"-resistance\s+(\S+)", line).group(1))
            capacitance = float(re.search(r"-capacitance\s+(\S+)", line).group(1))
            return resistance, capacitance
    sys.exit(f"no set_wire_rc -clock in {path}")


def placed_registers(path, registers):
    """Register origins and the row height, from a placed DEF."""
    points = []
    rows = set()
    scale = 1000.0
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW "):
                rows.add(int(line.split()[4]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+\S+\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and match.group(1) in registers:
                    points.append((int(match.group(2)) / scale, int(match.group(3)) / scale))
    ordered = sorted(rows)
    height = min(b - a for a, b in zip(ordered, ordered[1:]) if b > a) / scale
    return points, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the slow corner's cell Liberty")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--cluster", type=int, default=8, help="sinks per leaf cluster")
    parser.add_argument("--aim-ps", type=float, default=80.0, help="slew aim at a far end, slow corner")
    parser.add_argument("--bin", type=float, default=50.0, help="side of the density bins, um")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    registers = {name for name, text in cells.items() if re.search(r"\n\s*ff\s*\(", text)}
    points, row_height = placed_registers(args.def_file, registers)
    if not points:
        sys.exit(f"no placed register in {args.def_file}")
    resistance, capacitance = clock_wire(args.rc)
    aim = args.aim_ps / 1000.0

    # Register density as the registers see it: each counts its own bin
    bins = collections.Counter((int(x // args.bin), int(y // args.bin)) for x, y in points)
    seen = sorted(bins[(int(x // args.bin), int(y // args.bin))] / args.bin ** 2 for x, y in points)
    print(f"rows {row_height:.2f} um, {len(points)} registers, clock wire {resistance * 1e3:.2f} ohm/um "
          f"and {capacitance * 1e3:.3f} fF/um")
    print(f"register density in {args.bin:.0f} um bins, per 1000 um2, and the square of {args.cluster} registers:")
    sides = {}
    for share in (10, 25, 50, 75):
        density = seen[int(share / 100 * (len(seen) - 1))]
        sides[share] = math.sqrt(args.cluster / density)
        print(f"  {share:3d}th percentile  {density * 1000:5.2f}  side {sides[share]:5.1f} um "
              f"({sides[share] / row_height:.0f} rows)")

    # Leaf: a full cluster at the sparse end, its wire 1.5 times the Manhattan span
    clock_pin = max(pin_capacitance(cells[name], "CLK") for name in registers if name.startswith("sg13g2_sdf"))
    wire = 1.5 * 2 * sides[10]
    leaf_load = args.cluster * clock_pin + wire * capacitance
    print(f"leaf: {args.cluster} clock pins of {clock_pin * 1e3:.2f} fF and {wire:.0f} um of wire, "
          f"{leaf_load * 1e3:.1f} fF; slew of each driver at an input slew of {args.aim_ps:.0f} ps:")
    for name in ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8"):
        print(f"  {name:14s} {output_slew(cells[name], aim, leaf_load) * 1e3:5.0f} ps")

    # Trunk: driver slew and the wire's own, summed in squares, into one like cell
    print(f"trunk: slew at the far end of a wire into a cell of the same kind, and the reach at {args.aim_ps:.0f} ps:")
    lengths = (100, 200, 300, 400, 500)
    for name in ("sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16", "sg13g2_inv_8", "sg13g2_inv_16"):
        load_pin = pin_capacitance(cells[name], "A")

        def far_slew(length):
            driver = output_slew(cells[name], aim, length * capacitance + load_pin)
            line = math.log(9) * resistance * length * (length * capacitance / 2 + load_pin)
            return math.hypot(driver, line)

        reach = 0
        while far_slew(reach + 10) <= aim:
            reach += 10
        print(f"  {name:14s} " + " ".join(f"{length}:{far_slew(length) * 1e3:4.0f}" for length in lengths)
              + f"  reach {reach} um")


if __name__ == "__main__":
    main()
