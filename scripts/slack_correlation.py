#!/usr/bin/env python3
"""Setup slack of the layout flow against the sign-off's, for the worst endpoints of each clock."""

import argparse
import bisect
import csv
import math
import re
import statistics
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"slack_correlation: {message}")


def read_signoff(path):
    """The sign-off's own slack of every setup endpoint: {endpoint: (slack, startpoint)}."""
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
            continue
        if len(fields) != 7:
            fail(f"{path}: unparsed slack line: {line.strip()}")
        endpoint, slack, start = fields[5], float(fields[4]), fields[6]
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, start)
    if not slacks:
        fail(f"{path}: no setup slack lines")
    return slacks


def read_ends(path):
    """Endpoints of endpoint_paths.tcl: {endpoint: (clock, slack, startpoint)}, setup checks only."""
    ends = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "clock", "check", "slack_ns", "startpoint"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: unparsed line: {line.strip()}")
            endpoint, clock, check, slack, start = fields
            if check not in ("setup", "output setup"):
                continue
            slack = float(slack)
            if endpoint not in ends or slack < ends[endpoint][1]:
                ends[endpoint] = (clock, slack, start)
    if not ends:
        fail(f"{path}: no setup endpoints")
    return ends


PIN_LINE = re.compile(r"^\s*((?:[-\d.]+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
TAIL_LINE = re.compile(r"^\s*([-\d.]+)\s+(?:([-\d.]+)\s+)?([a-z].*?)\s*$")


def read_paths(path):
    """Paths of report_checks with input pins: per endpoint the stages and the clock figures."""
    paths = {}
    block = []

    def close():
        if not block:
            return
        record = parse_path(block)
        if record and record["group"] != "asynchronous":
            paths.setdefault(record["endpoint"], record)

    for line in open(path):
        if line.startswith("Startpoint:"):
            close()
            block = []
        block.append(line.rstrip("\n"))
    close()
    if not paths:
        fail(f"{path}: no paths")
    return paths


def parse_path(lines):
    record = {"latency": [], "stages": [], "group": None}
    pins = []
    arrival_seen = False
    for line in lines:
        if line.startswith("Path Group:"):
            record["group"] = line.split(":", 1)[1].strip()
            continue
        match = PIN_LINE.match(line)
        if match and not arrival_seen:
            numbers = [float(x) for x in match.group(1).split()]
            pins.append({"pin": match.group(3), "cell": match.group(4), "numbers": numbers})
            continue
        match = TAIL_LINE.match(line)
        if not match:
            continue
        value, label = float(match.group(1)), match.group(3)
        if label == "clock network delay (propagated)":
            record["latency"].append(value)
        elif label == "clock reconvergence pessimism":
            record["crpr"] = value
        elif label == "data arrival time" and not arrival_seen:
            record["arrival"] = value
            arrival_seen = True
        elif label.startswith("slack"):
            record["slack"] = value
    if "arrival" not in record or "slack" not in record or not pins:
        return None
    if len(record["latency"]) < 2:
        # A path from an input port has no launch latency line
        record["latency"].insert(0, 0.0)
    record["endpoint"] = pins[-1]["pin"]
    record["start"] = pins[0]["pin"]
    wire = cell = 0.0
    for index, pin in enumerate(pins):
        numbers = pin["numbers"]
        delay = numbers[-2]
        if len(numbers) >= 5:
            cell += delay
            record["stages"].append({"pin": pin["pin"], "cell": pin["cell"], "fanout": int(numbers[0]),
                                     "cap": numbers[1], "slew": numbers[2], "delay": delay})
        elif index > 0:
            wire += delay
            if record["stages"]:
                record["stages"][-1]["wire"] = delay
    record["wire"] = wire
    record["cell"] = cell
    record["data"] = record["arrival"] - record["latency"][0]
    record["required"] = record["arrival"] + record["slack"]
    return record


def read_def(path, wanted):
    """Routed length in um of the nets that the wanted driver pins drive, per layer."""
    drivers = {}
    lengths = {}
    scale = 1000.0
    section = False
    text = []

    def finish(name, body):
        tokens = body.replace("\\", "").split()
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        key = None
        for instance, pin in connections:
            label = pin if instance == "PIN" else f"{instance}/{pin}"
            if label in wanted:
                key = label
        if key is None:
            return
        per_layer = defaultdict(float)
        current = None
        point = None
        position = index
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                current = tokens[position + 1]
                point = None
                position += 2
                continue
            if token == "RECT":
                position += 6
                continue
            if token == "VIRTUAL":
                point = (int(tokens[position + 2]), int(tokens[position + 3]))
                position += 5
                continue
            if token == "(" and current:
                x = tokens[position + 1]
                y = tokens[position + 2]
                end = tokens.index(")", position)
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                if point is not None:
                    per_layer[current] += (abs(x - point[0]) + abs(y - point[1])) / scale
                point = (x, y)
                position = end + 1
                continue
            position += 1
        drivers[key] = name.replace("\\", "")
        lengths[key] = dict(per_layer)

    with open(path) as handle:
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
            if stripped.startswith("- "):
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text)
                finish(body.split()[1], body)
                text = []
    return drivers, lengths


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def correlation(xs, ys):
    if len(xs) < 3 or statistics.pstdev(xs) == 0 or statistics.pstdev(ys) == 0:
        return float("nan")
    return statistics.correlation(xs, ys)


