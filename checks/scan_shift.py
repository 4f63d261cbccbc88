#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain.

prepare  traces each chain from scan_in[k] to scan_out[k] through the netlist (across
         partitions at the top), and writes the testbench and its file list
judge    reads the simulation log: each scan_out[k] must show the pattern shifted in at
         scan_in[k], delayed by the chain's length and inverted once per scan flop

The flops start unknown, so the first known bit at scan_out[k] also gives the length of
the chain as simulated, which must equal the traced length.

Exit status: 0 when every chain shifts, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import json
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

PERIOD_NS = 10.0
PATTERN_CYCLES = 128
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
ASYNC_FLOP = re.compile(r"^DFFASR")
SPARE = re.compile(r"^\\?spare_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "ctrl_rst_n")


class CannotRun(Exception):
    pass


class Design:
    """Connectivity of every module: the loads of each net and the net of each output pin."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.aliases = {}
        for name, module in modules.items():
            self.aliases[name] = self.alias_map(module)
            loads = {}
            for master, instance, pins in module.instances:
                for pin, items in pins.items():
                    bits = netlist.expression_bits(module, items)
                    for offset, bit in enumerate(bits):
                        net = self.aliases[name].get(bit, bit)
                        loads.setdefault(net, []).append((instance, master, pin, offset, len(bits)))
            self.loads[name] = loads
        self.instances = {name: {instance: (master, pins) for master, instance, pins in module.instances}
                          for name, module in modules.items()}
        self.outputs = {}

    @staticmethod
    def alias_map(module):
        """assign lhs = rhs joins two nets; map each to one representative."""
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            left_bits = netlist.expression_bits(module, left)
            right_bits = netlist.expression_bits(module, right)
            for a, b in zip(left_bits, right_bits):
                root_a, root_b = find(a), find(b)
                if root_a != root_b:
                    parent[root_a] = root_b
        return {bit: find(bit) for bit in parent}

    def module_at(self, path):
        """Module of the instance at a hierarchical path below the top."""
        module = self.top
        for instance in path:
            module = self.instances[module][instance][0]
        return module

    def net(self, module, bit):
        return self.aliases[module].get(bit, bit)

    def pin_bit(self, module, instance, pin, offset=0):
        master, pins = self.instances[module][instance]
        if pin not in pins:
            return None
        bits = netlist.expression_bits(self.modules[module], pins[pin])
        return self.net(module, bits[offset]) if offset < len(bits) else None

    def port_of(self, module, net):
        """Output port bits of a module that carry this net: (bit name, port, index from the most significant bit)."""
        if module not in self.outputs:
            definition = self.modules[module]
            outputs = {}
            for port in definition.ports:
                if definition.directions.get(port) == "output":
                    for index, bit in enumerate(netlist.port_bits(definition, port)):
                        outputs.setdefault(self.net(module, bit), []).append((bit, port, index))
            self.outputs[module] = outputs
        return self.outputs[module].get(net, [])


def successors(design, module, path, net, inverted, seen):
    """Scan elements reached from a net: (kind, module, path, name, inverted), through buffers, inverters and ports."""
    key = (path, net)
    if key in seen:
        return []
    seen.add(key)
    found = []
    for instance, master, pin, offset, width in design.loads[module].get(net, []):
        if master in design.modules:
            inner = design.modules[master]
            if inner.directions.get(pin) != "input":
                continue
            bit = netlist.port_bits(inner, pin)[offset]
            found += successors(design, master, path + (instance,), design.net(master, bit), inverted, seen)
        elif SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", module, path, instance, inverted))
        elif BUFFER.match(master) and pin == "A":
            output = design.pin_bit(module, instance, "Y")
            if output:
                found += successors(design, module, path, output, inverted, seen)
        elif INVERTER.match(master) and pin == "A":
            output = design.pin_bit(module, instance, "Y")
            if output:
                found += successors(design, module, path, output, not inverted, seen)
    for bit, port, index in design.port_of(module, net):
        if not path:
            # At the level's top only scan outputs end a chain; other ports are the flop's functional loads
            if bit.startswith("scan_out"):
                found.append(("port", module, path, bit, inverted))
            continue
        parent_path, instance = path[:-1], path[-1]
        parent = design.module_at(parent_path)
        outer = design.pin_bit(parent, instance, port, index)
        if outer:
            found += successors(design, parent, parent_path, outer, inverted, seen)
    return found


def trace(design, top, chains):
    """Each chain's scan flops in order, and whether the chain inverts."""
    definition = design.modules[top]
    results = []
    for index in range(chains):
        name = f"scan_in[{index}]" if "scan_in" in definition.ranges else "scan_in"
        module, path, net, inverted = top, (), design.net(top, name), False
        flops, problem = [], None
        visited = set()
        while True:
            found = successors(design, module, path, net, inverted, set())
            if len(found) != 1:
                names = ", ".join("/".join(item[2] + (item[3],)) for item in found[:4])
                problem = (f"after {len(flops)} flops the chain goes to {len(found)} places"
                           + (f" ({names})" if names else ""))
                break
            kind, module, path, name, inverted = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]" and not (chains == 1 and name == "scan_out"):
                    problem = f"ends at {name}"
                break
            full = "/".join(path + (name,))
            if full in visited:
                problem = f"loops at {full}"
                break
            visited.add(full)
            flops.append(full)
            inverted = not inverted
            net = design.pin_bit(module, name, "QN")
            if net is None:
                problem = f"{full} has no QN net"
                break
        results.append({"index": index, "flops": len(flops), "inverted": inverted, "first": flops[:1],
                        "last": flops[-1:], "problem": problem, "members": flops})
    return results


