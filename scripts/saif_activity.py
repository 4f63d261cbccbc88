#!/usr/bin/env python3
"""Switching activity of one level's netlist, from a SAIF file of a simulation of it, as the
activity script that flow/power_estimate.tcl reads: for every instance pin and port, its
transitions a second and the share of time it is high, taken from the net it is on."""

import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    """A netlist or SAIF name without its escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def tcl_quoted(name):
    return re.sub(r'([\[\]$"\\])', r"\\\1", name)


def read_saif(path, scope):
    """{net: (toggles, high time, known time)} of the nets directly in the instance `scope`
    (a path of instance names separated by dots), and the duration in seconds."""
    text = open(path).read()
    unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not unit or not duration:
        sys.exit(f"{path}: no TIMESCALE or DURATION")
    scale = int(unit.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[unit.group(2)]

    wanted = scope.split(".")
    path_now = []
    in_net = False
    nets = {}
    for line in text.splitlines():
        line = line.strip()
        instance = re.match(r"\(INSTANCE\s+(.*)$", line)
        if instance:
            path_now.append(plain(instance.group(1)))
            continue
        if line == "(NET":
            in_net = True
            continue
        if line == ")":
            if in_net:
                in_net = False
            elif path_now:
                path_now.pop()
            continue
        if in_net and path_now == wanted:
            entry = re.match(r"\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)", line)
            if entry:
                name, low, high, unknown, toggles = entry.groups()
                nets[plain(name)] = (int(toggles), int(high), int(low) + int(high))
    if not nets:
        sys.exit(f"{path}: no net in instance {scope}")
    return nets, int(duration.group(1)) * scale


def read_netlist(path):
    """Module ports and {instance: {pin: net}} of a flat netlist."""
    text = open(path).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no module")
    ports = []
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports += [(kind, f"{name}[{bit}]") for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append((kind, name))
    instances = {}
    body = text[header.end():]
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S):
            if net.startswith("{"):
                # A bus pin on a list of nets, most significant bit first
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if not re.match(r"\d+'[bh]", bit):
                        pins[f"{pin}[{index}]"] = bit
            elif net and not re.match(r"\d+'[bh]", net):
                pins[pin] = plain(net)
        instances[plain(name)] = pins
    if not instances:
        sys.exit(f"{path}: no instance")
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="the level's instance in the simulation, such as eou_tb.dut.u_lane0")
    parser.add_argument("--netlist", required=True, help="the level's flat netlist that was simulated")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets, seconds = read_saif(args.saif, args.scope)
    ports, instances = read_netlist(args.netlist)

    def activity(net):
        toggles, high, known = nets[net]
        return toggles / seconds, (high / known if known else 0.0)

    if args.clock not in nets or nets[args.clock][0] == 0:
        sys.exit(f"{args.saif}: the clock {args.clock} does not toggle in {args.scope}")
    lines = []
    missing = 0
    set_pins = 0
    for kind, port in [("input", args.clock)] + [entry for entry in ports if entry[1] != args.clock]:
        if port not in nets:
            missing += 1
            continue
        rate, duty = activity(port)
        lines.append(f'set "::so::activity({tcl_quoted(port)})" {{{rate:.6g} {duty:.6g}}}')
    for instance, pins in sorted(instances.items()):
        for pin, net in sorted(pins.items()):
            if net not in nets:
                missing += 1
                continue
            rate, duty = activity(net)
            lines.append(f'set "::so::activity({tcl_quoted(instance + "." + pin)})" {{{rate:.6g} {duty:.6g}}}')
            set_pins += 1
    # Each pin and input port of the design that has an entry takes it
    lines += [
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
        "[get_ports *] sta::set_power_input_port_activity] {",
        "    foreach object $objects {",
        "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
        "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
        "    }",
        "}",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    clock_rate = activity(args.clock)[0]
    print(f"{args.out}: {set_pins} pins of {len(instances)} instances and {len(ports)} ports over {seconds * 1e6:.2f} us, "
          f"clock at {clock_rate / 2e6:.1f} MHz; {missing} pins or ports on nets that the file does not hold")
    if missing > len(lines) // 20:
        sys.exit(f"more than one pin in twenty has no net in {args.saif}")


if __name__ == "__main__":
    main()
