#!/usr/bin/env python3
"""Spare cells of a level, read from its DEF and the LEF of its masters (doc/floorplan.rst, Spare cells).

A spare cell is an instance whose name starts with the prefix; its cluster is the next word of the
name (spare_tags0_nand2x1_1 is in cluster tags0). The check holds:

count     the number of clusters, and spare cells between --min-share and --max-share percent of the
          level's other standard cells
mix       every cluster holds exactly the cells of --mix (Vt suffix aside), fixed, within --span um
ties      every input but a flop's clock is on a net that a tie cell of the spares drives, and every
          other output is open, so no spare is on a scan chain or drives logic
clock     every spare flop's clock is on a net with sinks other than spares
listed    every name of --used is a spare cell
used      every input of a used spare is driven and off the spare tie nets, and every output drives a pin
          or a port
chain     every used spare flop is on a scan chain: its SI comes from another flop, a scan input port or a
          partition's scan output that feeds no other scan input, and its output reaches exactly one scan
          input, through buffers and inverters on either side
grid      at least --grid clusters named grid*, and every other logic cell within --reach um of a cluster
near      for each PREFIX:COUNT, at least COUNT clusters inside the box that holds the middle 80% of the
          registers named PREFIX*, widened by --margin um on each side

--used names the spare cells that a metal-only change took, one a line. The check prints them with the
count used and left of each type, and holds them to listed, used and chain instead of ties and open. They
still count in their clusters. A spare that is connected but not listed fails ties or open. Without --used
the three items are left out and every spare is held to ties and open.

Exit status: 0 when every item holds, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import math
import re
import statistics
import sys

import layout_metrics
from layout_metrics import CannotRun, open_text

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TIE_CELLS = ("TIELOx1", "TIEHIx1")
FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


def pin_directions(paths):
    """Direction of every pin of every LEF macro."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:1] == ["DIRECTION"]:
                    directions[macro][pin] = words[1].rstrip(";")
                elif macro and pin and words == ["END", pin]:
                    pin = None
    return directions


def read_nets(path):
    """Pins of every net of the DEF's NETS section, as (instance, pin) pairs, and ports as ("PIN", port)."""
    nets = {}
    section = False
    statement = []
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "NETS" and len(words) > 1:
                    section = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement += words
            if ";" not in statement:
                continue
            end = statement.index(";")
            entry, statement = statement[:end], statement[end + 1:]
            if entry[:1] != ["-"]:
                continue
            name = entry[1]
            pins = []
            index = 2
            while index + 3 < len(entry) and entry[index] == "(":
                pins.append((entry[index + 1], entry[index + 2]))
                index += 4
            nets[name] = pins
        else:
            raise CannotRun(f"{path}: no END NETS")
    return nets


def base_name(master):
    return VT_SUFFIX.sub("", master)


def read_used(path):
    """Instance names of a list, one a line, blank lines left out."""
    try:
        with open_text(path) as text:
            names = [line.strip() for line in text]
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    return [name for name in names if name]


