#!/usr/bin/env python3
"""The comparison of the two products, per level and for the whole unit, from one build.

Reads sign-off's report.json of the ten configurations (eou_lane, eou_coalescer, eou, eou64_lane and
eou64, each at 900 and 800 MHz) and the output of the project's checks of the same build (the lines
that `make checks` prints: a '== CHECK' line, then the check's 'FIGURE' lines), and writes the
table of doc/products.rst. Energy per row is the workload's power times the 17 cycles of a row at the
grade's clock; logic power is sign-off's power less the limits' fixed SRAM figures.

A missing report, figure or check stops it with exit status 2, before anything is written.

Usage: compare_products.py --signoff build/signoff --checks-log LOG --limits signoff --run NAME --out doc/products.rst
"""

import argparse
import json
import pathlib
import re
import sys
import tomllib

GENERATED = "written by scripts/compare_products.py from the build's sign-off reports and checks, not by hand"
PRODUCTS = {
    # product: (lane level, coalescer level, top)
    "eou": ("eou_lane", "eou_coalescer", "eou"),
    "eou64": ("eou64_lane", "eou_coalescer", "eou64"),
}
GRADES = {"900": 0.9, "800": 0.8}    # grade: clock in GHz
CYCLES_PER_ROW = 17
LANES = 4
# Working-set case of the bench's counters run: misses then hits of the second pass, by the model at
# each size, which the bench compares with the unit's counters (Verification, cache cases)
WORKING_SET = {"eou": "512 misses, 0 hits", "eou64": "256 misses, then 256 hits"}


class Missing(Exception):
    pass


def config(level, grade):
    return level if grade == "800" else f"{level}_{grade}"


def report(signoff, name):
    path = signoff / name / "report.json"
    if not path.exists():
        raise Missing(f"{path} is missing")
    data = json.loads(path.read_text())
    if data.get("name") != name:
        raise Missing(f"{path} is the report of {data.get('name')}, not of {name}")
    return data


def figure(data, key):
    if key not in data["figures"]:
        raise Missing(f"{data['name']}: no figure {key}")
    return data["figures"][key]


def fixed_sram_mw(limits_dir, name, macros):
    """Sum of the limits' fixed SRAM power over the level's own macros (count per master)."""
    power = {}
    for path in sorted(limits_dir.glob(f"{name}.limits.toml")):
        power.update(tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {}))
    if not power:
        raise Missing(f"{limits_dir}/{name}.limits.toml: no [power] macro_mw")
    total = 0.0
    for master, count in macros.items():
        if master not in power:
            raise Missing(f"{name}: no fixed power for {master}")
        total += power[master] * count
    return total


def checks_figures(path):
    """Check name -> list of the words after FIGURE, from the output of make checks."""
    figures = {}
    current = None
    results = {}
    for line in path.read_text().splitlines():
        if line.startswith("== "):
            current = line[3:].strip()
            figures.setdefault(current, [])
        elif line.startswith("FIGURE ") and current:
            figures[current].append(line.split()[1:])
        elif found := re.match(r"MISS: (\S+)$", line):
            results[found[1]] = "MISS"
        elif found := re.match(r"checks: (\d+) passed, (\d+) failed$", line):
            results["checks"] = (int(found[1]), int(found[2]))
    if "checks" not in results:
        raise Missing(f"{path}: no 'checks: N passed' line, so make checks did not finish")
    return figures, results


def check_figure(figures, check, key, position=None):
    if check not in figures:
        raise Missing(f"no output of {check}")
    for words in figures[check]:
        if key in words:
            index = words.index(key)
            return words[index + 1] if position is None else words[position]
    raise Missing(f"{check}: no FIGURE line with {key}")


def flat_worst(figures, check, kind):
    if check not in figures:
        raise Missing(f"no output of {check}")
    values = [float(words[3]) for words in figures[check] if words[0] == f"flat_{kind}_wns_ns"]
    if not values:
        raise Missing(f"{check}: no flat {kind} figure")
    return min(values)


def clock_figures(figures, check):
    if check not in figures:
        raise Missing(f"no output of {check}")
    found = {}
    for words in figures[check]:
        if words[0] == "clock_insertion_ps" and words[2] == "clk":
            found[f"insertion_{words[1]}"] = float(words[3])
        elif words[0] == "clock_skew_ps" and words[2] == "clk":
            found[f"skew_{words[1]}"] = float(words[3])
        elif words[0] == "clock_tap_spread_ps":
            found[f"taps_{words[1]}"] = float(words[2])
    for key in ("insertion_slow", "skew_slow", "taps_slow", "taps_fast"):
        if key not in found:
            raise Missing(f"{check}: no {key.replace('_', ' ')} figure")
    return found


