#!/usr/bin/env python3
"""Design description of an ECO, pointing at its patched copies of the sources."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the base")
    parser.add_argument("--sources", required=True, help="folder that holds the patched copies")
    parser.add_argument("--copied", nargs="+", required=True, help="folders copied into it, such as rtl/")
    parser.add_argument("--runs", help="extra bench runs, one set of plusargs a line")
    parser.add_argument("--defines", nargs="*", default=[], help="defines of the RTL, such as KHOPER_SB512")
    parser.add_argument("--swap", nargs="*", default=[], help="OLD=NEW, a source taken by another of the same folder")
    parser.add_argument("--macros", nargs="*", help="the kit memories, in place of the base's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    prefixes = [folder.rstrip("/") + "/" for folder in args.copied]
    root = args.sources.rstrip("/") + "/"

    def moved(path):
        if any(path.startswith(prefix) for prefix in prefixes):
            return root + path
        return path

    with open(args.design) as text:
        design = json.load(text)

    design["files"] = [moved(path) for path in design["files"]]
    for pair in args.swap:
        old, new = pair.split("=")
        design["files"] = [path[: -len(old)] + new if path.endswith("/" + old) else path for path in design["files"]]
    if args.defines:
        design["defines"] = args.defines
    if args.macros is not None:
        design["macros"] = args.macros
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]

    # Extra runs, skipping blank lines and comments
    if args.runs:
        with open(args.runs) as text:
            for line in text:
                line = line.strip()
                if line and not line.startswith("#") and line not in bench["plusargs"]:
                    bench["plusargs"].append(line)

    with open(args.output, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")


if __name__ == "__main__":
    main()
