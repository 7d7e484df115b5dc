"""Broken copies of the abstract, the GDS and the func SDC, for views-check-negative."""

import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--notch", nargs=2, type=float, required=True)
parser.add_argument("--lef", nargs=2, required=True, metavar=("IN", "OUT"))
parser.add_argument("--gds", nargs=2, required=True, metavar=("IN", "OUT"))
parser.add_argument("--sdc", nargs=2, required=True, metavar=("IN", "OUT"))
args = parser.parse_args()
notch_x, notch_y = args.notch

broken = []
skip = False
pin = None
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

    broken.append(line)

    # An obstruction in the notch
    if line == "  OBS":
        broken.append("    LAYER Metal3 ;")
        broken.append(f"      RECT {notch_x + 10:.3f} {notch_y + 10:.3f} {notch_x + 20:.3f} {notch_y + 20:.3f} ;")
open(args.lef[1], "w").write("\n".join(broken))

# A Metal2 wire (10/0) in the notch
layout = db.Layout()
layout.read(args.gds[0])
top = layout.top_cell()
wire = db.DBox(notch_x + 10, notch_y + 10, notch_x + 20, notch_y + 10.2)
top.shapes(layout.layer(10, 0)).insert(wire)
layout.write(args.gds[1])

# A budget on a port that the block does not have
sdc = open(args.sdc[0]).read()
sdc += "set_input_delay 1.0 -clock [get_clocks {clk_core}] [get_ports {no_such_port}]\n"
open(args.sdc[1], "w").write(sdc)
