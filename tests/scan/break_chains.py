#!/usr/bin/env python3
"""Copy of a layout netlist with one scan chain cut and one flop of another chain bypassed."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT = re.compile(r"^\s*assign\s+scan_out\[(\d+)\]\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut", type=int, default=2, help="chain whose link is cut")
    parser.add_argument("--bypass", type=int, default=5, help="chain with one flop bypassed")
    parser.add_argument("--depth", type=int, default=400, help="flops back from the chain end")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Flops by the net on their Q, the span of each one's SCD connection, and
    # buffers, which the flow may have put between two flops of a chain
    by_q = {}
    scd = {}
    buffers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        body_start = match.start(3)
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip()
            if pin.group(1) == "SCD":
                scd[name] = (pins["SCD"], body_start + pin.start(2), body_start + pin.end(2))
        # Spare cells have open outputs
        if cell.startswith("sg13g2_sdf") and "Q" in pins:
            by_q[pins["Q"]] = name
        elif cell.startswith("sg13g2_buf") and "X" in pins:
            buffers[pins["X"]] = pins["A"]

    ends = {int(chain): net.strip() for chain, net in OUTPUT.findall(text)}

    # Walk back from the chain end along the scan inputs
    def chain_flops(chain, count):
        flops = []
        net = ends[chain]
        while len(flops) < count:
            while net in buffers:
                net = buffers[net]
            if net not in by_q:
                break
            flops.append(by_q[net])
            net = scd[by_q[net]][0]
        if len(flops) < count:
            sys.exit(f"chain {chain} has fewer than {count} flops")
        return flops

    edits = []
    cut = chain_flops(args.cut, args.depth)[-1]
    net, start, end = scd[cut]
    edits.append((start, end, "1'b0 "))
    print(f"chain {args.cut}: scan input of {cut} tied low, was {net}")

    later, skipped = chain_flops(args.bypass, args.depth + 1)[-2:]
    net, start, end = scd[later]
    bypass_net = scd[skipped][0]
    edits.append((start, end, bypass_net + " "))
    print(f"chain {args.bypass}: {skipped} bypassed, {later} now shifts from {bypass_net}")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
