#!/usr/bin/env python3
"""Judge one eqcheck proof from its report.json and exit status: pass only on a strict, register-by-register EQUIVALENT."""

import argparse
import json
import pathlib
import re
import sys

WORDS = {
    "EQUIVALENT": "EQUIVALENT",
    "NOT-EQUIVALENT": "NOT EQUIVALENT",
    "NOT_EQUIVALENT": "NOT EQUIVALENT",
    "INCONCLUSIVE": "UNDECIDED",
    "REJECTED": "REFUSED",
}
EXIT_WORDS = {1: "NOT EQUIVALENT", 2: "UNDECIDED", 3: "REFUSED", 4: "REFUSED", 5: "NOT RUN"}
SECTIONS = ("verdict", "exit_code", "claim", "designs", "comparison", "counted", "resources")
VERDICT_LINE = re.compile(r"\bVerdict: .*")


def last_verdict_line(log):
    if not log or not log.exists():
        return None
    lines = VERDICT_LINE.findall(log.read_text(errors="replace"))
    return lines[-1] if lines else None


def judge(report_path, status):
    """The verdict in the project's words, the figures, and the problems of one proof."""
    if not report_path.exists():
        return EXIT_WORDS.get(status, "NO VERDICT"), {}, [f"{report_path}: missing (exit {status})"]
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        return EXIT_WORDS.get(status, "NO VERDICT"), {}, [f"{report_path}: not readable ({error})"]

    missing = [section for section in SECTIONS if section not in report]
    if missing:
        return EXIT_WORDS.get(status, "NO VERDICT"), {}, [f"{report_path}: no {', '.join(missing)}"]

    verdict = WORDS.get(report["verdict"], report["verdict"])
    counted = report["counted"]
    comparison = report["comparison"]
    stores = counted.get("stores") or [0, 0]
    figures = {
        "outputs": counted.get("outputs_compared", 0),
        "box_pins": counted.get("box_pins_compared", 0),
        "registers": stores[0],
        "points": comparison.get("compare_points_compared", 0),
        "wall_s": round(report["resources"].get("wall_s") or 0.0, 1),
    }

    problems = []
    if status != 0 or report["exit_code"] != 0 or report["verdict"] != "EQUIVALENT":
        problems.append(f"{verdict}, exit {status}: {report.get('why') or report['claim']}")
        for difference in comparison.get("differences", [])[:5]:
            golden, candidate = difference.get("golden"), difference.get("candidate")
            where = golden if golden == candidate else f"{golden} (golden), {candidate} (candidate)"
            problems.append(f"differs at {where}")
        return verdict, figures, problems
    if "register by register" not in report["claim"]:
        problems.append(f"not a register-by-register claim: {report['claim']}")
    if stores[0] != stores[1] or stores[0] == 0:
        problems.append(f"registers of the two designs: {stores[0]} and {stores[1]}")
    if figures["outputs"] == 0 or figures["points"] == 0:
        problems.append("no output or compare point was compared")
    if comparison.get("differences_found"):
        problems.append(f"{comparison['differences_found']} differences in an equivalent report")
    return verdict, figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--status", type=int, required=True, help="eqcheck's exit status")
    parser.add_argument("--name", required=True, help="level and proof, for the messages")
    parser.add_argument("--log", type=pathlib.Path)
    arguments = parser.parse_args()

    verdict, figures, problems = judge(arguments.report, arguments.status)
    key = re.sub(r"\W+", "_", arguments.name)
    for figure, value in figures.items():
        print(f"FIGURE equivalence_{key}_{figure} {value}")
    if problems:
        print(f"CHECK FAIL {arguments.name}: {verdict}")
        for problem in problems:
            print(f"  {problem}")
        line = last_verdict_line(arguments.log)
        if line:
            print(f"  eqcheck: {line}")
        return 1
    print(f"{arguments.name}: {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
