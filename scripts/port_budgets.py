#!/usr/bin/env python3
"""Write the partitions' port budgets as Tcl for the top's layout flow (flow/eou/budgets.tcl).

Reads each partition's functional SDC as scripts/timing_tables.py does: the clock period, the setup
uncertainty and the -max delay of every port bus. Scan ports are left out: their top side also holds a
top port's budget (doc/budgets.rst, Flat slack across the pins). A missing or unreadable SDC stops it with
exit status 2 and writes nothing.
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_tables import SCAN_PORTS, Missing, read_budgets  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--budgets", nargs="+", required=True, help="MASTER=SDC, the partitions' functional SDCs")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()
    lines = [f"# written by scripts/port_budgets.py from {' '.join(item.split('=', 1)[1] for item in arguments.budgets)},",
             "# not by hand: per partition the period and setup uncertainty, and each port bus's direction",
             "# and -max delay in ps",
             "set port_budgets {"]
    try:
        for item in arguments.budgets:
            master, sdc = item.split("=", 1)
            period, uncertainty, budgets = read_budgets(sdc)
            ports = " ".join(f"{bus} {{{kind} {delay:g}}}" for bus, (kind, delay) in sorted(budgets.items())
                             if bus not in SCAN_PORTS)
            if not ports:
                raise Missing(f"{sdc}: no port budgets")
            lines.append(f"    {master} {{period {period:g} uncertainty {uncertainty:g} ports {{{ports}}}}}")
    except (Missing, ValueError) as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        return 2
    lines.append("}")
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
