"""Drawn shapes of the block's GDS inside the notch, against the notch clearance, or outside a
rectangle's boundary."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--notch", nargs=2, type=float, help="lower left corner of the notch; none for a rectangle")
parser.add_argument("--clearance", type=float, required=True)
parser.add_argument("--boundary", required=True, help="LAYER/DATATYPE of the outline, which spans the whole box")
parser.add_argument("gds")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
box = top.bbox()

if args.notch is None:
    # Rectangle: every drawn shape within the boundary shape's box
    boundary_layer = layout.find_layer(*[int(part) for part in args.boundary.split("/")])
    if boundary_layer is None or top.bbox_per_layer(boundary_layer).empty():
        print(f"FAIL gds.outline: no boundary shape on {args.boundary}")
        sys.exit(1)
    outline = top.bbox_per_layer(boundary_layer)
    outside = {}
    for index in layout.layer_indexes():
        name = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
        reach = top.bbox_per_layer(index)
        if name == args.boundary or reach.empty() or outline.contains(reach.p1) and outline.contains(reach.p2):
            continue
        beyond = max(outline.left - reach.left, reach.right - outline.right, outline.bottom - reach.bottom,
                     reach.top - outline.top)
        outside[name] = beyond * layout.dbu
    worst = max(outside.values(), default=0.0)
    layers = ", ".join(f"{name} {depth:.3f}" for name, depth in sorted(outside.items(), key=lambda item: -item[1]))
    ok = worst <= args.clearance
    print(f"{'PASS' if ok else 'FAIL'} gds.outline: drawn shapes reach {worst:.3f} um beyond the boundary "
          f"{outline.width() * layout.dbu:.3f} by {outline.height() * layout.dbu:.3f} um "
          f"on {len(outside)} layers ({layers}), clearance {args.clearance:.3f} um")
    sys.exit(0 if ok else 1)

notch = db.DBox(args.notch[0], args.notch[1], box.right * layout.dbu, box.top * layout.dbu).to_itype(layout.dbu)

# Depth of a shape into the notch: how far its deepest corner lies from the
# notch's west or south edge, whichever is nearer
deepest = {}
for index in layout.layer_indexes():
    name = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
    if name == args.boundary:
        continue
    shapes = top.begin_shapes_rec_touching(index, notch)
    while not shapes.at_end():
        part = shapes.shape().bbox().transformed(shapes.trans()) & notch
        if not part.empty() and part.width() > 0 and part.height() > 0:
            depth = min(part.right - notch.left, part.top - notch.bottom) * layout.dbu
            deepest[name] = max(deepest.get(name, 0.0), depth)
        shapes.next()

worst = max(deepest.values(), default=0.0)
layers = ", ".join(f"{name} {depth:.3f}" for name, depth in sorted(deepest.items(), key=lambda item: -item[1]))
ok = worst <= args.clearance
print(f"{'PASS' if ok else 'FAIL'} gds.notch: drawn shapes reach {worst:.3f} um into the notch "
      f"on {len(deepest)} layers ({layers}), clearance {args.clearance:.3f} um")
sys.exit(0 if ok else 1)