def top_check(name, top):
    return name if top == "eou" else f"{name}-{top}"


def ps(value_ns):
    return f"{value_ns * 1000:+.1f}"


def build_rows(arguments):
    signoff = pathlib.Path(arguments.signoff)
    limits = pathlib.Path(arguments.limits)
    figures, results = checks_figures(pathlib.Path(arguments.checks_log))
    reports = {}
    for product, levels in PRODUCTS.items():
        for level in levels:
            for grade in GRADES:
                name = config(level, grade)
                if name not in reports:
                    reports[name] = report(signoff, name)

    macro_counts = {
        "eou_lane": {"fakeram_256x64": 4, "fakeram_32x46": 1},
        "eou64_lane": {"fakeram_256x128": 4, "fakeram_32x46": 2},
        "eou_coalescer": {"fakeregfile_64x64": 2, "fakeram_256x64": 4},
    }
    fixed = {}
    for level, macros in macro_counts.items():
        for grade in GRADES:
            fixed[level, grade] = fixed_sram_mw(limits, config(level, grade), macros)

    columns = []   # (heading, product, level or None for the unit)
    for product, (lane, coalescer, top) in PRODUCTS.items():
        columns += [(f"``{lane}``", product, lane), (f"``{coalescer}`` in ``{top}``", product, coalescer),
                    (f"``{top}``, whole unit", product, top)]

    def cell(product, level, what):
        lane, coalescer, top = PRODUCTS[product]
        is_top = level == top
        r900 = reports[config(level, "900")]
        r800 = reports[config(level, "800")]
        if what == "cells":
            if is_top:
                return f"{figure(r900, 'synth_cells'):,} own; {figure(r900, 'all_levels_cells'):,} in all"
            return f"{figure(r900, 'synth_cells'):,}" + (" each" if level == lane else "")
        if what == "placed":
            return f"{figure(r900, 'placed_cells'):,}"
        if what == "macros":
            if is_top:
                return str(LANES * sum(macro_counts[lane].values()) + sum(macro_counts[coalescer].values()))
            return ", ".join(f"{count} ``{master}``" for master, count in macro_counts[level].items())
        if what == "outline":
            return (f"{figure(r900, 'die_width_um'):.3f} x {figure(r900, 'die_height_um'):.3f} um, "
                    f"{figure(r900, 'die_area_um2'):,.0f} um2")
        if what == "utilization":
            if is_top:
                return ""
            return f"{float(check_figure(figures, f'check-utilization-{level}', 'utilization_pct')):.2f}%"
        if what in ("setup", "hold"):
            key = f"{what}_slack_ns"
            return f"{ps(figure(r900, key))} / {ps(figure(r800, key))} ps"
        if what in ("flat_setup", "flat_hold"):
            if not is_top:
                return ""
            kind = what.split("_")[1]
            values = [flat_worst(figures, f"{top_check('check-flat-timing', top)}-{grade}", kind) for grade in GRADES]
            return " / ".join(ps(value) for value in values) + " ps"
        if what == "ir":
            return f"{figure(r900, 'ir_drop_pct'):.2f}% / {figure(r800, 'ir_drop_pct'):.2f}%"
        if what in ("power900", "power800"):
            grade = what[-3:]
            data = r900 if grade == "900" else r800
            groups = ", ".join(f"{group} {figure(data, f'{group}_power_mw'):.2f}"
                               for group in ("clock", "sequential", "combinational", "macro"))
            return f"{figure(data, 'power_mw'):.2f} mW ({groups})"
        if what in ("logic900", "logic800", "energy900", "energy800"):
            grade = what[-3:]
            data = r900 if grade == "900" else r800
            if is_top:
                sram = LANES * fixed[lane, grade] + fixed[coalescer, grade]
            else:
                sram = fixed[level, grade]
            logic = figure(data, "power_mw") - sram
            if what.startswith("logic"):
                return f"{logic:.2f} mW"
            ns_per_row = CYCLES_PER_ROW / GRADES[grade]
            if not is_top:
                return ""
            return f"{figure(data, 'power_mw') * ns_per_row:.0f} pJ, logic {logic * ns_per_row:.0f} pJ"
        if what == "taps":
            if not is_top:
                return ""
            clocks = [clock_figures(figures, f"{top_check('check-clock-tree', top)}-{grade}") for grade in GRADES]
            return f"5 taps, {clocks[0]['taps_slow']:.1f} ps (slow), {clocks[0]['taps_fast']:.1f} ps (fast)"
        if what == "insertion":
            if not is_top:
                return f"{figure(r900, 'clock_latency_ns') * 1000:.1f} ps from the partition's pin"
            clocks = clock_figures(figures, f"{top_check('check-clock-tree', top)}-900")
            return f"{clocks['insertion_slow']:.1f} ps (flat, slow)"
        if what == "skew":
            if not is_top:
                return f"{figure(r900, 'clock_skew_ns') * 1000:.1f} ps"
            clocks = clock_figures(figures, f"{top_check('check-clock-tree', top)}-900")
            return f"{clocks['skew_slow']:.1f} ps (flat, slow)"
        if what == "hold_buffers":
            return f"{float(check_figure(figures, f'check-hold-buffers-{level}', 'hold_buffer_area_pct')):.2f}%"
        if what == "slvt":
            return f"{float(check_figure(figures, f'check-slvt-{level}', 'slvt_pct')):.2f}%"
        if what == "spares":
            check = f"check-spares-{level}"
            count = check_figure(figures, check, "spare_cells")
            clusters = check_figure(figures, check, "clusters")
            share = check_figure(figures, check, "share_pct")
            return f"{int(count):,} in {clusters} clusters ({float(share):.2f}%)"
        if what == "throughput":
            if not is_top:
                return ""
            return (f"{figure(r900, 'bench_cycles_per_row'):.2f} cycles a row; random ids "
                    f"{figure(r900, 'bench_cycles_per_row_random'):.2f}")
        if what == "working_set":
            return WORKING_SET[product] if is_top else ""
        if what == "verdict":
            return f"{reports[config(level, '900')]['verdict']} / {reports[config(level, '800')]['verdict']}"
        raise ValueError(what)

    rows = [
        ("Cells from synthesis", "cells"),
        ("Placed cells, routed layout", "placed"),
        ("SRAM macros", "macros"),
        ("Outline", "outline"),
        ("Utilization, spare cells included", "utilization"),
        ("Setup slack, 900 / 800 MHz, at the level's own sign-off", "setup"),
        ("Hold slack, 900 / 800 MHz, at the level's own sign-off", "hold"),
        ("Flat setup, 900 / 800 MHz (worst of both modes and corners)", "flat_setup"),
        ("Flat hold, 900 / 800 MHz", "flat_hold"),
        ("Static IR drop, 900 / 800 MHz", "ir"),
        ("Power at 900 MHz, typical corner, workload (groups in mW)", "power900"),
        ("Power at 800 MHz (groups in mW)", "power800"),
        ("Logic power at 900 MHz (less the limits' fixed SRAM figures)", "logic900"),
        ("Logic power at 800 MHz", "logic800"),
        ("Energy per row at 900 MHz (17 cycles)", "energy900"),
        ("Energy per row at 800 MHz", "energy800"),
        ("Clock taps and their spread", "taps"),
        ("Clock insertion, latest flip-flop", "insertion"),
        ("Clock skew", "skew"),
        ("Hold buffers, share of cell area", "hold_buffers"),
        ("SLVT share of cells", "slvt"),
        ("Spare cells", "spares"),
        ("Throughput, bench workload and random ids, 900 MHz", "throughput"),
        ("Working-set case (256 ids twice, bench counters run)", "working_set"),
        ("Sign-off verdict, 900 / 800 MHz", "verdict"),
    ]
    table = [[label] + [cell(product, level, what) for _, product, level in columns] for label, what in rows]
    return columns, table, results


