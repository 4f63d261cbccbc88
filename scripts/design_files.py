#!/usr/bin/env python3
"""File lists of a level, read from its designs/NAME.json, for the Makefile."""

import argparse
import json
import pathlib
import shlex
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
# Each product's top with its partitions; the coalescer is shared by both
PRODUCTS = {"eou": ("eou_coalescer", "eou_lane"), "eou64": ("eou_coalescer", "eou64_lane")}
TOP = "eou"


def design(level):
    return json.loads((ROOT / "designs" / f"{level}.json").read_text())


def rtl(level):
    return design(level)["files"]


def bench(level):
    return design(level)["bench"]


def check():
    """Every RTL file is in a top's list, each partition's list is part of its tops' lists, and
    its bench either holds no RTL (a bench of its own) or begins with the rest of the RTL of the
    top that it is tested in."""
    problems = []
    on_disk = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    listed = {name for top in PRODUCTS for name in rtl(top)}
    problems += [f"{name} is in no top's list" for name in on_disk if name not in listed]
    for top, partitions in PRODUCTS.items():
        top_files = rtl(top)
        problems += [f"{name} in designs/{top}.json does not exist" for name in top_files if not (ROOT / name).exists()]
        if len(set(top_files)) != len(top_files):
            problems.append(f"designs/{top}.json names a file twice")
        for level in partitions:
            problems += [f"{name} of {level} is not in designs/{top}.json" for name in rtl(level) if name not in top_files]
            for macro in design(level).get("macros") or []:
                if macro not in design(top).get("macros", []):
                    problems.append(f"macro {macro} of {level} is not listed at {top}")
    for level in sorted({level for partitions in PRODUCTS.values() for level in partitions}):
        files, bench_files = rtl(level), bench(level)["files"]
        if len(set(files)) != len(files):
            problems.append(f"designs/{level}.json names a file twice")
        if not any(name.startswith("rtl/") for name in bench_files):
            continue
        tops = [top for top in PRODUCTS if f"rtl/{top}.sv" in bench_files]
        if len(tops) != 1:
            problems.append(f"the bench of {level} must hold the RTL of one top, not {len(tops)}")
            continue
        top = tops[0]
        rest = [name for name in rtl(top) if name not in files]
        if bench_files[:len(rest)] != rest:
            problems.append(f"the bench of {level} must begin with the rest of {top}'s RTL, in {top}'s order")
        if bench_files[len(rest):] != bench(top)["files"]:
            problems.append(f"the bench of {level} must end with {top}'s bench files")
    for message in problems:
        print(message, file=sys.stderr)
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["rtl", "bench", "bench-top", "runs", "check"])
    parser.add_argument("level", nargs="?", default=TOP)
    arguments = parser.parse_args()
    if arguments.what == "check":
        return 0 if check() else 1
    if arguments.what == "rtl":
        print(" ".join(rtl(arguments.level)))
    elif arguments.what == "bench":
        print(" ".join(bench(arguments.level)["files"]))
    elif arguments.what == "bench-top":
        print(bench(arguments.level)["top"])
    elif arguments.what == "runs":
        for plusargs in bench(arguments.level).get("plusargs") or [""]:
            print(" ".join(shlex.split(plusargs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
