#!/usr/bin/env python3
"""Power of a layout by kind of cell and by unit, from the sign-off's power table."""

import argparse
import collections
import csv
import re
import sys

KINDS = ["flip-flops", "clock buffers and inverters", "clock gates", "SRAMs", "other logic"]


def read_liberty(path, cells):
    """Pin directions and kind of every cell in a Liberty file."""
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"pins": {}, "ff": False, "gate": False, "memory": False, "function": {}}
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"\s*(ff|latch)\s*\(", line):
                    cells[cell]["ff"] = True
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cells[cell]["gate"] = True
                elif re.match(r"\s*memory\s*\(", line):
                    cells[cell]["memory"] = True
                elif pin is not None:
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if match:
                        cells[cell]["pins"][pin] = match.group(1)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        cells[cell]["function"][pin] = re.sub(r"[\s()]", "", match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


def read_def(path):
    """Masters of the components and the connections of each net."""
    masters = {}
    nets = {}
    section = None
    pending = None
    unescape = lambda name: name.replace("\\", "")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[unescape(match.group(1))] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    pending = (unescape(match.group(1)), [])
                    rest = match.group(2)
                elif pending is not None:
                    rest = line
                else:
                    continue
                head = re.split(r"[+;]", rest, maxsplit=1)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                    pending[1].append((unescape(inst), pin))
                if len(head) > 1:
                    nets[pending[0]] = pending[1]
                    pending = None
    return masters, nets


def unit_of(name, depth):
    parts = name.split(".")
    units = []
    for part in parts[:-1][:depth]:
        if not part.startswith("u_"):
            break
        units.append(part)
    return ".".join(units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="the power check's instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--clock", action="append", help="clock port (default clk_core and clk_fab)")
    parser.add_argument("--depth", type=int, default=2, help="levels of u_* names that make a unit")
    args = parser.parse_args()
    clocks = args.clock or ["clk_core", "clk_fab"]

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    masters, nets = read_def(args.def_file)

    # Loads and outputs of each instance
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    port_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets[pin] = net
                continue
            master = masters.get(inst)
            if master is None:
                sys.exit(f"net {net} names {inst}, which the DEF does not place")
            if master not in cells:
                sys.exit(f"{master} has no Liberty cell")
            directions = cells[master]["pins"]
            direction = directions.get(pin, directions.get(pin.split("[")[0]))
            if direction is None:
                sys.exit(f"pin {pin} of {master} is not in the Liberty")
            if direction == "output":
                outputs[inst].append(net)
            elif direction == "input":
                loads[net].append((inst, pin))

    def is_repeater(master):
        cell = cells.get(master)
        if cell is None:
            return False
        functions = [cell["function"].get(pin) for pin, direction in cell["pins"].items() if direction == "output"]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        return len(inputs) == 1 and len(functions) == 1 and functions[0] in (inputs[0], "!" + inputs[0])

    # Clock tree: buffers and inverters reached from the clock ports, through gates
    tree = set()
    gates = set()
    below = collections.defaultdict(set)
    for clock in clocks:
        if clock not in port_nets:
            sys.exit(f"clock port {clock} has no net in the DEF")
        front = [(port_nets[clock], [])]
        while front:
            following = []
            for net, way in front:
                for inst, pin in loads.get(net, []):
                    master = masters[inst]
                    cell = cells.get(master, {})
                    if is_repeater(master) or (cell.get("gate") and cell["pins"].get(pin) == "input"
                                               and pin.upper().startswith("CLK")):
                        (gates if cell.get("gate") else tree).add(inst)
                        for net_out in outputs[inst]:
                            following.append((net_out, way + [inst]))
                    else:
                        for cell_above in way:
                            below[cell_above].add(unit_of(inst, args.depth) or "(top)")
            front = following

    # Unit of each cell: its name, else the units its outputs reach
    resolved = {}

    def reach(inst):
        stack = [inst]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            pending = []
            found = set()
            for net in outputs[current]:
                for load, _ in loads.get(net, []):
                    named = unit_of(load, args.depth)
                    if named:
                        found.add(named)
                    elif load in resolved:
                        found.add(resolved[load])
                    elif load not in stack:
                        pending.append(load)
            if pending:
                stack.extend(pending)
                continue
            found.discard("(top)")
            resolved[current] = found.pop() if len(found) == 1 else ("(shared)" if found else "(top)")
            stack.pop()
        return resolved[inst]

    by_kind = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    count = 0
    with open(args.instances) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in reader.fieldnames:
                sys.exit(f"{args.instances} has no column {column}")
        for row in reader:
            name = row["instance"]
            master = row["cell"]
            power = float(row["total_w"]) * 1e3
            cell = cells.get(master)
            if cell is None:
                sys.exit(f"{master} has no Liberty cell")
            if name in tree:
                kind = "clock buffers and inverters"
            elif name in gates:
                kind = "clock gates"
            elif cell["memory"]:
                kind = "SRAMs"
            elif cell["ff"] and not cell["gate"]:
                kind = "flip-flops"
            else:
                kind = "other logic"
            if name in tree or name in gates:
                units = below[name] - {"(top)"}
                unit = units.pop() if len(units) == 1 else "(clock trunk)"
            else:
                unit = unit_of(name, args.depth) or reach(name)
            by_kind[kind] += power
            by_unit[unit][kind] += power
            total += power
            count += 1
    missing = [inst for inst in tree | gates if inst not in below]
    print(f"{count} instances, {total:.2f} mW, {len(tree)} clock buffers and inverters and {len(gates)} clock gates"
          f" on {', '.join(clocks)}")
    if missing:
        print(f"{len(missing)} clock cells drive no sink")
    print()

    print(f"{'kind':<30} {'mW':>8} {'share':>7}")
    for kind in KINDS:
        print(f"{kind:<30} {by_kind[kind]:8.2f} {100 * by_kind[kind] / total:6.1f}%")
    print(f"{'total':<30} {total:8.2f}")
    print()

    short = ["flops", "clk buf/inv", "clk gates", "SRAMs", "other"]
    print(f"{'unit':<28}" + "".join(f"{name:>12}" for name in short) + f"{'total':>10}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        row = by_unit[unit]
        print(f"{unit:<28}" + "".join(f"{row[kind]:12.3f}" for kind in KINDS) + f"{sum(row.values()):10.3f}")


if __name__ == "__main__":
    main()
