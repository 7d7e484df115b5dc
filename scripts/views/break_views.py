"""Broken copies of the abstract, the GDS and the func SDC, for views-check-negative."""

import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--notch", nargs=2, type=float, help="lower left corner of the notch; none for a rectangle")
parser.add_argument("--lef", nargs=2, required=True, metavar=("IN", "OUT"))
parser.add_argument("--gds", nargs=2, required=True, metavar=("IN", "OUT"))
parser.add_argument("--sdc", nargs=2, required=True, metavar=("IN", "OUT"))
args = parser.parse_args()

broken = []
skip = False
pin = None
in_obs = False
obs_layer = None
for line in open(args.lef[0]).read().split("\n"):
    # A narrower SIZE
    size = re.match(r"  SIZE (\S+) BY (\S+) ;", line)
    if size:
        line = f"  SIZE {float(size.group(1)) - 10:.3f} BY {size.group(2)} ;"

    # irq left out
    if line == "  PIN irq":
        skip = True
    if skip:
        skip = line != "  END irq"
        continue

    # The first VDD stripe cut to a stub that no TopMetal2 strap crosses
    if line.startswith("  PIN "):
        pin = line.split()[1]
    stripe = re.match(r"(\s+)RECT\s+(\S+) \S+ (\S+) \S+ ;", line)
    if pin == "VDD" and stripe:
        line = f"{stripe.group(1)}RECT {stripe.group(2)} 30 {stripe.group(3)} 32 ;"
        pin = None

    # A rectangle's Metal3 obstruction 10 um short of its north edge
    if args.notch is None and obs_layer == "Metal3" and stripe:
        x0, y0, x1, y1 = line.split()[1:5]
        line = f"{stripe.group(1)}RECT {x0} {y0} {x1} {float(y1) - 10:.3f} ;"
        obs_layer = None
    layer = re.match(r"\s+LAYER (\S+) ;", line)
    if in_obs and layer:
        obs_layer = layer.group(1)
    in_obs = in_obs or line == "  OBS"

    broken.append(line)

    # An obstruction in the notch
    if args.notch and line == "  OBS":
        notch_x, notch_y = args.notch
        broken.append("    LAYER Metal3 ;")
        broken.append(f"      RECT {notch_x + 10:.3f} {notch_y + 10:.3f} {notch_x + 20:.3f} {notch_y + 20:.3f} ;")
open(args.lef[1], "w").write("\n".join(broken))

# A Metal2 wire (10/0) in the notch, or 10 um east of a rectangle
layout = db.Layout()
layout.read(args.gds[0])
top = layout.top_cell()
if args.notch:
    wire = db.DBox(args.notch[0] + 10, args.notch[1] + 10, args.notch[0] + 20, args.notch[1] + 10.2)
else:
    box = top.dbbox()
    wire = db.DBox(box.right - 10, box.bottom + 10, box.right + 10, box.bottom + 10.2)
top.shapes(layout.layer(10, 0)).insert(wire)
layout.write(args.gds[1])

# A budget on a port that the block does not have
sdc = open(args.sdc[0]).read()
sdc += "set_input_delay 1.0 -clock [get_clocks {clk_core}] [get_ports {no_such_port}]\n"
open(args.sdc[1], "w").write(sdc)