class Connections:
    """Drivers and loads of the DEF's nets, by the LEF direction of each pin."""

    def __init__(self, nets, pins_of, components, directions, masters):
        self.nets = nets
        self.pins_of = pins_of
        self.master = {entry["name"]: entry["master"] for entry in components}
        self.directions = directions
        self.blocks = {entry["name"] for entry in components
                       if masters[entry["master"]]["class"].startswith("BLOCK")}

    def direction(self, instance, pin):
        return self.directions.get(self.master.get(instance), {}).get(pin)

    def driver(self, net):
        """The output pin on a net, or else its port."""
        pins = self.nets.get(net, [])
        for instance, pin in pins:
            if instance != "PIN" and self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        ports = [entry for entry in pins if entry[0] == "PIN"]
        return ports[0] if ports else None

    def is_repeater(self, instance):
        return instance in self.master and REPEATER.match(self.master[instance]) is not None

    def scan_source(self, net):
        """The pin or port that drives a net, looking back through repeaters."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN" or not self.is_repeater(driver[0]):
                return driver
            net = self.pins_of.get((driver[0], "A"))
        return None

    def scan_sinks(self, net):
        """Flop SI pins, scan output ports and partition scan inputs that a net reaches, through repeaters."""
        sinks, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN":
                    if pin.startswith(SCAN_OUT):
                        sinks.append((instance, pin))
                elif self.direction(instance, pin) != "INPUT":
                    continue
                elif self.is_repeater(instance) and pin == "A":
                    pending.append(self.pins_of.get((instance, "Y")))
                elif FLOP.match(self.master[instance]) and pin == "SI":
                    sinks.append((instance, pin))
                elif instance in self.blocks and pin.startswith(SCAN_IN):
                    sinks.append((instance, pin))
        return sinks

    def is_scan_source(self, source, flop):
        if source is None:
            return False
        instance, pin = source
        if instance == "PIN":
            return pin.startswith(SCAN_IN)
        if instance in self.blocks:
            return pin.startswith(SCAN_OUT)
        return instance != flop and FLOP.match(self.master[instance]) is not None and \
            self.direction(instance, pin) == "OUTPUT"


def pin_name(entry):
    instance, pin = entry
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def parse_mix(text):
    mix = {}
    for item in text.split(","):
        cell, _, count = item.partition("=")
        mix[cell.strip()] = int(count)
    return mix


def check(arguments):
    used = read_used(arguments.used) if arguments.used else None
    masters = layout_metrics.read_lef(arguments.lef)
    directions = pin_directions(arguments.lef)
    design = layout_metrics.read_def(arguments.def_file)
    nets = read_nets(arguments.def_file)
    units = design["units"]
    name = design["name"]
    mix = parse_mix(arguments.mix)
    results = []

    def verdict(ok, item, text):
        results.append(ok)
        print(f"{'pass' if ok else 'FAIL'}  {item:<8} {text}")

    spares, others = [], []
    for entry in design["components"]:
        master = layout_metrics.master_of(entry, masters)
        if entry["name"].startswith(arguments.prefix):
            spares.append(entry)
        elif layout_metrics.is_logic(master) and not layout_metrics.is_fill(master):
            others.append(entry)
    if any(entry["x"] is None for entry in spares + others):
        raise CannotRun("some instances are not placed")

    def centre(entry):
        width, height = masters[entry["master"]]["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return entry["x"] / units + width / 2, entry["y"] / units + height / 2

    # Count and share
    clusters = {}
    for entry in spares:
        area = entry["name"][len(arguments.prefix):].split("_")[0]
        clusters.setdefault(area, []).append(entry)
    share = 100.0 * len(spares) / len(others) if others else 0.0
    print(f"{name}: {len(spares)} spare cells in {len(clusters)} clusters, {len(others)} other standard cells, "
          f"spares {share:.2f}% of them")
    print(f"FIGURE {name} spare_cells {len(spares)} clusters {len(clusters)} share_pct {share:.2f}")
    verdict(len(clusters) == arguments.clusters, "count", f"{len(clusters)} clusters, planned {arguments.clusters}")
    verdict(arguments.min_share <= share <= arguments.max_share, "share",
            f"{share:.2f}% of the other standard cells, planned {arguments.min_share:g} to {arguments.max_share:g}%")

    # Mix, placement and span of each cluster
    centres = {}
    wrong_mix, loose, spread_out = [], [], []
    for area, members in sorted(clusters.items()):
        found = {}
        for entry in members:
            found[base_name(entry["master"])] = found.get(base_name(entry["master"]), 0) + 1
            if entry["status"] != "FIXED":
                loose.append(entry["name"])
        if found != mix:
            wrong_mix.append(f"{area} {found}")
        points = [centre(entry) for entry in members]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        span = max(max(xs) - min(xs), max(ys) - min(ys))
        if span > arguments.span:
            spread_out.append(f"{area} {span:.1f} um")
        centres[area] = (statistics.mean(xs), statistics.mean(ys))
    verdict(not wrong_mix, "mix", f"{len(clusters) - len(wrong_mix)} of {len(clusters)} clusters hold the planned "
            f"{sum(mix.values())} cells {wrong_mix[:2]}")
    verdict(not loose, "fixed", f"{len(loose)} spare cells not fixed {loose[:3]}")
    verdict(not spread_out, "span", f"clusters wider than {arguments.span:g} um: {spread_out[:3]}")

    # Ties: inputs on a tie net of the spares, outputs open
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[(instance, pin)] = net
    spare_masters = {entry["name"]: entry["master"] for entry in spares}
    used_names = set(used or [])
    tie_nets = set()
    for entry in spares:
        if base_name(entry["master"]) == "TIELOx1" and entry["name"] not in used_names:
            net = pins_of.get((entry["name"], "L"))
            if net:
                tie_nets.add(net)
    untied, driving, clocks = [], [], {}
    for entry in spares:
        pins = directions.get(entry["master"])
        if pins is None:
            raise CannotRun(f"no pins of {entry['master']} in the LEF")
        for pin, direction in pins.items():
            if pin in ("VDD", "VSS"):
                continue
            net = pins_of.get((entry["name"], pin))
            if direction == "INPUT" and pin == "CLK":
                clocks[entry["name"]] = net
            elif entry["name"] in used_names:
                continue
            elif direction == "INPUT":
                if net not in tie_nets:
                    untied.append(f"{entry['name']}/{pin} on {net}")
            elif direction == "OUTPUT" and base_name(entry["master"]) != "TIELOx1":
                others_on_net = [p for p in nets.get(net, []) if p != (entry["name"], pin)] if net else []
                if others_on_net:
                    driving.append(f"{entry['name']}/{pin} drives {others_on_net[:2]}")
    for net in tie_nets:
        strangers = [instance for instance, _ in nets[net] if instance not in spare_masters]
        if strangers:
            driving.append(f"tie net {net} reaches {strangers[:2]}")
    verdict(not untied, "ties", f"{len(untied)} spare inputs not on a spare tie net {untied[:3]}")
    verdict(not driving, "open", f"{len(driving)} spare outputs or tie nets reach other cells {driving[:3]}")

    # Clock of the spare flops
    flops = [entry for entry in spares if FLOP.match(entry["master"])]
    unclocked = []
    for entry in flops:
        net = clocks.get(entry["name"])
        sinks = [instance for instance, _ in nets.get(net, [])] if net else []
        if not net or net in tie_nets or all(instance in spare_masters for instance in sinks):
            unclocked.append(f"{entry['name']} on {net}")
    clock_nets = sorted({clocks.get(entry["name"]) for entry in flops} - {None})
    verdict(bool(flops) and not unclocked, "clock",
            f"{len(flops)} spare flops on clock nets {clock_nets[:4]}; not on a working clock: {unclocked[:3]}")

    # Spares that the change uses
    if used is not None:
        connections = Connections(nets, pins_of, design["components"], directions, masters)
        check_used(name, used, spares, tie_nets, connections, arguments.prefix, verdict)

    # Grid and reach
    grid = [area for area in clusters if area.startswith("grid")]
    verdict(len(grid) >= arguments.grid, "grid", f"{len(grid)} grid clusters, at least {arguments.grid}")
    reach, farthest = 0.0, None
    points = list(centres.values())
    for entry in others:
        x, y = centre(entry)
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in points), default=math.inf)
        if distance > reach:
            reach, farthest = distance, entry["name"]
    print(f"FIGURE {name} spare_reach_um {reach:.1f} max {arguments.reach:g}")
    verdict(reach <= arguments.reach, "reach", f"every other logic cell within {reach:.1f} um of a cluster "
            f"(farthest {farthest}), at most {arguments.reach:g}")

    # Clusters beside the logic where changes land
    for item in arguments.near:
        prefix, _, count = item.rpartition(":")
        registers = [centre(entry) for entry in others
                     if entry["name"].replace("\\", "").startswith(prefix) and FLOP.match(entry["master"])]
        if not registers:
            raise CannotRun(f"no register named {prefix}*")
        xs = sorted(x for x, _ in registers)
        ys = sorted(y for _, y in registers)
        low, high = int(0.1 * (len(xs) - 1)), int(0.9 * (len(xs) - 1))
        box = (xs[low] - arguments.margin, ys[low] - arguments.margin,
               xs[high] + arguments.margin, ys[high] + arguments.margin)
        inside = sorted(area for area, (cx, cy) in centres.items()
                        if box[0] <= cx <= box[2] and box[1] <= cy <= box[3])
        verdict(len(inside) >= int(count), "near", f"{prefix}: {len(inside)} clusters ({', '.join(inside)}) in "
                f"({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f}) around {len(registers)} registers, "
                f"at least {count}")
    return name, all(results)


def check_used(name, used, spares, tie_nets, connections, prefix, verdict):
    """Listed, used and chain items of the spares that a change took."""
    spare_masters = {entry["name"]: entry["master"] for entry in spares}

    # Names of the list
    unknown = []
    for instance in dict.fromkeys(used):
        if used.count(instance) > 1:
            unknown.append(f"{instance} listed {used.count(instance)} times")
        elif instance not in spare_masters:
            kind = "a cell but not a spare" if instance in connections.master else "in no DEF component"
            unknown.append(f"{instance} is {kind}")
    taken = sorted(set(used) & set(spare_masters))

    # Used and left of each type
    for instance in taken:
        area = instance[len(prefix):].split("_")[0]
        print(f"used  {instance:<32} cluster {area:<8} {spare_masters[instance]}")
    types = sorted({base_name(master) for master in spare_masters.values()})
    print(f"{'type':<10} {'used':>5} {'left':>5}")
    for kind in types:
        total = sum(1 for master in spare_masters.values() if base_name(master) == kind)
        count = sum(1 for instance in taken if base_name(spare_masters[instance]) == kind)
        print(f"{kind:<10} {count:>5} {total - count:>5}")
    print(f"{'all':<10} {len(taken):>5} {len(spares) - len(taken):>5}")
    print(f"FIGURE {name} spares_used {len(taken)} spares_left {len(spares) - len(taken)}")

    # Connections of each used spare
    faults, chain_faults, flops = [], [], 0
    for instance in taken:
        master = spare_masters[instance]
        for pin, direction in connections.directions[master].items():
            if pin in ("VDD", "VSS"):
                continue
            net = connections.pins_of.get((instance, pin))
            if direction == "INPUT" and (net is None or connections.driver(net) is None):
                faults.append(f"{instance}/{pin} undriven")
            elif direction == "INPUT" and net in tie_nets:
                faults.append(f"{instance}/{pin} on tie net {net}")
            elif direction == "OUTPUT":
                loads = [entry for entry in connections.nets.get(net, []) if entry != (instance, pin)] if net else []
                if not loads:
                    faults.append(f"{instance}/{pin} drives nothing")

        # Scan chain of a used flop
        if not FLOP.match(master):
            continue
        flops += 1
        source = connections.scan_source(connections.pins_of.get((instance, "SI")))
        if not connections.is_scan_source(source, instance):
            chain_faults.append(f"{instance}/SI comes from {pin_name(source) if source else 'nothing'}")
        else:
            others = [sink for sink in connections.scan_sinks(connections.pins_of[source])
                      if sink != (instance, "SI")]
            if others:
                chain_faults.append(f"{pin_name(source)} also reaches {', '.join(map(pin_name, others[:2]))}")
        for pin, direction in connections.directions[master].items():
            if direction != "OUTPUT":
                continue
            sinks = [sink for sink in connections.scan_sinks(connections.pins_of.get((instance, pin)))
                     if sink != (instance, "SI")]
            if len(sinks) != 1:
                chain_faults.append(f"{instance}/{pin} reaches {len(sinks)} scan inputs "
                                    f"({', '.join(map(pin_name, sinks[:2]))})")

    verdict(not unknown, "listed", f"{len(used)} names, {len(taken)} spare cells; not a spare or repeated: "
            f"{unknown[:3]}")
    verdict(not faults, "used", f"{len(faults)} pins of {len(taken)} used spares not driven, on a tie net or "
            f"driving nothing {faults[:3]}")
    verdict(not chain_faults, "chain", f"{flops} used spare flops, {len(chain_faults)} faults of their scan "
            f"links {chain_faults[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--clusters", type=int, required=True, help="planned number of clusters")
    parser.add_argument("--mix", required=True, help="cells of one cluster, such as INVx1=2,NAND2x1=2")
    parser.add_argument("--min-share", type=float, default=1.0)
    parser.add_argument("--max-share", type=float, default=2.0)
    parser.add_argument("--span", type=float, default=10.0, help="largest width or height of a cluster, um")
    parser.add_argument("--grid", type=int, required=True, help="least number of grid clusters")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a logic cell to a cluster")
    parser.add_argument("--near", nargs="*", default=[], help="PREFIX:COUNT of registers that need clusters beside")
    parser.add_argument("--margin", type=float, default=10.0, help="widening of the registers' box, um")
    parser.add_argument("--used", help="list of the spare cells that a change uses, one instance name a line")
    arguments = parser.parse_args()
    try:
        name, passed = check(arguments)
    except CannotRun as error:
        print(f"spares: cannot run: {error}", file=sys.stderr)
        return 2
    except (TypeError, ValueError, IndexError, KeyError) as error:
        print(f"spares: cannot run: input not understood ({error!r})", file=sys.stderr)
        return 2
    print(f"spares {name}: {'PASS' if passed else 'MISS'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
