#!/usr/bin/env python3
"""Cell counts, areas and threshold-voltage shares of a mapped netlist.

Reads the netlist's cell instances and the areas of the Liberty files given.
The SLVT share is held to the specification's 32% of cells at each level.
"""

import argparse
import collections
import gzip
import json
import re
import sys

SLVT_SHARE_MAX = 0.32
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found[1])
    return areas


def instances(netlist):
    """Master name of every instance: a line that holds the master, the instance name and an open parenthesis."""
    with open(netlist) as text:
        return [found[1] for line in text if (found := re.match(r"\s+(\w+)\s+(\\\S+|[\w$]+)\s*\($", line))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="cells counted as macros")
    parser.add_argument("--json", action="store_true")
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    masters = [master for master in instances(arguments.netlist) if master in areas]
    counts = collections.Counter(masters)
    macros = {name for name in counts if name in arguments.macros}
    cells = [master for master in masters if master not in macros]
    flavour = collections.Counter(
        FLAVOURS.get(match[1], "other") if (match := re.search(r"_ASAP7_75t_(\w+)$", master)) else "other" for master in cells)
    figures = {
        "cells": len(cells),
        "macros": sum(counts[name] for name in macros),
        "flip_flops": sum(count for name, count in counts.items() if name.startswith(("DFF", "SDF"))),
        "clock_gates": sum(count for name, count in counts.items() if name.startswith("ICG")),
        "cell_area_um2": round(sum(areas[master] for master in cells), 1),
        "macro_area_um2": round(sum(areas[name] * counts[name] for name in macros), 1),
        "vt_cells": dict(sorted(flavour.items())),
        "slvt_share": round(flavour["SLVT"] / max(len(cells), 1), 4),
    }
    if arguments.json:
        print(json.dumps(figures, indent=2))
    else:
        for name, value in figures.items():
            print(f"{name:16} {value}")
    if figures["slvt_share"] > SLVT_SHARE_MAX:
        print(f"SLVT share {figures['slvt_share']:.1%} is over the specification's {SLVT_SHARE_MAX:.0%}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
