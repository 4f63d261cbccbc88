#!/usr/bin/env python3
"""Tables of flat slack across the partition pins and of the clock taps, and two run excerpts, from the flat reports.

A missing report, section or document marker stops it with exit status 2, before anything is written.

With --check-sides it writes nothing and judges the split of the flat setup slack at every partition
port: exit status 1 when the partition's or the top's side of a port is negative, scan ports aside,
whose top side also holds a top port's budget (doc/budgets.rst, Flat slack across the pins).
"""

import argparse
import datetime
import pathlib
import re
import sys
import textwrap

FLAT_SUMMARY = re.compile(r"FLAT (setup|hold) mode (\S+) corner (\S+) wns_ns \S+ tns_ns \S+ violations \d+$")
FLAT_GROUP = re.compile(r"FLAT group (\S+) check (setup|hold) mode (\S+) corner (\S+) "
                        r"(?:slack_ns (\S+) from (\S+) to (\S+) sram (yes|no)|none)$")
FLAT_PORT = re.compile(r"FLAT port master (\S+) port (\S+) direction (input|output) pins (\d+) mode (\S+) corner (\S+) "
                       r"setup_ns (\S+) setup_pin (\S+) arrival_ns (\S+) hold_ns (\S+) hold_pin (\S+)$")
FLAT_COMPLETE = re.compile(r"FLAT complete mode (\S+) corner (\S+)$")
CLOCK_SINKS = re.compile(r"CLOCK sinks clock (\S+) flops (\d+) insertion_max_ps (\S+) insertion_min_ps (\S+) skew_ps (\S+)$")
CLOCK_TAP = re.compile(r"CLOCK tap instance (\S+) master (\S+) arrival_ps (\S+) pin (\S+)$")
CLOCK_COMPLETE = re.compile(r"CLOCK complete corner (\S+)$")
GET_PORTS = r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]"

GENERATED = "written by scripts/timing_tables.py (make reports), not by hand"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")


class Missing(Exception):
    pass


def picoseconds(text):
    return None if text in ("none", "-") else float(text) * 1000


