#!/usr/bin/env python3
"""Judge the flat timing excerpts and the clock tree reports that checks/flat_timing.tcl and checks/clock_tree.tcl write.

flat   every mode and corner present, setup and hold slack not negative, every driver annotated, every path group
       and the partition pins reported
clock  tap arrivals within their window, insertion and skew of each clock's flip-flops under their limits

Exit status: 0 when every figure meets its target, 1 on a miss, 2 when a report is missing or not understood.
"""

import argparse
import pathlib
import re
import sys

FLAT_SLACK = re.compile(r"FLAT (setup|hold) mode (\S+) corner (\S+) wns_ns (\S+) tns_ns (\S+) violations (\d+)$")
FLAT_ANNOTATION = re.compile(r"FLAT annotation mode (\S+) corner (\S+) unannotated_drivers (\d+)$")
CLOCK_SINKS = re.compile(r"CLOCK sinks clock (\S+) flops (\d+) insertion_max_ps (\S+) insertion_min_ps (\S+) skew_ps (\S+)$")
CLOCK_TAP = re.compile(r"CLOCK tap instance (\S+) master (\S+) arrival_ps (\S+) pin (\S+)$")
CLOCK_UNCLOCKED = re.compile(r"CLOCK unclocked flops (\d+)$")
CLOCK_SHARED = re.compile(r"CLOCK shared flops (\d+)$")
FLAT_COMPLETE = re.compile(r"FLAT complete mode (\S+) corner (\S+)$")
FLAT_GROUP = re.compile(r"FLAT group (\S+) check (setup|hold) mode (\S+) corner (\S+) "
                        r"(?:slack_ns (\S+) from (\S+) to (\S+) sram (yes|no)|none)$")
FLAT_ORIGIN = re.compile(r"FLAT origin instance (\S+) mode (\S+) corner (\S+) tap_early_ns (\S+) tap_late_ns (\S+) "
                         r"outputs_ns (\S+) inputs_ns (\S+)$")
FLAT_PORT = re.compile(r"FLAT port master (\S+) port (\S+) direction (input|output) pins (\d+) mode (\S+) corner (\S+) "
                       r"setup_ns (\S+) setup_pin (\S+) arrival_ns (\S+) hold_ns (\S+) hold_pin (\S+)$")
CLOCK_COMPLETE = re.compile(r"CLOCK complete corner (\S+)$")


class CannotRun(Exception):
    pass


def summary_lines(path, prefix):
    path = pathlib.Path(path)
    if not path.exists():
        raise CannotRun(f"{path}: missing")
    lines = [line.strip() for line in path.read_text().splitlines() if line.startswith(prefix + " ")]
    if not lines:
        raise CannotRun(f"{path}: no {prefix} line, so the run did not finish")
    return lines


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path}: {text} is not a number")


def flat(arguments):
    problems = []
    seen = set()
    worst = {}
    groups = {}
    ports = {}
    for path in arguments.reports:
        for line in summary_lines(path, "FLAT"):
            if found := FLAT_SLACK.match(line):
                check, mode, corner = found[1], found[2], found[3]
                wns, tns, count = number(found[4], path), number(found[5], path), int(found[6])
                seen.add((check, mode, corner))
                worst[check, mode, corner] = wns
                print(f"FIGURE flat_{check}_wns_ns {mode} {corner} {wns:.4f} tns {tns:.4f} violations {count}")
                if wns < 0:
                    problems.append(f"{check} in {mode} at {corner}: WNS {wns:.4f} ns, {count} endpoints")
            elif found := FLAT_ANNOTATION.match(line):
                unannotated = int(found[3])
                seen.add(("annotation", found[1], found[2]))
                print(f"FIGURE flat_unannotated_drivers {found[1]} {found[2]} {unannotated}")
                if unannotated:
                    problems.append(f"{unannotated} drivers without parasitics in {found[1]} at {found[2]}")
            elif found := FLAT_COMPLETE.match(line):
                seen.add(("complete", found[1], found[2]))
            elif found := FLAT_GROUP.match(line):
                group, check, mode, corner = found[1], found[2], found[3], found[4]
                slack = None if found[5] is None else number(found[5], path)
                groups[group, check, mode, corner] = slack
                if slack is None:
                    print(f"FIGURE flat_group_slack_ns {mode} {corner} {group} {check} none")
                else:
                    estimate = " estimate" if found[8] == "yes" else ""
                    print(f"FIGURE flat_group_slack_ns {mode} {corner} {group} {check} {slack:.4f}{estimate}")
            elif found := FLAT_ORIGIN.match(line):
                for field in range(4, 8):
                    number(found[field], path)
            elif found := FLAT_PORT.match(line):
                mode, corner = found[5], found[6]
                for field in (7, 10):
                    if found[field] != "none":
                        number(found[field], path)
                ports[mode, corner] = ports.get((mode, corner), 0) + 1
            else:
                raise CannotRun(f"{path}: line not understood: {line}")
    for item in arguments.expect:
        mode, corner = item.split(":")
        for check in ("setup", "hold", "annotation", "complete"):
            if (check, mode, corner) not in seen:
                problems.append(f"no {check} figure for {mode} at {corner}")
        for group in arguments.groups:
            for check in ("setup", "hold"):
                if (group, check, mode, corner) not in groups:
                    raise CannotRun(f"no {check} line for path group {group} in {mode} at {corner}")
        if not ports.get((mode, corner)):
            raise CannotRun(f"no partition pin lines in {mode} at {corner}")
        # Every path lies in exactly one group, so the worst group is the worst path
        for check in ("setup", "hold"):
            slacks = [groups[group, check, mode, corner] for group in arguments.groups]
            slacks = [slack for slack in slacks if slack is not None]
            wns = worst.get((check, mode, corner), float("inf"))
            if wns < 1e6 and (not slacks or min(slacks) > wns + 0.00005):
                raise CannotRun(f"{check} in {mode} at {corner}: the worst path, {wns:.4f} ns, lies in no path group")
    return problems


