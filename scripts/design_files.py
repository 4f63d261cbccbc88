#!/usr/bin/env python3
"""File lists of a level, read from its designs/NAME.json, for the Makefile."""

import argparse
import json
import pathlib
import shlex
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("eou", "eou_coalescer", "eou_lane")
TOP = "eou"


def design(level):
    return json.loads((ROOT / "designs" / f"{level}.json").read_text())


def rtl(level):
    return design(level)["files"]


def bench(level):
    return design(level)["bench"]


def check():
    """Every RTL file is in the top's list, and each partition's list is part of it."""
    problems = []
    top_files = rtl(TOP)
    on_disk = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    problems += [f"{name} is not in designs/{TOP}.json" for name in on_disk if name not in top_files]
    problems += [f"{name} in designs/{TOP}.json does not exist" for name in top_files if not (ROOT / name).exists()]
    for level in LEVELS:
        stated = design(level)
        files, bench_files = stated["files"], stated["bench"]["files"]
        if len(set(files)) != len(files):
            problems.append(f"designs/{level}.json names a file twice")
        if level == TOP:
            continue
        problems += [f"{name} of {level} is not in designs/{TOP}.json" for name in files if name not in top_files]
        rest = [name for name in top_files if name not in files]
        if bench_files[:len(rest)] != rest:
            problems.append(f"the bench of {level} must begin with the rest of the top's RTL, in the top's order")
        if bench_files[len(rest):] != bench(TOP)["files"]:
            problems.append(f"the bench of {level} must end with the top's bench files")
        for macro in stated.get("macros") or []:
            if macro not in design(TOP).get("macros", []):
                problems.append(f"macro {macro} of {level} is not listed at the top")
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
