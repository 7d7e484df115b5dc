#!/usr/bin/env python3
"""Skew over the register clock pins of a clock tree report's sink table, against a limit."""

import argparse
import csv
import sys

COLUMNS = ["clock", "kind", "level", "gate", "driver", "x_um", "y_um", "arrival_ns", "pin"]


def read_sinks(path):
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"FAIL {path}: header {header} is not {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"FAIL {path} line {number}: {len(row)} fields")
            entry = dict(zip(COLUMNS, row))
            try:
                entry["arrival_ns"] = float(entry["arrival_ns"])
            except ValueError:
                sys.exit(f"FAIL {path} line {number}: arrival '{entry['arrival_ns']}'")
            rows.append(entry)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", help="the .sinks.tsv of scripts/clock_tree.tcl")
    parser.add_argument("--clock", action="append", required=True, help="clock to judge; repeat for more")
    parser.add_argument("--limit", type=float, help="skew limit in ns; without it the skew is only reported")
    args = parser.parse_args()

    rows = read_sinks(args.sinks)
    failed = False
    for clock in args.clock:
        registers = sorted((row for row in rows if row["clock"] == clock and row["kind"] == "register"),
                           key=lambda row: row["arrival_ns"])
        macros = [row for row in rows if row["clock"] == clock and row["kind"] == "macro"]
        if not registers:
            print(f"FAIL {clock}: no register clock pins in {args.sinks}")
            failed = True
            continue
        earliest, latest = registers[0], registers[-1]
        skew = latest["arrival_ns"] - earliest["arrival_ns"]
        line = (f"{clock}: {len(registers)} registers, insertion {earliest['arrival_ns']:.3f} to "
                f"{latest['arrival_ns']:.3f} ns, skew {skew:.3f} ns (earliest {earliest['pin']}, latest {latest['pin']})")
        if macros:
            values = [row["arrival_ns"] for row in macros]
            line += f"; macros {min(values):.3f} to {max(values):.3f} ns"
        if args.limit is None:
            print(line)
        elif skew > args.limit:
            print(f"FAIL {line}, over {args.limit:.3f} ns")
            failed = True
        else:
            print(f"PASS {line}, limit {args.limit:.3f} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