def ranks(values):
    ordered = sorted(values)
    return [bisect.bisect_left(ordered, value) + ordered.count(value) / 2 for value in values]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's timing facts (sta.tsv)")
    parser.add_argument("--clocks", required=True, help="endpoints timed with the sign-off's SPEF")
    parser.add_argument("--signoff-paths", required=True, help="paths timed with the sign-off's SPEF")
    parser.add_argument("--flow", required=True, help="endpoints of the flow's routed reading")
    parser.add_argument("--flow-paths", required=True, help="paths of the flow's routed reading")
    parser.add_argument("--estimate", required=True, help="endpoints of the flow's global-route estimate")
    parser.add_argument("--nominal", required=True, help="endpoints timed with the sign-off's SPEF at nominal C")
    parser.add_argument("--flow-spef", required=True, help="endpoints timed with the flow's SPEF, sign-off style")
    parser.add_argument("--flow-spef-corner", required=True,
                        help="the same with the flow's SPEF at the capacitance of its slow corner")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--stages", type=int, default=3, help="worst endpoints per clock shown stage by stage")
    parser.add_argument("--label", default="")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    signoff = read_signoff(args.signoff)
    clocks = read_ends(args.clocks)
    flow = read_ends(args.flow)
    estimate = read_ends(args.estimate)
    nominal = read_ends(args.nominal)
    flow_spef = read_ends(args.flow_spef)
    flow_spef_corner = read_ends(args.flow_spef_corner)
    signoff_paths = read_paths(args.signoff_paths)
    flow_paths = read_paths(args.flow_paths)

    # The own timing with the sign-off's SPEF must give the sign-off's slack
    # exactly, or the clock it assigns can't be trusted.
    for endpoint, (slack, _) in signoff.items():
        if endpoint not in clocks:
            continue
        if abs(clocks[endpoint][1] - slack) > 0.0005:
            fail(f"own timing reads {endpoint} at {clocks[endpoint][1]:.6f} ns, the sign-off at {slack:.6f} ns")

    selected = {}
    for clock in ("clk_core", "clk_fab"):
        ends = sorted((slack, endpoint) for endpoint, (slack, _) in signoff.items()
                      if endpoint in clocks and clocks[endpoint][0] == clock)
        if len(ends) < args.count:
            fail(f"the sign-off lists {len(ends)} setup endpoints of {clock}, fewer than {args.count}")
        selected[clock] = [endpoint for _, endpoint in ends[:args.count]]

    for clock, endpoints in selected.items():
        for endpoint in endpoints:
            for name, table in (("flow", flow), ("estimate", estimate), ("nominal", nominal),
                                ("flow SPEF", flow_spef), ("flow SPEF at its corner", flow_spef_corner)):
                if endpoint not in table:
                    fail(f"{name} reading has no setup slack at {endpoint}")
            for name, table in (("sign-off SPEF", signoff_paths), ("flow", flow_paths)):
                if endpoint not in table:
                    fail(f"{name} path report has no path to {endpoint}; raise TIMING_PATHS")

    wanted = set()
    for endpoints in selected.values():
        for endpoint in endpoints:
            for stage in signoff_paths[endpoint]["stages"]:
                wanted.add(stage["pin"])
    drivers, lengths = read_def(args.def_file, wanted)

    rows = []
    for clock, endpoints in selected.items():
        for rank, endpoint in enumerate(endpoints, 1):
            signoff_slack, signoff_start = signoff[endpoint]
            flow_clock, flow_slack, flow_start = flow[endpoint]
            own = signoff_paths[endpoint]
            mine = flow_paths[endpoint]
            net_lengths = [sum(lengths.get(stage["pin"], {}).values()) for stage in own["stages"]]
            missing = [stage["pin"] for stage in own["stages"] if stage["pin"] not in lengths]
            if missing:
                fail(f"no routed net in the DEF for driver {missing[0]} on the path to {endpoint}")
            upper = sum(length for stage in own["stages"]
                        for layer, length in lengths[stage["pin"]].items() if layer in ("Metal4", "Metal5", "TopMetal1"))
            rows.append({
                "clock": clock,
                "rank": rank,
                "endpoint": endpoint,
                "startpoint": signoff_start,
                "signoff_slack_ns": signoff_slack,
                "flow_slack_ns": flow_slack,
                "flow_minus_signoff_ns": flow_slack - signoff_slack,
                "estimate_slack_ns": estimate[endpoint][1],
                "estimate_minus_signoff_ns": estimate[endpoint][1] - signoff_slack,
                "nominal_c_slack_ns": nominal[endpoint][1],
                "flow_spef_slack_ns": flow_spef[endpoint][1],
                "flow_spef_corner_slack_ns": flow_spef_corner[endpoint][1],
                "same_startpoint": int(flow_start == signoff_start and mine["start"] == own["start"]),
                "stages": len(own["stages"]),
                "data_path_delta_ns": mine["data"] - own["data"],
                "clock_delta_ns": (mine["required"] - mine["latency"][0]) - (own["required"] - own["latency"][0]),
                "flow_wire_delay_ns": mine["wire"],
                "signoff_wire_delay_ns": own["wire"],
                "flow_cell_delay_ns": mine["cell"],
                "signoff_cell_delay_ns": own["cell"],
                "path_wire_um": sum(net_lengths),
                "upper_layer_um": upper,
                "longest_net_um": max(net_lengths),
                "max_fanout": max(stage["fanout"] for stage in own["stages"]),
                "path_cap_ff": 1000.0 * sum(stage["cap"] for stage in own["stages"]),
            })

    columns = list(rows[0])
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/slack_correlation.py{' from ' + args.label if args.label else ''}; "
                     "do not edit\n")
        writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})

    # Spread and what it follows
    for clock in selected:
        group = [row for row in rows if row["clock"] == clock]
        print(f"{clock}: {len(group)} endpoints, sign-off slack {group[0]['signoff_slack_ns']:+.3f} to "
              f"{group[-1]['signoff_slack_ns']:+.3f} ns")
        for key, label in (("flow_minus_signoff_ns", "flow routed - sign-off"),
                           ("estimate_minus_signoff_ns", "global-route estimate - sign-off")):
            values = [row[key] for row in group]
            print(f"  {label:34s} mean {statistics.mean(values):+.3f} median {statistics.median(values):+.3f} "
                  f"p95 {percentile(values, 0.95):+.3f} p99 {percentile(values, 0.99):+.3f} "
                  f"min {min(values):+.3f} max {max(values):+.3f}")
        parts = {
            "timer (flow SPEF, flow vs sign-off style)": [row["flow_slack_ns"] - row["flow_spef_corner_slack_ns"]
                                                          for row in group],
            "flow's wire corner (its SPEF scaled vs x1.0)": [row["flow_spef_corner_slack_ns"] - row["flow_spef_slack_ns"]
                                                              for row in group],
            "extraction (flow SPEF vs sign-off nominal)": [row["flow_spef_slack_ns"] - row["nominal_c_slack_ns"] for row in group],
            "sign-off's wire corner (C x1.0 vs x1.12)": [row["nominal_c_slack_ns"] - row["signoff_slack_ns"] for row in group],
            "data path delay (sign-off - flow)": [-row["data_path_delta_ns"] for row in group],
            "clock and check (flow - sign-off)": [row["clock_delta_ns"] for row in group],
        }
        for label, values in parts.items():
            print(f"  {label:44s} mean {statistics.mean(values):+.3f} median {statistics.median(values):+.3f} "
                  f"p95 {percentile(values, 0.95):+.3f}")
        difference = [row["flow_minus_signoff_ns"] for row in group]
        for key in ("path_wire_um", "upper_layer_um", "longest_net_um", "max_fanout", "path_cap_ff", "stages"):
            values = [float(row[key]) for row in group]
            print(f"  follows {key:16s} r {correlation(values, difference):+.2f}  rank r "
                  f"{correlation(ranks(values), ranks(difference)):+.2f}  (median {statistics.median(values):.1f})")
        same = sum(row["same_startpoint"] for row in group)
        print(f"  same startpoint in both readings: {same} of {len(group)}")

    # Stage by stage
    for clock, endpoints in selected.items():
        for endpoint in endpoints[:args.stages]:
            own = signoff_paths[endpoint]
            mine = {stage["pin"]: stage for stage in flow_paths[endpoint]["stages"]}
            print(f"\n{clock} {endpoint}: sign-off {signoff[endpoint][0]:+.4f} ns, flow {flow[endpoint][1]:+.4f} ns")
            print(f"  {'driver':40s} {'cell':18s} {'um':>7s} {'fo':>3s} {'C fF':>6s} {'cell flow':>9s} "
                  f"{'sign-off':>9s} {'wire flow':>9s} {'sign-off':>9s}")
            for stage in own["stages"]:
                other = mine.get(stage["pin"], {})
                length = sum(lengths[stage["pin"]].values())
                print(f"  {stage['pin'][-40:]:40s} {stage['cell']:18s} {length:7.1f} {stage['fanout']:3d} "
                      f"{1000 * stage['cap']:6.1f} {other.get('delay', float('nan')):9.4f} {stage['delay']:9.4f} "
                      f"{other.get('wire', float('nan')):9.4f} {stage.get('wire', float('nan')):9.4f}")
            print(f"  launch latency flow {flow_paths[endpoint]['latency'][0]:.4f} sign-off {own['latency'][0]:.4f}; "
                  f"capture flow {flow_paths[endpoint]['latency'][1]:.4f} sign-off {own['latency'][1]:.4f}")


if __name__ == "__main__":
    main()
