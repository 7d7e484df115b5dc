#!/usr/bin/env python3
"""Read a synthesized ECO patch netlist and write its ports and gates as Tcl lists."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        source = re.sub(r"/\*.*?\*/|//[^\n]*", "", text.read(), flags=re.S)
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(args.module), source, re.S)
    if not body:
        sys.exit(f"eco_patch: no module {args.module} in {args.netlist}")

    lines = []
    aliases = {}
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("("):
            continue
        found = re.match(r"(input|output)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\]\s*)?([\w$]+)$", statement)
        if found:
            direction, _, high, low, name = found.groups()
            if high is None:
                lines.append(f"port {direction} {name}")
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    lines.append(f"port {direction} {name}\\[{bit}\\]")
            continue
        if re.match(r"(wire|logic)\b", statement):
            continue
        found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if found:
            aliases[found.group(1)] = found.group(2)
            continue
        found = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement)
        if not found:
            sys.exit(f"eco_patch: cannot read '{statement}'")
        cell, instance, pins = found.groups()
        connections = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections.append(f"{pin} {tcl_word(net)}")
        lines.append(f"gate {tcl_word(instance)} {cell} {{{' '.join(connections)}}}")
    for name, value in aliases.items():
        lines.append(f"alias {tcl_word(name)} {tcl_word(value)}")
    print("\n".join(lines))


def tcl_word(name):
    name = name.lstrip("\\").strip()
    return re.sub(r"([\[\]$])", r"\\\1", name)


if __name__ == "__main__":
    main()
