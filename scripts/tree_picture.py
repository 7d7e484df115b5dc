#!/usr/bin/env python3
"""Picture of a clock's leaves: each register clock pin and the wire from its leaf cell, coloured by insertion delay."""

import argparse
import csv
import re
import subprocess
import sys


def placed(def_path):
    """Die box, macro boxes and instance origins from a DEF."""
    scale = 1000.0
    die = None
    origins = {}
    macros = []
    section = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / scale for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    origins[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
                    if match.group(2).startswith("RM_IHPSG13"):
                        macros.append((name, match.group(2)))
    if die is None:
        sys.exit(f"no DIEAREA in {def_path}")
    return die, origins, macros


def colour(fraction):
    """Blue through green to red."""
    fraction = min(1.0, max(0.0, fraction))
    if fraction < 0.5:
        return (0, int(510 * fraction), int(255 * (1 - 2 * fraction)))
    return (int(510 * (fraction - 0.5)), int(255 * (2 - 2 * fraction)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", help="the .sinks.tsv of scripts/clock_tree.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs, for their size")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--low", type=float, help="arrival at blue, ns; default the earliest")
    parser.add_argument("--high", type=float, help="arrival at red, ns; default the latest")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True, help="PNG to write")
    args = parser.parse_args()

    die, origins, macros = placed(args.def_file)
    sizes = {}
    for lef in args.lef:
        name = None
        for line in open(lef):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))

    with open(args.sinks, newline="") as table:
        rows = [row for row in csv.DictReader(table, delimiter="\t")
                if row["clock"] == args.clock and row["kind"] == "register"]
    if not rows:
        sys.exit(f"no {args.clock} registers in {args.sinks}")
    arrivals = [float(row["arrival_ns"]) for row in rows]
    low = args.low if args.low is not None else min(arrivals)
    high = args.high if args.high is not None else max(arrivals)

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 40
    image = bytearray(b"\xff" * (args.width * height * 3))

    def dot(x, y, rgb, radius=1):
        column = int((x - die[0]) * scale)
        row = int((die[3] - y) * scale)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if 0 <= column + dx < args.width and 0 <= row + dy < height:
                    index = ((row + dy) * args.width + column + dx) * 3
                    image[index:index + 3] = bytes(rgb)

    def line(x0, y0, x1, y1, rgb):
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
        for step in range(steps + 1):
            share = step / steps
            dot(x0 + (x1 - x0) * share, y0 + (y1 - y0) * share, rgb, 0)

    # Macros in grey
    for name, master in macros:
        if master not in sizes or name not in origins:
            continue
        x, y = origins[name]
        width, depth = sizes[master]
        for step in range(int(width * scale)):
            for rise in range(0, int(depth * scale), 2):
                dot(x + step / scale, y + rise / scale, (200, 200, 200), 0)

    # Leaf wires, then the pins over them
    for row, arrival in sorted(zip(rows, arrivals), key=lambda item: item[1]):
        rgb = colour((arrival - low) / (high - low) if high > low else 0.5)
        driver = origins.get(row["driver"])
        if driver:
            line(driver[0], driver[1], float(row["x_um"]), float(row["y_um"]), tuple(int(c * 0.6 + 100) for c in rgb))
    for row, arrival in sorted(zip(rows, arrivals), key=lambda item: item[1]):
        dot(float(row["x_um"]), float(row["y_um"]), colour((arrival - low) / (high - low) if high > low else 0.5))

    # Scale bar along the bottom, blue at the low end
    for column in range(args.width):
        rgb = colour(column / (args.width - 1))
        for row in range(height - 30, height - 10):
            index = (row * args.width + column) * 3
            image[index:index + 3] = bytes(rgb)

    ppm = args.output + ".ppm"
    with open(ppm, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (args.width, height))
        out.write(image)
    subprocess.run(["convert", ppm, "-colors", "64", args.output], check=True)
    print(f"{args.output}: {args.clock}, {len(rows)} registers, blue {low:.3f} ns to red {high:.3f} ns")


if __name__ == "__main__":
    main()
