#!/usr/bin/env python3
"""Where the power goes: tables of the power document from sign-off's power runs.

Reads, for each level, sign-off's report.json (power by group), its per-instance
power table (power/instances.tsv) and the workload's activity that the power was
computed with (activity/activity.tcl), both grades, and the level's routed netlist.
It traces the clock from the level's clock port through buffers and clock gates
to the registers and SRAM clock pins, and writes reStructuredText tables:

- power by sign-off's groups at both grades, with the SRAM figures of the limits apart;
- power by unit, with the clock tree, the clock gates, the registers, the SRAM
  views and the repair and hold buffers apart;
- registers behind a clock gate, per unit, and how often the gates are open;
- registers on the free clock whose output changes on few cycles of the workload,
  by register, with the power of their clocking;
- each SRAM clock pin and the share of cycles on which its enable is set.

Usage: power_tables.py --signoff build/signoff --build build --out doc/power_use.rst --run NAME --liberty FILES [--title T]
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_stats import liberty_areas  # noqa: E402

LEVELS = [
    # (level, configuration at 900 MHz, at 800 MHz, clock port)
    ("eou_lane", "eou_lane_900", "eou_lane", "clk"),
    ("eou_coalescer", "eou_coalescer_900", "eou_coalescer", "clk"),
    ("eou", "eou_900", "eou", "clk"),
]
SRAM = re.compile(r"^fake(ram|regfile)")
PARTITION = re.compile(r"^eou_(lane|coalescer)$")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CLKBUF|HB)")
QUIET_SHARE = 0.10   # a free-clocked register whose output changes on fewer cycles than this loads little


def activity(path):
    """Pin name (dots for hierarchy, as sign-off writes it) -> (transitions per second, duty)."""
    table = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for line in text:
            found = pattern.match(line.strip())
            if found:
                table[re.sub(r"\\(.)", r"\1", found[1])] = (float(found[2]), float(found[3]))
    if not table:
        raise SystemExit(f"{path}: no activity read")
    return table


def instance_power(path):
    table = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            table[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:6]])
    return table


def connectivity(path, top):
    modules = netlist.parse([path])
    if top not in modules:
        raise SystemExit(f"{path}: no module {top}")
    module = modules[top]
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    for master, name, pins in module.instances:
        cells[name] = (master, pins)
        for pin, items in pins.items():
            bits = netlist.expression_bits(module, items)
            if len(bits) != 1:
                continue
            net = bits[0]
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN") or (PARTITION.match(master) is None and pin.endswith("_out")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    # assigns join two names of one net
    for left, right in module.assigns:
        lbits = netlist.expression_bits(module, left)
        rbits = netlist.expression_bits(module, right)
        for a, b in zip(lbits, rbits):
            loads[b].append(("=assign", a))
    return module, cells, drivers, loads


def output_net(module, pins, pin):
    items = pins.get(pin)
    if not items:
        return None
    bits = netlist.expression_bits(module, items)
    return bits[0] if len(bits) == 1 else None


def trace_clock(module, cells, loads, port):
    """Clock tree cells, gates, and each register and SRAM clock pin with the innermost gate above it."""
    tree, gates, sinks, partition_pins = set(), {}, {}, []
    stack = [(port, None)]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == "=assign":
                stack.append((pin, gate))
                continue
            master, pins = cells[name]
            if GATE.match(master) and pin == "CLK":
                gates[name] = gate
                stack.append((output_net(module, pins, "GCLK"), name))
            elif BUFFER.match(master) and pin == "A":
                tree.add(name)
                stack.append((output_net(module, pins, "Y"), gate))
            elif FLOP.match(master) and pin == "CLK":
                sinks[name] = gate
            elif SRAM.match(master):
                sinks[f"{name}/{pin}"] = gate
            elif PARTITION.match(master):
                partition_pins.append((name, pin))
            elif not FLOP.match(master):
                # the clock root's divider and selection cells
                tree.add(name)
                for out in ("Y", "QN", "Q"):
                    following = output_net(module, pins, out)
                    if following:
                        stack.append((following, gate))
    return tree, gates, sinks


def tree_behind_gates(module, cells, loads, port):
    """Clock tree cells below a clock gate, which stop when it closes."""
    found = set()
    stack = [(port, False)]
    seen = set()
    while stack:
        net, gated = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == "=assign":
                stack.append((pin, gated))
                continue
            master, pins = cells[name]
            if GATE.match(master) and pin == "CLK":
                stack.append((output_net(module, pins, "GCLK"), True))
            elif BUFFER.match(master) and pin == "A":
                if gated:
                    found.add(name)
                stack.append((output_net(module, pins, "Y"), gated))
    return found


def unit_of(name):
    head = name.split(".")[0] if "." in name else ""
    if not head:
        base = re.sub(r"[_\d]+$", "", name.split("$")[0].split("[")[0])
        if base in ("rebuffer", "remap", "input", "output", "load_slew", "wire", "split", "max_length", "max_cap"):
            return "(repair buffers)"
        if base == "hold":
            return "(hold buffers)"
        if name.startswith("spare_"):
            return "(spare cells)"
        if name.startswith(("FILLER", "TAP", "PHY")):
            return "(fill and taps)"
        return "(registers and logic without a unit's name)"
    return re.sub(r"\[\d+\]$", "", head)


def register_name(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


def fmt(value, digits=3):
    return f"{value:.{digits}f}"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    lines.append("")
    return lines


def level_tables(level, fast, slow, port, args, out):
    report = {}
    power = {}
    act = {}
    for grade, configuration in (("900", fast), ("800", slow)):
        folder = os.path.join(args.signoff, configuration)
        with open(os.path.join(folder, "report.json")) as text:
            report[grade] = json.load(text)
        power[grade] = instance_power(os.path.join(folder, "power", "instances.tsv"))
        act[grade] = activity(os.path.join(folder, "activity", "activity.tcl"))
    module, cells, drivers, loads = connectivity(os.path.join(args.build, level, "final", f"{level}.v"), level)
    tree, gates, sinks = trace_clock(module, cells, loads, port)
    behind = tree_behind_gates(module, cells, loads, port)
    clock_toggles = act["900"][port][0]

    def kind(name, master):
        if name in tree:
            return "clock tree"
        if name in gates:
            return "clock gates"
        if SRAM.match(master):
            return "SRAM views"
        if PARTITION.match(master):
            return "partitions"
        if FLOP.match(master):
            return "registers"
        return "logic"

    out += [level, "-" * len(level), ""]
    # Sign-off's groups
    rows = []
    names = [("power_mw", "total"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
             ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro"),
             ("internal_power_mw", "internal"), ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage")]
    for key, label in names:
        rows.append([label] + [fmt(report[g]["figures"][key]) for g in ("900", "800")])
    sram_views = {g: sum(p[4] for n, p in power[g].items() if SRAM.match(p[0])) for g in power}
    own = {g: sum(p[4] for p in power[g].values()) for g in power}
    fixed = {g: report[g]["figures"]["power_mw"] - own[g] for g in power}
    rows.append(["of which the limits' fixed SRAM or partition figures"] + [fmt(fixed[g]) for g in ("900", "800")])
    rows.append(["of which the SRAM views' power (clock, pins and leakage)"] + [fmt(sram_views[g]) for g in ("900", "800")])
    rows.append(["logic power (total less the fixed figures)"] + [fmt(own[g]) for g in ("900", "800")])
    out += table(f"{level}: sign-off's power groups (mW, typical corner, the workload)",
                 ["group", f"{fast}", f"{slow}"], rows)
    # By unit and kind
    by = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name, (master, internal, switching, leakage, total) in power["900"].items():
        k = kind(name, master)
        u = "(clock tree and gates)" if k in ("clock tree",) else unit_of(name)
        by[u][k + "@900"] += total
        by[u]["all@900"] += total
        counts[(u, k)] += 1
    for name, (master, internal, switching, leakage, total) in power["800"].items():
        k = kind(name, master)
        u = "(clock tree and gates)" if k in ("clock tree",) else unit_of(name)
        by[u]["all@800"] += total
    rows = []
    for u in sorted(by, key=lambda x: -by[x]["all@900"]):
        if by[u]["all@900"] < 0.0005 and by[u]["all@800"] < 0.0005:
            continue
        rows.append([u, fmt(by[u]["all@900"]), fmt(by[u]["all@800"]), fmt(by[u]["clock tree@900"]),
                     fmt(by[u]["clock gates@900"]), fmt(by[u]["registers@900"]), fmt(by[u]["SRAM views@900"]),
                     fmt(by[u]["logic@900"]), counts[(u, "registers")]])
    out += table(f"{level}: power by unit (mW at the typical corner; kinds at 900 MHz)",
                 ["unit", "900 MHz", "800 MHz", "clock tree", "clock gates", "registers", "SRAM views",
                  "other logic", "registers (count)"], rows)
    # Gated registers per unit
    per_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    gate_open = {}
    gate_flops = collections.Counter()
    for gate in gates:
        out_pin = f"{gate}.GCLK"
        if out_pin not in act["900"]:
            raise SystemExit(f"{level}: no activity for {out_pin}")
        gate_open[gate] = act["900"][out_pin][0] / clock_toggles
    for sink, gate in sinks.items():
        if "/" in sink:
            continue
        u = unit_of(sink)
        per_unit[u][0] += 1
        if gate is not None:
            per_unit[u][1] += 1
            per_unit[u][2] += gate_open[gate]
            gate_flops[gate] += 1
        per_unit[u][3] += power["900"][sink][4] if sink in power["900"] else 0.0
    rows = []
    total = [0, 0, 0.0]
    for u in sorted(per_unit, key=lambda x: -per_unit[x][0]):
        n, g, opened, p = per_unit[u]
        total[0] += n
        total[1] += g
        total[2] += opened
        rows.append([u, n, g, f"{100.0 * g / n:.1f}", f"{100.0 * opened / g:.1f}" if g else "-", fmt(p)])
    rows.append(["all", total[0], total[1], f"{100.0 * total[1] / max(total[0], 1):.1f}",
                 f"{100.0 * total[2] / max(total[1], 1):.1f}" if total[1] else "-", ""])
    out += table(f"{level}: registers behind a clock gate (900 MHz run's activity)",
                 ["unit", "registers", "behind a gate", "share (%)", "mean share of cycles the gate is open (%)",
                  "registers' power (mW)"], rows)
    # Gates by how often they open
    buckets = collections.Counter()
    bucket_flops = collections.Counter()
    for gate, share in gate_open.items():
        b = "under 5%" if share < 0.05 else "5 to 25%" if share < 0.25 else "25 to 50%" if share < 0.5 else "50% and more"
        buckets[b] += 1
        bucket_flops[b] += gate_flops[gate]
    rows = [[b, buckets[b], bucket_flops[b]] for b in ("under 5%", "5 to 25%", "25 to 50%", "50% and more")]
    out += table(f"{level}: clock gates by the share of cycles they are open", ["open on", "gates", "registers behind them"], rows)
    # SRAM clock pins
    rows = []
    for sink, gate in sorted(sinks.items()):
        if "/" not in sink:
            continue
        inst, pin = sink.split("/")
        master = cells[inst][0]
        enable_pin = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}.get(pin)
        clock = act["900"].get(f"{inst}.{pin}")
        enable = act["900"].get(f"{inst}.{enable_pin}")
        if clock is None or enable is None:
            raise SystemExit(f"{level}: no activity for {inst}.{pin} or its enable")
        share = enable[1]
        rows.append([inst, master, pin, f"{100.0 * clock[0] / clock_toggles:.1f}", enable_pin,
                     f"{100.0 * share:.1f}", gate or "none"])
    if rows:
        out += table(f"{level}: SRAM clock pins (900 MHz run's activity)",
                     ["SRAM", "macro", "clock pin", "clocked on (% of cycles)", "enable", "enable set on (% of cycles)",
                      "clock gate above"], rows)
    # Quiet free-clocked registers
    quiet = collections.defaultdict(lambda: [0, 0.0, 0.0, ""])
    free = 0
    for sink, gate in sinks.items():
        if "/" in sink or gate is not None:
            continue
        free += 1
        master, pins = cells[sink]
        out_pin = "QN" if "QN" in pins else "Q" if "Q" in pins else None
        # a spare register's output is left open
        toggles = act["900"].get(f"{sink}.{out_pin}") if out_pin else (0.0, 0.0)
        if toggles is None:
            raise SystemExit(f"{level}: no activity for {sink}.{out_pin}")
        share = toggles[0] / clock_toggles
        if share < QUIET_SHARE:
            r = register_name(sink)
            quiet[r][0] += 1
            quiet[r][1] += share
            quiet[r][2] += power["900"].get(sink, ("", 0, 0, 0, 0))[4]
            quiet[r][3] = unit_of(sink)
    n_quiet = sum(v[0] for v in quiet.values())
    free_tree = sum(power["900"][n][4] for n in tree - behind if n in power["900"])
    gated_tree = sum(power["900"][n][4] for n in behind if n in power["900"])
    gate_power = sum(power["900"][n][4] for n in gates if n in power["900"])
    def area(names):
        total = 0.0
        for name in names:
            master = cells[name][0]
            if master not in args.areas:
                raise SystemExit(f"{level}: no area for {master}")
            total += args.areas[master]
        return total

    out += table(f"{level}: the clock tree (900 MHz, typical corner)",
                 ["part", "cells", "area (um2)", "power (mW)"],
                 [["buffers and root cells on the free clock", len(tree - behind), f"{area(tree - behind):.1f}", fmt(free_tree)],
                  ["buffers behind a clock gate", len(behind), f"{area(behind):.1f}", fmt(gated_tree)],
                  ["clock gates", len(gates), f"{area(gates):.1f}", fmt(gate_power)]])
    p_quiet = sum(v[2] for v in quiet.values())
    out += [f"Registers on the free clock: {free}; of these, {n_quiet} change their output on fewer than "
            f"{int(QUIET_SHARE * 100)}% of cycles and draw {p_quiet:.3f} mW at 900 MHz (their own power, "
            "without the clock tree's leaves that drive them). The 15 largest groups:", ""]
    rows = []
    for r, (n, share, p, u) in sorted(quiet.items(), key=lambda x: -x[1][2])[:15]:
        rows.append([r, u, n, f"{100.0 * share / n:.2f}", fmt(p)])
    out += table(f"{level}: quiet registers on the free clock", ["register", "unit", "bits",
                 "mean share of cycles its output changes (%)", "power (mW, 900 MHz)"], rows)
    # dead registers
    dead = []
    for sink in sinks:
        if "/" in sink:
            continue
        master, pins = cells[sink]
        out_pin = "QN" if "QN" in pins else "Q"
        if out_pin not in pins:
            continue
        net = output_net(module, pins, out_pin)
        users = [(n, p) for n, p in loads.get(net, []) if p != "SI"]
        if not users:
            dead.append(sink)
    out += [f"Registers whose output reaches only a scan input or nothing: {len(dead)}"
            + (f" ({', '.join(sorted(register_name(d) for d in dead)[:10])})" if dead else "") + ".", ""]
    summary = {
        "level": level, "registers": total[0], "gated": total[1], "gates": len(gates),
        "tree_cells": len(tree), "tree_area_um2": area(tree), "gate_area_um2": area(gates),
        "quiet": n_quiet, "quiet_mw": p_quiet,
        "logic_mw_900": own["900"], "logic_mw_800": own["800"],
    }
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off's output folder (holds one folder per configuration)")
    parser.add_argument("--build", required=True, help="build folder with LEVEL/final/LEVEL.v")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the build that made the figures, for the header")
    parser.add_argument("--title", default="Power use by group, unit and clock gate")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, for the cells' areas")
    args = parser.parse_args()
    out = [
        "..",
        "   Generated by scripts/power_tables.py from sign-off's power runs; do not edit.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        f"Figures from {args.run}. Sign-off computes power at the kit's typical corner (no configuration names",
        "a power corner) on the workload that it simulates from the bench, at each grade's clock. A",
        "partition's power adds the fixed SRAM figures of the limits to the power of its cells, in which",
        "the SRAM views' own clock and pin power is counted; the top adds its partitions' reports.",
        "",
    ]
    args.areas = liberty_areas(args.liberty)
    summaries = []
    for level, fast, slow, port in LEVELS:
        summaries.append(level_tables(level, fast, slow, port, args, out))
    with open(args.out, "w") as target:
        target.write("\n".join(out))
    json.dump(summaries, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
