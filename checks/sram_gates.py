#!/usr/bin/env python3
"""Copies of the SRAM wrappers for the SRAM clock gate check.

open:  every SRAM clock gate held open by its test enable, so that the SRAM models
       see an edge on every cycle and drive unknown read data after each idle one
edges: each gated SRAM clock checked at its rising edge against its enable, which
       must not be low there (an unknown one, before reset, is let pass)

Writes the copies into OUT and a file list, which is BENCH_LIST with the
wrappers replaced by the copies. WRAPPERS names those of the product's RTL.
"""

import argparse
import os
import re
import sys

# wrapper -> (gated clock, enable) pairs
WRAPPERS = {
    "eou_sram_256x128.sv": [("macro_clk", "enable")],
    "eou_sram_256x64.sv": [("macro_clk", "enable")],
    "eou_sram_32x46.sv": [("macro_clk", "enable")],
    "eou_regfile_64x64.sv": [("write_clk", "write"), ("read_clk", "read")],
}
TIED_LOW = ".test_enable (1'b0)"


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["open", "edges"])
    parser.add_argument("--rtl", required=True, help="folder of the wrappers to copy")
    parser.add_argument("--bench-list", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrappers", nargs="+", default=["eou_sram_256x64.sv", "eou_sram_32x46.sv", "eou_regfile_64x64.sv"],
                        help="the wrappers to copy, of those this check knows")
    parser.add_argument("--replace", nargs="*", default=[], help="other sources that take the place of the listed ones of that name")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    copies = {}
    unknown = [wrapper for wrapper in args.wrappers if wrapper not in WRAPPERS]
    if unknown:
        fail(f"no gates known for {', '.join(unknown)}")
    for wrapper in args.wrappers:
        clocks = WRAPPERS[wrapper]
        path = os.path.join(args.rtl, wrapper)
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as source:
            text = source.read()
        if args.mode == "open":
            if text.count(TIED_LOW) != len(clocks):
                fail(f"{path}: expected {len(clocks)} gate(s) with the test enable tied low, found {text.count(TIED_LOW)}")
            text = text.replace(TIED_LOW, ".test_enable (1'b1)")
        else:
            monitors = []
            for clock, enable in clocks:
                if not re.search(rf"\.clk_gated\s*\(\s*{clock}\s*\)", text):
                    fail(f"{path}: no gate drives {clock}")
                monitors.append(
                    f"    always @(posedge {clock}) begin\n"
                    f"        if ({enable} === 1'b0) begin\n"
                    f"            $error(\"SRAM CLOCK EDGE WITHOUT ENABLE: %m {clock} at %0t\", $time);\n"
                    f"        end\n"
                    f"    end\n")
            if text.count("endmodule") != 1:
                fail(f"{path}: expected one module")
            text = text.replace("endmodule", "\n".join(monitors) + "\nendmodule")
        target = os.path.join(args.out, wrapper)
        with open(target, "w") as copy:
            copy.write(text)
        copies[wrapper] = target

    for path in args.replace:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        copies[os.path.basename(path)] = path
    with open(args.bench_list) as source:
        files = [line.strip() for line in source if line.strip()]
    replaced = 0
    listed = []
    for name in files:
        if os.path.basename(name) in copies and name.startswith("rtl/"):
            listed.append(copies[os.path.basename(name)])
            replaced += 1
        else:
            listed.append(name)
    if replaced != len(copies):
        fail(f"{args.bench_list}: {replaced} of {len(copies)} sources to replace found")
    with open(os.path.join(args.out, "files.f"), "w") as target:
        target.write("\n".join(listed) + "\n")
    print(f"{args.mode}: {len(copies)} wrappers copied into {args.out}")


if __name__ == "__main__":
    main()