def render(arguments, columns, table, results):
    passed, failed = results["checks"]
    lines = [
        "Comparison of the two products",
        "==============================",
        "",
        f".. This file is {GENERATED}.",
        "",
        f"Figures of {arguments.run}: sign-off's reports of the ten configurations and the",
        f"project's checks of the same run ({passed} passed, {failed} failed). Each level's",
        "setup and hold are those of its own sign-off run; flat figures are those of the",
        "project's flat timing and clock checks of each top with its partitions. Power is",
        "sign-off's, at the typical corner on the workload that it simulates from the bench.",
        "A partition's power holds the limits' fixed SRAM figures, and its logic power is",
        "that power less them. The coalescer is one layout, the 32-row unit's, judged in",
        "each product's build by its own sign-off runs.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :stub-columns: 1",
        "",
        "   * - Figure",
    ]
    lines += [f"     - {heading}" for heading, _, _ in columns]
    for row in table:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" if value else "     -" for value in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--checks-log", required=True)
    parser.add_argument("--limits", default="signoff")
    parser.add_argument("--run", required=True, help="the build the figures come from, as the document names it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        columns, table, results = build_rows(arguments)
    except (Missing, OSError, ValueError, KeyError, IndexError) as error:
        print(f"compare_products: cannot run: {error}", file=sys.stderr)
        return 2
    pathlib.Path(arguments.out).write_text(render(arguments, columns, table, results))
    print(f"compare_products: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
