#!/usr/bin/env python3
"""Capacitance and resistance per layer that an extraction implies, fitted over every routed net."""

import argparse
import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


def routed(def_file):
    """Per net: length in um on each layer and the count of each via."""
    nets = {}
    scale = 1000.0
    section = False
    text = []
    with open(def_file) as handle:
        for line in handle:
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    section = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            text = [stripped] if stripped.startswith("- ") else text + [stripped]
            if not stripped.endswith(";"):
                continue
            tokens = " ".join(text).replace("\\", "").split()
            text = []
            length = defaultdict(float)
            vias = defaultdict(int)
            layer = None
            point = None
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    point = None
                    index += 2
                elif token == "RECT":
                    index += 6
                elif token == "VIRTUAL":
                    point = (int(tokens[index + 2]), int(tokens[index + 3]))
                    index += 5
                elif token == "(" and layer:
                    end = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = point[0] if x == "*" else int(x)
                    y = point[1] if y == "*" else int(y)
                    if point is not None:
                        length[layer] += (abs(x - point[0]) + abs(y - point[1])) / scale
                    point = (x, y)
                    index = end + 1
                elif layer and point is not None and re.match(r"(Top)?Via\d", token):
                    vias[re.match(r"((?:Top)?Via\d)", token).group(1)] += 1
                    index += 1
                else:
                    index += 1
            if length or vias:
                nets[tokens[1]] = (length, vias)
    if not nets:
        sys.exit(f"layer_rc_fit: no routed nets in {def_file}")
    return nets


def parasitics(spef_file):
    """Per net: total capacitance in fF and the sum of its resistors in ohm."""
    names = {}
    nets = {}
    unit = 1.0
    section = None
    current = None
    with open(spef_file) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, prefix = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[prefix.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1]).replace("\\", "")
                nets[current] = [float(fields[2]) * unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*"):
                if section == "names" and line[1].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                else:
                    section = None
            elif section == "res" and line.strip():
                nets[current][1] += float(line.split()[3])
    if not nets:
        sys.exit(f"layer_rc_fit: no nets in {spef_file}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--min-length", type=float, default=50.0, help="nets shorter than this in um are left out")
    parser.add_argument("spef", nargs="+", help="label=file")
    args = parser.parse_args()

    routes = routed(args.def_file)
    for item in args.spef:
        label, spef_file = item.split("=", 1)
        extracted = parasitics(spef_file)
        rows, capacitance, resistance = [], [], []
        for name, (length, vias) in routes.items():
            if name not in extracted or sum(length.values()) < args.min_length:
                continue
            rows.append([length.get(layer, 0.0) for layer in LAYERS] + [vias.get(cut, 0) for cut in CUTS])
            capacitance.append(extracted[name][0])
            resistance.append(extracted[name][1])
        if len(rows) < 1000:
            sys.exit(f"layer_rc_fit: only {len(rows)} nets of {label} to fit")
        matrix = numpy.array(rows)
        metal = matrix[:, :len(LAYERS)]
        per_um, *_ = numpy.linalg.lstsq(metal, numpy.array(capacitance), rcond=None)
        per_item, *_ = numpy.linalg.lstsq(matrix, numpy.array(resistance), rcond=None)
        fitted = metal @ per_um
        error = numpy.abs(fitted - capacitance) / numpy.array(capacitance)
        print(f"{label}: {len(rows)} nets of at least {args.min_length:.0f} um, "
              f"capacitance fit within {100 * numpy.median(error):.1f}% at the median")
        share = metal.sum(axis=0) / metal.sum()
        for index, layer in enumerate(LAYERS):
            print(f"  {layer:10s} {per_um[index]:.4f} fF/um {per_item[index]:.4f} ohm/um  "
                  f"{100 * share[index]:5.1f}% of the length")
        for index, cut in enumerate(CUTS):
            print(f"  {cut:10s} {per_item[len(LAYERS) + index]:.2f} ohm per via")


if __name__ == "__main__":
    main()
