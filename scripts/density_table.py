"""The kit's density rules by layer, from a run's marker database and log, beside our own count of the GDS."""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder of the kit's density run")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--notch", nargs=2, type=float, required=True, help="lower left corner of the notch, um")
parser.add_argument("--boundary", required=True, help="LAYER/DATATYPE of the outline, which spans the whole box")
args = parser.parse_args()

# Layers as the density rules count them: drawing and filler, less slits
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], None),
    "GatPoly": ([(5, 0), (5, 22)], None),
    "Metal1": ([(8, 0), (8, 22)], (8, 24)),
    "Metal2": ([(10, 0), (10, 22)], (10, 24)),
    "Metal3": ([(30, 0), (30, 22)], (30, 24)),
    "Metal4": ([(50, 0), (50, 22)], (50, 24)),
    "Metal5": ([(67, 0), (67, 22)], (67, 24)),
    "TopMetal1": ([(126, 0), (126, 22)], (126, 24)),
    "TopMetal2": ([(134, 0), (134, 22)], (134, 24)),
    "LBE": ([(157, 0)], None),
}

# Rules of the kit's density deck: name, layer, kind and the keys of its
# bound (and window size) in the kit's rule values
RULES = [
    ("AFil.g", "Activ", "global min", "AFil_g"),
    ("AFil.g1", "Activ", "global max", "AFil_g1"),
    ("AFil.g2", "Activ", "window min", "AFil_g2", "AFil_g_w"),
    ("AFil.g3", "Activ", "window max", "AFil_g3", "AFil_g_w"),
    ("GFil.g", "GatPoly", "global min", "GFil_g"),
    ("M1.j", "Metal1", "global min", "M1_j"),
    ("M1.k", "Metal1", "global max", "M1_k"),
]
for number in range(2, 6):
    RULES += [(f"M{number}.j", f"Metal{number}", "global min", "Mn_j"),
              (f"M{number}.k", f"Metal{number}", "global max", "Mn_k")]
for number in range(1, 6):
    RULES += [(f"M{number}Fil.h", f"Metal{number}", "window min", "MFil_h", "MFil_h_w"),
              (f"M{number}Fil.k", f"Metal{number}", "window max", "MFil_k", "MFil_h_w")]
RULES += [
    ("TM1.c", "TopMetal1", "global min", "TM1_c"),
    ("TM1.d", "TopMetal1", "global max", "TM1_d"),
    ("TM2.c", "TopMetal2", "global min", "TM2_c"),
    ("TM2.d", "TopMetal2", "global max", "TM2_d"),
    ("LBE.i", "LBE", "global max", "LBE_i"),
]
for abbreviation, layer in [("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"),
                            ("M5", "Metal5"), ("TM1", "TopMetal1"), ("TM2", "TopMetal2")]:
    RULES.append((f"Slt.i_{abbreviation}", layer, "slit min", "Slt_i", "Slt_i_w"))

problems = []


def only_file(pattern):
    found = glob.glob(os.path.join(args.run, pattern))
    if len(found) != 1:
        problems.append(f"expected one {pattern} in {args.run}, found {len(found)}")
        return None
    return found[0]