def count_flops(design, module, path=()):
    """Scan flops, plain flops and flops with an asynchronous reset of the whole hierarchy, by full name."""
    scan, plain, asynchronous = [], [], []
    for master, instance, _ in design.modules[module].instances:
        full = "/".join(path + (instance,))
        if master in design.modules:
            inner = count_flops(design, master, path + (instance,))
            scan += inner[0]
            plain += inner[1]
            asynchronous += inner[2]
        elif SCAN_FLOP.match(master):
            scan.append(full)
        elif PLAIN_FLOP.match(master):
            plain.append((full, master))
        elif ASYNC_FLOP.match(master):
            asynchronous.append(full)
    return scan, plain, asynchronous


def testbench(definition, chains, cycles, stimulus):
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append("    logic clk = 1'b0;")
    lines.append(f"    logic [{chains - 1}:0] scan_in;")
    lines.append(f"    wire [{chains - 1}:0] scan_out;")
    lines.append("")
    for index in range(chains):
        bits = "".join(str(bit) for bit in reversed(stimulus[index]))
        lines.append(f"    localparam logic [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{bits};")
    lines.append("")
    connections = []
    for port in definition.ports:
        direction = definition.directions.get(port)
        width = len(netlist.port_bits(definition, port))
        if port == "clk":
            connections.append(".clk(clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input" and port in HELD_HIGH:
            connections.append(f".{port}({width}'b{'1' * width})")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"    {definition.name} dut (")
    lines.append(",\n".join(f"        {connection}" for connection in connections))
    lines.append("    );")
    lines.append("")
    lines.append(f"    always #{PERIOD_NS / 2:g} clk = ~clk;")
    lines.append("")
    lines.append("    // Shift from the first edge; sample and drive at each falling edge")
    lines.append("    initial begin")
    for index in range(chains):
        lines.append(f"        scan_in[{index}] = PATTERN_{index}[0];")
    lines.append(f"        for (int cycle = 1; cycle < {cycles}; cycle++) begin")
    lines.append("            @(negedge clk);")
    lines.append('            $display("SCAN %0d %b", cycle, scan_out);')
    for index in range(chains):
        lines.append(f"            scan_in[{index}] = PATTERN_{index}[cycle];")
    lines.append("        end")
    lines.append('        $display("SCAN END");')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.models:
        if not pathlib.Path(path).exists():
            raise CannotRun(f"{path}: missing")
    try:
        modules = netlist.parse(arguments.netlist)
    except netlist.NetlistError as error:
        raise CannotRun(f"netlist not read: {error}")
    if arguments.top not in modules:
        raise CannotRun(f"module {arguments.top} is in no netlist given")
    definition = modules[arguments.top]
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in definition.ports:
            raise CannotRun(f"{arguments.top} has no port {port}")
    chains = len(netlist.port_bits(definition, "scan_in"))
    if chains != len(netlist.port_bits(definition, "scan_out")):
        raise CannotRun("scan_in and scan_out differ in width")

    design = Design(modules, arguments.top)
    results = trace(design, arguments.top, chains)
    scan, plain, asynchronous = count_flops(design, arguments.top)
    on_chains = {member for chain in results for member in chain["members"]}
    # Spare flops stay off the chains by design (doc/floorplan.rst, Spare cells); one on a chain is a fault,
    # but for those that a metal-only change used, which must be on one like any other scan flop
    used = set()
    if arguments.spares_used:
        try:
            used = {line.strip().lstrip("\\") for line in open(arguments.spares_used) if line.strip()}
        except OSError as error:
            raise CannotRun(f"{arguments.spares_used}: {error}")
    spares = {name for name in scan if SPARE.match(name.split("/")[-1])
              and name.split("/")[-1].lstrip("\\") not in used}
    used_flops = sorted(name for name in scan if name.split("/")[-1].lstrip("\\") in used)
    scan = [name for name in scan if name not in spares]
    longest = max(chain["flops"] for chain in results)
    cycles = longest + PATTERN_CYCLES
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randrange(2) for _ in range(cycles)] for _ in range(chains)]

    summary = {
        "top": arguments.top,
        "chains": [{key: value for key, value in chain.items() if key != "members"} for chain in results],
        "cycles": cycles,
        "stimulus": stimulus,
        "scan_flops": len(scan),
        "spare_flops": len(spares),
        "spare_flops_on_chains": sorted(spares & on_chains)[:20],
        "scan_flops_off_chains": sorted(set(scan) - on_chains)[:20],
        "scan_flops_off_chains_count": len(set(scan) - on_chains),
        "plain_flops": [f"{name} ({master})" for name, master in plain][:20],
        "plain_flops_count": len(plain),
        "asynchronous_flops_count": len(asynchronous),
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    (out / "scan_tb.sv").write_text(testbench(definition, chains, cycles, stimulus))
    (out / "files.f").write_text("\n".join(list(arguments.models) + list(arguments.netlist) +
                                           [str(out / "scan_tb.sv")]) + "\n")
    for chain in results:
        print(f"chain {chain['index']}: {chain['flops']} flops traced"
              f"{', inverting' if chain['inverted'] else ''}{'; ' + chain['problem'] if chain['problem'] else ''}")
    print(f"{len(scan)} scan flops, {len(on_chains)} on chains; {len(spares)} spare flops, "
          f"{len(spares & on_chains)} of them on chains; {len(plain)} plain flops; "
          f"{len(asynchronous)} flops with an asynchronous reset, which stay off the chains")
    if arguments.spares_used:
        print(f"{len(used_flops)} spare flops used by a change, held as scan flops: {', '.join(used_flops)}")
    return 0


def judge(arguments):
    out = pathlib.Path(arguments.out)
    summary_file, log, status_file = out / "chains.json", out / "shift.log", out / "shift.log.status"
    for path in (summary_file, log, status_file):
        if not path.exists():
            raise CannotRun(f"{path}: missing")
    summary = json.loads(summary_file.read_text())
    chains = summary["chains"]
    count = len(chains)
    problems = []
    status = status_file.read_text().strip()
    if status != "0":
        problems.append(f"the simulator exited with {status}")

    samples = {}
    ended = False
    for line in log.read_text().splitlines():
        if not line.startswith("SCAN"):
            continue
        words = line.split()
        if words == ["SCAN", "END"]:
            ended = True
        elif len(words) == 3 and words[1].isdigit() and len(words[2]) == count:
            samples[int(words[1])] = words[2][::-1].lower()
        else:
            raise CannotRun(f"log line not understood: {line}")
    if not ended or len(samples) != summary["cycles"] - 1:
        problems.append(f"the simulation ended after {len(samples)} of {summary['cycles'] - 1} cycles")

    for chain in chains:
        index = chain["index"]
        pattern = summary["stimulus"][index]
        known = [cycle for cycle in sorted(samples) if samples[cycle][index] in "01"]
        measured = known[0] if known else None
        expected = chain["flops"]
        mismatches = 0
        unknown_after = 0
        for cycle in range(max(expected, 1), summary["cycles"]):
            value = samples.get(cycle, "x" * count)[index]
            want = pattern[cycle - expected] ^ int(chain["inverted"])
            if value not in "01":
                unknown_after += 1
            elif int(value) != want:
                mismatches += 1
        checked = summary["cycles"] - max(expected, 1)
        print(f"chain {index}: {expected} flops traced, first known bit after {measured} shifts, "
              f"{checked - mismatches - unknown_after} of {checked} bits as shifted in"
              f"{' inverted' if chain['inverted'] else ''}")
        if chain["problem"]:
            problems.append(f"chain {index}: {chain['problem']}")
        if expected == 0:
            problems.append(f"chain {index}: no scan flop")
        if measured != expected:
            problems.append(f"chain {index}: {expected} flops traced, but the first known bit came after {measured}")
        if mismatches or unknown_after:
            problems.append(f"chain {index}: {mismatches} wrong and {unknown_after} unknown bits")
    if summary["scan_flops_off_chains_count"]:
        problems.append(f"{summary['scan_flops_off_chains_count']} scan flops on no chain, such as "
                        f"{', '.join(summary['scan_flops_off_chains'][:3])}")
    if summary["spare_flops_on_chains"]:
        problems.append(f"spare flops on a chain, such as {', '.join(summary['spare_flops_on_chains'][:3])}")
    if summary["plain_flops_count"]:
        problems.append(f"{summary['plain_flops_count']} flops without scan, such as "
                        f"{', '.join(summary['plain_flops'][:3])}")

    lengths = [chain["flops"] for chain in chains]
    print(f"FIGURE {summary['top']} scan_chains {count} flops {sum(lengths)} longest {max(lengths)} "
          f"shortest {min(lengths)} failing {len({p.split(':')[0] for p in problems if p.startswith('chain')})}")
    for problem in problems:
        print(f"scan_shift: {problem}", file=sys.stderr)
    print(f"scan_shift {summary['top']}: {'MISS' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, and at the top its partitions'")
    first.add_argument("--models", nargs="*", default=[], help="simulation models of cells and macros")
    first.add_argument("--out", required=True)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--spares-used", help="file of the spares that a metal-only change used, one name a line")
    second = commands.add_parser("judge")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except CannotRun as error:
        print(f"scan_shift {arguments.command}: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
