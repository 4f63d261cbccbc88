#!/usr/bin/env python3
"""Judge the four-state reset simulations: no control output of the top unknown after reset.

Each log comes from checks/fourstate_tb.sv for one release order, with the
simulator's exit status in LOG.status. The control outputs are read from the
top's RTL, so an output that the testbench leaves unchecked is a miss.
"""

import argparse
import pathlib
import re
import sys

CONTROL_PORT = re.compile(r"^(grad_ready|m_axi_\w+(valid|ready)|s_axil_\w+(valid|ready))$")
OUTPUT_LINE = re.compile(
    r"FOURSTATE output (\w+) domain (core|control) samples (\d+) unknown (\d+) first_unknown (-?\d+)$")
PHASE_LINE = re.compile(r"FOURSTATE phase ctrl_phase samples (\d+) unknown (\d+) steady (\d+) high (\d+)$")
ORDER_LINE = re.compile(r"FOURSTATE order (\w+) core_release (-?\d+) control_release (-?\d+) settle (\d+)$")
VERDICT_LINE = re.compile(r"FOURSTATE (PASS|FAIL)\b")


def control_outputs(top_rtl):
    """Output ports of the top whose names mark a valid or ready, and grad_ready."""
    ports = re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?", top_rtl.read_text(), re.M)
    names = sorted(name for name in ports if CONTROL_PORT.match(name))
    if not names:
        raise ValueError(f"no control outputs found in {top_rtl}")
    return names


def judge(log, expected):
    """Figures and problems of one run."""
    problems = []
    status_file = pathlib.Path(f"{log}.status")
    if not log.exists():
        return {}, [f"{log}: missing"]
    if not status_file.exists():
        return {}, [f"{status_file}: missing, so the simulator's exit status is unknown"]
    status = status_file.read_text().strip()
    if status != "0":
        problems.append(f"{log}: the simulator exited with {status}")

    figures = {"order": None, "unknown": 0, "outputs": {}}
    phase = None
    verdicts = []
    for line in log.read_text().splitlines():
        text = line.strip()
        if "FOURSTATE" not in text:
            continue
        text = text[text.index("FOURSTATE"):]
        if found := ORDER_LINE.match(text):
            figures["order"] = found[1]
        elif found := OUTPUT_LINE.match(text):
            samples, unknown = int(found[3]), int(found[4])
            figures["outputs"][found[1]] = (samples, unknown, int(found[5]))
            figures["unknown"] += unknown
        elif found := PHASE_LINE.match(text):
            phase = tuple(int(value) for value in found.groups())
        elif found := VERDICT_LINE.match(text):
            verdicts.append(found[1])
        else:
            problems.append(f"{log}: line not understood: {text}")

    if figures["order"] is None:
        problems.append(f"{log}: no release order reported, so the run did not reach its end")
    if verdicts != ["PASS"]:
        problems.append(f"{log}: verdict {verdicts or 'missing'}")
    for name in expected:
        if name not in figures["outputs"]:
            problems.append(f"{log}: {name} was not checked")
            continue
        samples, unknown, first = figures["outputs"][name]
        if samples < 100:
            problems.append(f"{log}: {name} sampled only {samples} times")
        if unknown:
            problems.append(f"{log}: {name} unknown in {unknown} of {samples} samples, first in cycle {first}")
    for name in figures["outputs"]:
        if name not in expected:
            problems.append(f"{log}: {name} is not a control output of the top")
    if phase is None:
        problems.append(f"{log}: ctrl_phase was not checked")
    else:
        samples, unknown, steady, high = phase
        figures["phase"] = phase
        if samples < 100 or unknown or steady or abs(2 * high - samples) > 1:
            problems.append(f"{log}: ctrl_phase does not alternate every cycle "
                            f"({samples} samples, {unknown} unknown, {steady} without a change, {high} high)")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-rtl", type=pathlib.Path, default=pathlib.Path("rtl/eou.sv"))
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        expected = control_outputs(arguments.top_rtl)
    except (OSError, ValueError) as error:
        print(f"fourstate: cannot run: {error}", file=sys.stderr)
        return 2

    problems = []
    unknown = 0
    for log in arguments.logs:
        figures, found = judge(log, expected)
        problems += found
        unknown += figures.get("unknown", 0)
        if figures.get("order"):
            phase = figures.get("phase", (0, 0, 0, 0))
            print(f"fourstate {figures['order']}: {len(figures['outputs'])} of {len(expected)} control outputs checked, "
                  f"{figures['unknown']} unknown samples; ctrl_phase {phase[0]} samples, {phase[3]} high, "
                  f"{phase[1]} unknown, {phase[2]} without a change")
    print(f"FIGURE fourstate_unknown_samples {unknown}")
    for problem in problems:
        print(f"fourstate: {problem}", file=sys.stderr)
    print("fourstate: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