def read_lines(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise Missing(f"{path} is missing")
    return [line.strip() for line in path.read_text().splitlines()]


def read_flat(paths, groups):
    reports = {}
    for path in paths:
        report = {"groups": {}, "ports": {}, "lines": []}
        key = None
        for line in read_lines(path):
            if found := FLAT_SUMMARY.match(line):
                key = found[2], found[3]
                report["lines"].append(line)
            elif found := FLAT_GROUP.match(line):
                report["groups"][found[1], found[2]] = (picoseconds(found[5] or "none"), found[6], found[7], found[8])
            elif found := FLAT_PORT.match(line):
                report["ports"][found[1], found[2], found[3]] = {
                    "pins": int(found[4]), "setup": picoseconds(found[7]), "setup_pin": found[8],
                    "arrival": picoseconds(found[9]), "hold": picoseconds(found[10]), "hold_pin": found[11]}
            elif found := FLAT_COMPLETE.match(line):
                report["complete"] = True
        if key is None or not report.get("complete"):
            raise Missing(f"{path}: the report did not reach its end")
        for group in groups:
            for check in ("setup", "hold"):
                if (group, check) not in report["groups"]:
                    raise Missing(f"{path}: no {check} line for path group {group}")
        if not report["ports"]:
            raise Missing(f"{path}: no partition pin lines")
        reports[key] = report
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in reports:
                raise Missing(f"no flat report for {mode} at {corner}")
    return reports


def read_clock(paths):
    reports = {}
    for path in paths:
        report = {"taps": {}, "sinks": {}, "lines": []}
        corner = None
        for line in read_lines(path):
            if found := CLOCK_TAP.match(line):
                report["taps"][found[1]] = float(found[3])
                report["lines"].append(line)
            elif found := CLOCK_SINKS.match(line):
                report["sinks"][found[1]] = float(found[3]), float(found[4]), float(found[5]), int(found[2])
                report["lines"].append(line)
            elif found := CLOCK_COMPLETE.match(line):
                corner = found[1]
        if corner is None:
            raise Missing(f"{path}: the report did not reach its end")
        if not report["taps"] or not report["sinks"]:
            raise Missing(f"{path}: no tap or no flip-flop lines")
        reports[corner] = report
    for corner in CORNERS:
        if corner not in reports:
            raise Missing(f"no clock report for {corner}")
    if reports["slow"]["taps"].keys() != reports["fast"]["taps"].keys():
        raise Missing("the clock reports name different taps")
    return reports


def read_budgets(path):
    """The period, the setup uncertainty and the -max delay of every port bus of a partition's SDC, in ps."""
    text = re.sub(r"\\\n", " ", "\n".join(line for line in read_lines(path) if not line.startswith("#")))
    named = {name: (braced or single).split() for name, braced, single in re.findall(rf"^set (\w+) {GET_PORTS}", text, re.M)}
    period = re.search(r"create_clock .*-period ([\d.]+)", text)
    uncertainty = re.search(r"set_clock_uncertainty -setup ([\d.]+)", text)
    if not period or not uncertainty:
        raise Missing(f"{path}: no clock period or setup uncertainty")
    budgets = {}
    for kind, delay, target in re.findall(r"^set_(input|output)_delay .*-max ([\d.]+) (.+)$", text, re.M):
        if found := re.fullmatch(r"\$(\w+)", target.strip()):
            if found[1] not in named:
                raise Missing(f"{path}: {target} is not a port collection")
            ports = named[found[1]]
        elif found := re.fullmatch(GET_PORTS, target.strip()):
            ports = (found[1] or found[2]).split()
        else:
            raise Missing(f"{path}: target not understood: {target}")
        for port in ports:
            bus = re.sub(r"\[\*\]$", "", port)
            if not re.fullmatch(r"\w+", bus):
                raise Missing(f"{path}: port pattern not understood: {port}")
            budgets[bus] = kind, float(delay)
    return float(period[1]), float(uncertainty[1]), budgets


def whole(value):
    return "no path" if value is None else f"{value:.0f}"


def tenths(value):
    return "no path" if value is None else f"{value:.1f}"


def paragraph(text):
    return textwrap.fill(text, width=79).splitlines() + [""]


def pair(first, second):
    return f"{whole(first)} / {whole(second)}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


sides = []
SCAN_PORTS = ("scan_in", "scan_out")


def check_sides():
    """Each side of every timed partition port, and whether any but the scan ports is negative."""
    failed = 0
    for master, bus, direction, delay, setup, inside, outside in sides:
        if setup is None:
            continue
        if inside is None or outside is None:
            raise Missing(f"{master} {bus}: setup slack without an arrival to split it")
        negative = inside < 0 or outside < 0
        exempt = bus in SCAN_PORTS
        mark = "scan" if exempt else ("FAIL" if negative else "pass")
        print(f"{mark:<5} {master:<14} {bus:<16} {direction:<6} budget {delay:5.0f}  flat {setup:6.0f}  "
              f"partition's side {inside:6.0f}  top's side {outside:6.0f}")
        failed += negative and not exempt
    print(f"budget sides: {failed} non-scan ports with a negative side")
    return failed


def budget_rows(flat, budgets):
    """One row a partition port bus: budget, flat slack at both corners, and the split of the slow setup slack."""
    rows = []
    untimed = []
    sides.clear()
    slow = flat["func", "slow"]["ports"]
    fast = flat["func", "fast"]["ports"]
    for master, (period, uncertainty, delays) in budgets.items():
        found = sorted((key for key in slow if key[0] == master), key=lambda key: (
            list(delays).index(key[1]) if key[1] in delays else len(delays), key[1]))
        if not found:
            raise Missing(f"no partition pin lines for {master}")
        for bus in delays:
            if not any(key[1] == bus for key in found):
                raise Missing(f"{master} {bus} has a budget but no line in the flat report")
        for key in found:
            _, bus, direction = key
            if key not in fast:
                raise Missing(f"{master} {bus} is missing from the fast report")
            here, there = slow[key], fast[key]
            timed = any(value is not None for value in (here["setup"], here["hold"], there["setup"], there["hold"]))
            if bus not in delays:
                if timed:
                    raise Missing(f"{master} {bus} has timed paths but no budget in its SDC")
                untimed.append(f"``{bus}`` of {master}")
                continue
            kind, delay = delays[bus]
            if kind != direction:
                raise Missing(f"{master} {bus} is an {direction} with an {kind} delay")
            inside = outside = None
            if here["setup"] is not None and here["arrival"] is not None:
                if direction == "output":
                    inside = period - delay - uncertainty - here["arrival"]
                    outside = here["setup"] - inside
                else:
                    outside = delay - here["arrival"]
                    inside = here["setup"] - outside
            rows.append([master, f"``{bus}``", "out" if direction == "output" else "in", f"{delay:.0f}",
                         pair(here["setup"], there["setup"]), pair(here["hold"], there["hold"]),
                         whole(inside), whole(outside)])
            sides.append((master, bus, direction, delay, here["setup"], inside, outside))
    return rows, untimed


def group_rows(flat, mode, groups):
    rows = []
    for group in groups:
        row = [f"``{group}``"]
        for check in ("setup", "hold"):
            for corner in CORNERS:
                slack, _, _, sram = flat[mode, corner]["groups"][group, check]
                row.append(tenths(slack) + (" *" if sram == "yes" else ""))
        rows.append(row)
    return rows


def replace_region(path, name, lines):
    """The document's text with the lines between its two markers replaced."""
    path = pathlib.Path(path)
    if not path.exists():
        raise Missing(f"{path} is missing")
    text = path.read_text()
    begin = re.search(rf"^\.\. {name} begin[^\n]*\n", text, re.M)
    end = re.search(rf"^\.\. {name} end\n", text, re.M)
    if not begin or not end or end.start() < begin.end():
        raise Missing(f"{path}: no '.. {name} begin' and '.. {name} end' markers")
    return text[:begin.end()] + "\n".join(["", f".. {GENERATED}", ""] + lines) + "\n\n" + text[end.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", nargs="+", required=True, help="reports of flat_timing.tcl, every mode and corner")
    parser.add_argument("--clock", nargs="+", help="reports of clock_tree.tcl, every corner")
    parser.add_argument("--groups", nargs="+", required=True, help="path groups that every flat report must give")
    parser.add_argument("--budgets", nargs="+", required=True, help="MASTER=SDC, the partitions' functional SDCs")
    parser.add_argument("--commit", help="commit of the sources that the reports were made from")
    parser.add_argument("--date", help="day of the reports, by default the day their files were written")
    parser.add_argument("--runs", help="folder for the run excerpts")
    parser.add_argument("--budget-doc")
    parser.add_argument("--clock-doc")
    parser.add_argument("--grade", help="speed grade in MHz that the reports were timed at, named in the excerpts")
    parser.add_argument("--check-sides", action="store_true", help="judge the split of the flat slack, write nothing")
    arguments = parser.parse_args()
    if not arguments.check_sides and None in (arguments.clock, arguments.commit, arguments.runs):
        parser.error("--clock, --commit and --runs are needed unless --check-sides")
    if (arguments.budget_doc is None) != (arguments.clock_doc is None):
        parser.error("--budget-doc and --clock-doc go together")

    if arguments.check_sides:
        try:
            flat = read_flat(arguments.flat, arguments.groups)
            budgets = {}
            for item in arguments.budgets:
                master, _, sdc = item.partition("=")
                budgets[master] = read_budgets(sdc)
            budget_rows(flat, budgets)
            return 1 if check_sides() else 0
        except Missing as error:
            print(f"timing_tables: cannot run: {error}", file=sys.stderr)
            return 2

    try:
        flat = read_flat(arguments.flat, arguments.groups)
        clock = read_clock(arguments.clock)
        budgets = {}
        for item in arguments.budgets:
            master, _, sdc = item.partition("=")
            budgets[master] = read_budgets(sdc)
        inputs = [pathlib.Path(path) for path in arguments.flat + arguments.clock]
        date = arguments.date or datetime.date.fromtimestamp(max(path.stat().st_mtime for path in inputs)).isoformat()
        source = f"Figures from the flat reports of commit ``{arguments.commit}``, made on {date}, in ps."

        # Budget table
        rows, untimed = budget_rows(flat, budgets)
        lines = [source, ""]
        lines += list_table(["Level", "Port", "Dir", "Budget", "Setup slack, slow / fast", "Hold slack, slow / fast",
                             "Partition's side", "Top's side"], rows)
        if untimed:
            lines += [""] + paragraph(f"No path is timed through {' or '.join(untimed)} in the functional mode.")
        outputs = {}
        if arguments.budget_doc:
            outputs[arguments.budget_doc] = replace_region(arguments.budget_doc, "flat slack table", lines)

        # Tap table
        taps = sorted(clock["slow"]["taps"])
        spread = {corner: max(clock[corner]["taps"].values()) - min(clock[corner]["taps"].values()) for corner in CORNERS}
        tap_rows = [[f"``{tap}/clk``", f"{clock['slow']['taps'][tap]:.1f}", f"{clock['fast']['taps'][tap]:.1f}"]
                    for tap in taps]
        tap_rows.append(["Spread", f"{spread['slow']:.1f}", f"{spread['fast']:.1f}"])
        sink_rows = []
        for name in sorted(clock["slow"]["sinks"]):
            if name not in clock["fast"]["sinks"]:
                raise Missing(f"clock {name} is missing from the fast report")
            slow, fast = clock["slow"]["sinks"][name], clock["fast"]["sinks"][name]
            sink_rows.append([f"``{name}``", str(slow[3]), f"{slow[0]:.1f} / {fast[0]:.1f}",
                              f"{slow[2]:.1f} / {fast[2]:.1f}"])
        tap_lines = [source, ""] + list_table(["Tap", "Slow", "Fast"], tap_rows) + [""]
        tap_lines += list_table(["Clock", "Flip-flops", "Insertion, slow / fast", "Skew, slow / fast"], sink_rows)
        if arguments.clock_doc:
            outputs[arguments.clock_doc] = replace_region(arguments.clock_doc, "tap table", tap_lines)

        # Run excerpts
        runs = pathlib.Path(arguments.runs)
        header = [f".. {GENERATED}", ""]
        grade = f" at {arguments.grade} MHz" if arguments.grade else ""
        suffix = f"-{arguments.grade}" if arguments.grade else ""
        title = f"Flat timing by path group{grade}, commit {arguments.commit}"
        excerpt = header + [title, "=" * len(title), ""] + paragraph(
            f"``make check-flat-timing`` timed the routed top with its partitions flat, from the netlists and "
            f"parasitics of each level's sign-off run at commit ``{arguments.commit}``, on {date}, against the "
            f"constraints of the {arguments.grade or 'unit'}{' MHz grade' if arguments.grade else ''}. A group is named "
            f"by where its paths start and end: a port of the top, a cell of the top, or a partition instance. "
            f"Figures are the worst slack in ps. An asterisk marks a path that starts or ends at an SRAM macro, "
            f"whose typical-only view makes the figure an estimate.")
        for mode, heading in zip(MODES, ("Functional mode", "Shift mode")):
            excerpt += [heading, "-" * len(heading), ""]
            excerpt += list_table(["Group", "Setup, slow", "Setup, fast", "Hold, slow", "Hold, fast"],
                                  group_rows(flat, mode, arguments.groups)) + [""]
        empty = [group for group in arguments.groups if all(
            flat[key]["groups"][group, check][0] is None for key in flat for check in ("setup", "hold"))]
        if empty:
            excerpt += paragraph(f"No path was found in {', '.join(f'``{group}``' for group in empty)} in any mode "
                                 f"or corner. Unconstrained paths belong to no group.")
        excerpt += ["Summary lines of the four reports::", ""]
        for mode in MODES:
            for corner in CORNERS:
                excerpt += [f"   {line}" for line in flat[mode, corner]["lines"]]
        excerpt += [""] + paragraph("Worst setup path of each group in the functional mode at the slow corner, and "
                                    "worst hold path at the fast corner::")
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            for group in arguments.groups:
                slack, start, end, _ = flat["func", corner]["groups"][group, check]
                if slack is not None:
                    excerpt.append(f"   {corner} {check} {group} {slack:.1f} from {start} to {end}")
        ranked = sorted((port["setup"], f"{key[0]} ``{key[1]}``", port["setup_pin"])
                        for key, port in flat["func", "slow"]["ports"].items() if port["setup"] is not None)
        excerpt += ["", "Partition pins with the least setup slack in the functional mode at the slow corner:", ""]
        excerpt += list_table(["Port", "Worst pin", "Setup slack"],
                              [[name, f"``{pin}``", f"{slack:.0f}"] for slack, name, pin in ranked[:5]])
        ranked = sorted((port["hold"], f"{key[0]} ``{key[1]}``", port["hold_pin"])
                        for key, port in flat["func", "fast"]["ports"].items() if port["hold"] is not None)
        excerpt += ["", "And with the least hold slack at the fast corner:", ""]
        excerpt += list_table(["Port", "Worst pin", "Hold slack"],
                              [[name, f"``{pin}``", f"{slack:.0f}"] for slack, name, pin in ranked[:5]])
        flat_path = runs / f"{date}-flat-timing-eou{suffix}.rst"
        outputs[flat_path] = "\n".join(excerpt) + "\n"

        title = f"Clock taps and insertion{grade}, commit {arguments.commit}"
        excerpt = header + [title, "=" * len(title), ""] + paragraph(
            f"``make check-clock-tree`` read the routed top flat with its partitions at commit "
            f"``{arguments.commit}``, on {date}, in the functional mode without OCV. Arrivals are of the rising "
            f"edge of ``clk`` from the clock pin, in ps. A tap is the first cell on the clock net inside its "
            f"partition.")
        excerpt += list_table(["Tap", "Slow", "Fast"], tap_rows) + [""]
        excerpt += list_table(["Clock", "Flip-flops", "Insertion, slow / fast", "Skew, slow / fast"], sink_rows)
        excerpt += ["", "Lines from the reports::", ""]
        for corner in CORNERS:
            excerpt += [f"   {corner}: {line}" for line in clock[corner]["lines"]]
        clock_path = runs / f"{date}-clock-taps-eou{suffix}.rst"
        outputs[clock_path] = "\n".join(excerpt) + "\n"
    except Missing as error:
        print(f"timing_tables: cannot run: {error}", file=sys.stderr)
        return 2

    # Nothing is written until every input has been read
    runs.mkdir(parents=True, exist_ok=True)
    for path, text in outputs.items():
        pathlib.Path(path).write_text(text)
    docs = f" and the tables in {arguments.budget_doc} and {arguments.clock_doc}" if arguments.budget_doc else ""
    print(f"timing_tables: wrote {flat_path}, {clock_path}{docs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