def clock(arguments):
    problems = []
    taps = {}
    clocks = {}
    complete = set()
    for path in arguments.reports:
        for line in summary_lines(path, "CLOCK"):
            if found := CLOCK_SINKS.match(line):
                name = found[1]
                flops, latest, earliest, skew = (int(found[2]), number(found[3], path), number(found[4], path),
                                                 number(found[5], path))
                limit = arguments.divided_insertion if name in arguments.divided else arguments.insertion
                print(f"FIGURE clock_insertion_ps {path.stem} {name} {latest:.1f} max {limit:g} ({flops} flops)")
                print(f"FIGURE clock_skew_ps {path.stem} {name} {skew:.1f} max {arguments.skew:g}")
                clocks.setdefault(name, []).append(path)
                if latest > limit:
                    problems.append(f"{path.stem}: insertion of {name} reaches {latest:.1f} ps, over {limit:g}")
                if skew > arguments.skew:
                    problems.append(f"{path.stem}: skew of {name} is {skew:.1f} ps, over {arguments.skew:g}")
            elif found := CLOCK_TAP.match(line):
                taps.setdefault(path, {})[found[1]] = (number(found[3], path), found[4])
            elif found := CLOCK_UNCLOCKED.match(line):
                problems.append(f"{path.stem}: {found[1]} flip-flops see no clock")
            elif found := CLOCK_SHARED.match(line):
                print(f"clock {path.stem}: {found[1]} flip-flops reached by two clocks")
            elif CLOCK_COMPLETE.match(line):
                complete.add(path)
            else:
                raise CannotRun(f"{path}: line not understood: {line}")
    for path in arguments.reports:
        if path not in complete:
            problems.append(f"{path.stem}: the report did not reach its end")
    for name in arguments.clocks:
        if name not in clocks:
            problems.append(f"no flip-flop figure for clock {name}")
    for path in arguments.reports:
        found = taps.get(path, {})
        if len(found) != arguments.taps:
            problems.append(f"{path.stem}: {len(found)} taps found, {arguments.taps} expected")
            continue
        if not found:
            continue
        arrivals = {instance: value for instance, (value, _) in found.items()}
        spread = max(arrivals.values()) - min(arrivals.values())
        listing = ", ".join(f"{instance} {value:.1f}" for instance, value in sorted(arrivals.items()))
        print(f"clock taps {path.stem}: {listing}")
        print(f"FIGURE clock_tap_spread_ps {path.stem} {spread:.1f} max {arguments.tap_spread:g}")
        if spread > arguments.tap_spread:
            problems.append(f"{path.stem}: tap arrivals spread over {spread:.1f} ps, over {arguments.tap_spread:g}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("flat")
    first.add_argument("reports", nargs="+", type=pathlib.Path)
    first.add_argument("--expect", nargs="+", required=True, help="MODE:CORNER pairs that must be reported")
    first.add_argument("--groups", nargs="+", required=True, help="path groups that every MODE:CORNER must report")
    second = commands.add_parser("clock")
    second.add_argument("reports", nargs="+", type=pathlib.Path)
    second.add_argument("--clocks", nargs="+", required=True, help="clocks that must reach flip-flops")
    second.add_argument("--divided", nargs="*", default=[], help="clocks that pass through the divider")
    second.add_argument("--insertion", type=float, required=True, help="ps")
    second.add_argument("--divided-insertion", type=float, required=True, help="ps")
    second.add_argument("--skew", type=float, required=True, help="ps")
    second.add_argument("--taps", type=int, default=0, help="partition instances expected")
    second.add_argument("--tap-spread", type=float, default=0.0, help="ps")
    arguments = parser.parse_args()
    try:
        problems = flat(arguments) if arguments.command == "flat" else clock(arguments)
    except CannotRun as error:
        print(f"timing_reports {arguments.command}: cannot run: {error}", file=sys.stderr)
        return 2
    for problem in problems:
        print(f"timing_reports {arguments.command}: {problem}", file=sys.stderr)
    print(f"timing_reports {arguments.command}: {'MISS' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
