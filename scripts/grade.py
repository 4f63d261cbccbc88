#!/usr/bin/env python3
"""Constraints and design descriptions of the 900 MHz speed grade, written from the 800 MHz part's.

The 900 MHz grade has the 800 MHz part's constraints with the core period at 1111 ps and every
functional port budget (set_input_delay and set_output_delay -max) and the bound on the asynchronous
resets times 800/900, rounded up to the picosecond, as doc/budgets.rst derives (Speed grades). Each
side of a partition port then keeps the same share of the shorter period, so a layout that meets the
900 MHz budgets meets the 800 MHz ones. The scan shift mode is the same in both grades and has one SDC.

    python3 scripts/grade.py write     writes constraints/LEVEL_900_{func,flow}.sdc and designs/LEVEL_900.json
    python3 scripts/grade.py check     exit 1 if a committed file differs from what write would give

An input without the expected lines (no 1250 ps clock, no budget, an unread number) stops it with exit
status 2, so a change to the 800 MHz files can't pass through unscaled.
"""

import argparse
import json
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("eou_lane", "eou_coalescer", "eou", "eou64_lane", "eou64")
BASE_PERIOD_PS = 1250
GRADE = 900
PERIOD_PS = 1111
SCALE = 800 / 900


class Unreadable(Exception):
    pass


def scaled(value):
    return math.ceil(int(value) * SCALE - 1e-9)


def scale_sdc(level, kind, text):
    """The 900 MHz copy of LEVEL_KIND.sdc, KIND func or flow."""
    source = f"constraints/{level}_{kind}.sdc"
    lines = text.splitlines()
    if not lines or not lines[0].startswith(f"# {level}, "):
        raise Unreadable(f"{source}: first line does not name {level}")
    out = [f"# {level}, {kind} constraints of the {GRADE} MHz grade: written by scripts/grade.py from",
           f"# {source}, not by hand. The core period is {PERIOD_PS} ps, and every functional port budget and",
           f"# the reset bound are the 800 MHz figures times 800/900, rounded up (doc/budgets.rst, Speed grades).",
           "# The 800 MHz file's own notes follow."]
    counts = {"period": 0, "budget": 0, "bound": 0, "source": 0}
    for line in lines:
        code = line.split("#", 1)[0]
        if re.search(r"\bcreate_clock\b.*-period", code):
            line, found = re.subn(rf"-period {BASE_PERIOD_PS}\b", f"-period {PERIOD_PS}", line)
            if not found:
                raise Unreadable(f"{source}: a clock that is not {BASE_PERIOD_PS} ps: {line}")
            counts["period"] += 1
        elif re.search(r"\bset_(input|output)_delay\b", code):
            match = re.search(r"-max (\S+)", code)
            if match:
                if not match.group(1).isdigit():
                    raise Unreadable(f"{source}: unread budget: {line}")
                line = line.replace(match.group(0), f"-max {scaled(match.group(1))}", 1)
                counts["budget"] += 1
            elif not re.search(r"-min 0\b", code):
                raise Unreadable(f"{source}: a delay with neither -max nor -min 0: {line}")
        elif re.search(r"\bset_max_delay\b", code):
            line, found = re.subn(rf"(set_max_delay -ignore_clock_latency) {BASE_PERIOD_PS}\b", rf"\1 {PERIOD_PS}", line)
            if not found:
                raise Unreadable(f"{source}: unread bound: {line}")
            counts["bound"] += 1
        elif re.search(r"\bsource\b.*_func\.sdc", code):
            line, found = re.subn(rf"\b{level}_func\.sdc\b", f"{level}_{GRADE}_func.sdc", line)
            if not found:
                raise Unreadable(f"{source}: sources another level's file: {line}")
            counts["source"] += 1
        elif re.search(r"\b(set_clock_latency|set_input_transition|set_clock_period)\b", code):
            raise Unreadable(f"{source}: a timing figure that this script does not scale: {line}")
        out.append(line)
    if kind == "func" and (counts["period"] != 1 or counts["budget"] == 0):
        raise Unreadable(f"{source}: expected one {BASE_PERIOD_PS} ps clock and some budgets, found {counts}")
    if kind == "flow" and counts["source"] != 1:
        raise Unreadable(f"{source}: expected it to source {level}_func.sdc once")
    return "\n".join(out) + "\n"


def grade_design(level, text):
    stated = json.loads(text)
    clocks = stated.get("clocks") or []
    if len(clocks) != 1 or clocks[0].get("period_ns") != BASE_PERIOD_PS / 1000:
        raise Unreadable(f"designs/{level}.json: expected one clock at {BASE_PERIOD_PS / 1000} ns")
    clocks[0]["period_ns"] = PERIOD_PS / 1000
    clocks[0]["target_ns"] = PERIOD_PS / 1000
    flow = stated.get("flow") or {}
    if flow.get("sdc") != [f"constraints/{level}_func.sdc"]:
        raise Unreadable(f"designs/{level}.json: flow.sdc is not constraints/{level}_func.sdc")
    flow["sdc"] = [f"constraints/{level}_{GRADE}_func.sdc"]
    return json.dumps(stated, indent=2) + "\n"


def outputs():
    """Every file of the grade, as PATH -> text."""
    files = {}
    for level in LEVELS:
        for kind in ("func", "flow"):
            source = ROOT / "constraints" / f"{level}_{kind}.sdc"
            if not source.exists():
                raise Unreadable(f"{source.relative_to(ROOT)} is missing")
            files[f"constraints/{level}_{GRADE}_{kind}.sdc"] = scale_sdc(level, kind, source.read_text())
        design = ROOT / "designs" / f"{level}.json"
        if not design.exists():
            raise Unreadable(f"designs/{level}.json is missing")
        files[f"designs/{level}_{GRADE}.json"] = grade_design(level, design.read_text())
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("write", "check"))
    arguments = parser.parse_args()
    try:
        files = outputs()
    except (Unreadable, ValueError) as error:
        print(f"grade: {error}", file=sys.stderr)
        return 2
    stale = []
    for path, text in files.items():
        target = ROOT / path
        if arguments.action == "write":
            target.write_text(text)
            print(f"wrote {path}")
        elif not target.exists() or target.read_text() != text:
            stale.append(path)
    for path in stale:
        print(f"grade: {path} differs from what scripts/grade.py writes", file=sys.stderr)
    if arguments.action == "check" and not stale:
        print(f"grade: {len(files)} files of the {GRADE} MHz grade agree with their 800 MHz sources")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