# Deck log: rules run, global figures, rule values read, run time
executed = set()
deck_global = {}
rule_files = {}
run_time = None
deck_area = None
log_path = only_file("*_density.log")
if log_path:
    with open(log_path, encoding="utf-8", errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = re.search(r": Executing rule (\S+)$", line)
            if match:
                executed.add(match.group(1))
            match = re.search(r": (\w+)\s+Density % =\s*([-\d.]+)%", line)
            if match:
                deck_global[match.group(1)] = float(match.group(2)) / 100
            match = re.search(r": Loaded (TECH|default) DRC rules values from (.+)$", line)
            if match:
                rule_files[match.group(1)] = match.group(2)
            match = re.search(r": (.*) for chip area: ([\d.]+) um", line)
            if match:
                deck_area = float(match.group(2))
                deck_source = ("layout extent" if "No prBoundary" in match.group(1)
                               else "prBoundary" if "prBoundary" in match.group(1) else "EdgeSeal boundary")
            match = re.search(r"density table completed in ([\d.]+) seconds", line)
            if match:
                run_time = float(match.group(1))
    if run_time is None:
        problems.append(f"{log_path}: the deck did not finish")

# The deck takes the process's values over the defaults, so we do the same
values = {}
if "default" not in rule_files:
    problems.append("the log names no file of rule values")
for kind in ("default", "TECH"):
    if kind in rule_files:
        with open(rule_files[kind]) as text:
            values.update(json.load(text)["drc_rules"])

known = {rule[0] for rule in RULES}
for name in sorted(executed - known):
    problems.append(f"the deck ran {name}, which this table does not know")

# Markers by rule, with the figures that the deck attaches to a window
markers = {}
windows = {}
global_markers = {}
database_path = only_file("*.lyrdb")
if database_path:
    database = rdb.ReportDatabase("")
    try:
        database.load(database_path)
    except RuntimeError as error:
        problems.append(f"{database_path}: {error}")
        database = None
    for category in database.each_category() if database else []:
        name = category.name()
        if name not in known:
            problems.append(f"{database_path}: unknown category {name}")
            continue
        markers[name] = category.num_items()
        for item in database.each_item_per_category(category.rdb_id()):
            fields = {}
            for value in item.each_value():
                if value.is_string():
                    match = re.match(r"(\w+)\s*:\s*(.*)$", value.string())
                    if match:
                        fields[match.group(1)] = match.group(2)
            if "window_bbox_um" in fields:
                corners = [float(number) for number in re.findall(r"-?[\d.]+", fields["window_bbox_um"])]
                windows.setdefault(name, []).append((db.DBox(*corners), float(fields["ratio_percent"]) / 100))
            elif "ratio_percent" in fields:
                global_markers[name] = float(fields["ratio_percent"]) / 100

# Our own count: every layer over the die box and over the L, which is the
# box less the notch at its upper right corner
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
unit = layout.dbu
boundary = layout.find_layer(*[int(number) for number in args.boundary.split("/")])
box = db.Region(top.begin_shapes_rec(boundary)).bbox() if boundary is not None else db.Box()
if box.empty():
    sys.exit(f"ERROR {args.gds}: no outline on {args.boundary}")
notch = db.DBox(args.notch[0], args.notch[1], box.right * unit, box.top * unit).to_itype(unit)
outline = db.Region(box) - db.Region(notch)

material = {}
inside = {}
for layer, (drawn, slit) in LAYERS.items():
    region = db.Region()
    for number, datatype in drawn:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    if slit:
        index = layout.find_layer(*slit)
        if index is not None:
            region -= db.Region(top.begin_shapes_rec(index))
    material[layer] = region.merged()
    inside[layer] = material[layer] & outline


def positions(start, length, size):
    """Window origins at half a window's step, the last one flush with the far edge."""
    if length <= size:
        return [start]
    found = list(range(start, start + length - size, size // 2))
    return found + [start + length - size]


def box_density(layer, window):
    area = (window & box).area()
    return material[layer].area(window) / area if area else None


def l_density(layer, window):
    area = outline.area(window)
    return inside[layer].area(window) / area if area else None


def window_grid(size):
    size = round(size / unit)
    return [db.Box(x, y, x + size, y + size)
            for x in positions(box.left, box.width(), size) for y in positions(box.bottom, box.height(), size)]


def worst_window(layer, size, lowest):
    worst = {}
    for name, measure in (("box", box_density), ("L", l_density)):
        figures = [measure(layer, window) for window in window_grid(size)]
        figures = [figure for figure in figures if figure is not None]
        worst[name] = min(figures) if lowest else max(figures)
    return worst


# One line per rule
def percent(figure):
    return "-" if figure is None else f"{100 * figure:.2f} %"


print(f"density rules of {args.gds} ({args.top}), run {args.run}")
print(f"die box {box.width() * unit:.2f} x {box.height() * unit:.2f} um = {box.area() * unit ** 2:.0f} um2, "
      f"L outline {outline.area() * unit ** 2:.0f} um2 (notch from {args.notch[0]}, {args.notch[1]})")
if deck_area is not None:
    print(f"deck's chip area {deck_area:.0f} um2, from the {deck_source}")
if run_time is not None:
    print(f"deck run time {run_time:.0f} s")
print("deck: the deck's log for a global rule, its worst marked window for a window rule")
print("own box, own L: our count of the GDS over the die box and over the L, worst window of the grid for a window rule")
print()
header = f"{'rule':12} {'layer':10} {'bound':28} {'deck':>9} {'own box':>9} {'own L':>9} {'markers':>7}  result"
print(header)
print("-" * len(header))

failed = []
for rule in RULES:
    name, layer, kind = rule[:3]
    valued = all(key in values for key in rule[3:])
    if not valued:
        problems.append(f"{name}: no rule value {', '.join(rule[3:])}")
    bound = values.get(rule[3])
    bound_text = "no rule value"
    deck = own_box = own_l = None
    if kind.startswith("global"):
        if valued:
            bound_text = f"{kind.split()[1]} {100 * bound:.2f} % of the die"
        deck = deck_global.get(layer, global_markers.get(name))
        own_box = material[layer].area() / box.area()
        own_l = inside[layer].area() / outline.area()
    elif kind.startswith("window") and valued:
        size = values[rule[4]]
        lowest = kind.endswith("min")
        bound_text = f"{kind.split()[1]} {100 * bound:.2f} % per {size:.0f} um"
        figures = [ratio for _, ratio in windows.get(name, [])]
        deck = (min(figures) if lowest else max(figures)) if figures else None
        worst = worst_window(layer, size, lowest)
        own_box, own_l = worst["box"], worst["L"]
    elif valued:
        bound_text = f"min {100 * bound:.2f} % slit, plates > {values[rule[4]]:.0f} um"

    count = markers.get(name, 0)
    ran = name in executed
    result = "NOT RUN" if not ran else "PASS" if count == 0 and valued else "FAIL"
    if result != "PASS":
        failed.append(name)
    print(f"{name:12} {layer:10} {bound_text:28} {percent(deck):>9} {percent(own_box):>9} {percent(own_l):>9} "
          f"{count:7d}  {result}")

# Every window that the deck marked, with the notch's share of it
if windows:
    print()
    print("marked windows (um): deck figure over the window, ours over its part in the L, notch share")
    for name, marked in windows.items():
        layer = next(rule[1] for rule in RULES if rule[0] == name)
        for window, ratio in sorted(marked, key=lambda entry: (entry[0].left, entry[0].bottom)):
            window = window.to_itype(unit)
            share = 1 - outline.area(window) / (window & box).area()
            print(f"  {name:10} {str(window.to_dtype(unit)):36} {percent(ratio):>9} "
                  f"{percent(l_density(layer, window)):>9}   notch {100 * share:.0f} %")

for problem in problems:
    print(f"ERROR {problem}")
print()
if problems or failed:
    print(f"density: FAIL ({len(failed)} of {len(RULES)} rules fail or did not run"
          f"{', the report could not be read in full' if problems else ''})")
    sys.exit(1)
print(f"density: PASS ({len(RULES)} rules)")
