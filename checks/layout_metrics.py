#!/usr/bin/env python3
"""Layout figures that sign-off does not measure, read from a level's DEF and the LEF of its masters.

utilization  area of every instance but fill and decap cells, over the core (the rows' bounding box); the
             spare cells' share is given too, but counts in the figure
slvt         SLVT cells over all logic cells (fill, decap, taps and blocks not counted)
hold         area of the cells that hold repair inserted over the area of all logic cells
channels     gaps between hardened partitions that face each other with no third one between them

Exit status: 0 when the figure meets its target, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import gzip
import pathlib
import re
import sys


SPARE_PREFIX = "spare_"


class CannotRun(Exception):
    pass


def open_text(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise CannotRun(f"{path}: missing")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def read_lef(paths):
    """Size and class of every macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        definitions = False
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    definitions = words[0] != "END"
                    continue
                if definitions:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise CannotRun(f"LEF macros without a SIZE: {', '.join(missing[:5])}")
    if not masters:
        raise CannotRun("no LEF macro read")
    return masters


def read_def(path):
    """Design name, units, rows and components (name, master, status, x, y, orientation)."""
    design = {"name": None, "units": None, "rows": [], "components": []}
    section = None
    statement = []
    declared = None
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(row_box(words))
                elif words[0] == "COMPONENTS":
                    section = "components"
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            while ";" in statement:
                end = statement.index(";")
                if statement[:1] == ["-"]:
                    design["components"].append(component(statement[:end]))
                statement = statement[end + 1:]
        else:
            raise CannotRun(f"{path}: no END COMPONENTS")
    if design["units"] is None or not design["rows"]:
        raise CannotRun(f"{path}: no UNITS or no ROW, so the core is unknown")
    if declared != len(design["components"]):
        raise CannotRun(f"{path}: {declared} components declared, {len(design['components'])} read")
    return design


def row_box(words):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    x, y = int(words[3]), int(words[4])
    columns, rows = int(words[7]), int(words[9])
    step_x, step_y = (int(words[11]), int(words[12])) if len(words) > 12 and words[10] == "STEP" else (0, 0)
    return x, y, columns, rows, step_x, step_y


def component(words):
    entry = {"name": words[1], "master": words[2], "status": None, "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            entry["status"] = word
            if words[index + 1] != "(":
                raise CannotRun(f"component {words[1]}: placement not understood")
            entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
            entry["orient"] = words[index + 5]
    return entry


def core_box(design):
    """Bounding box of the rows, in microns. A row's last site adds the site's width, and the top row the row height."""
    units = design["units"]
    rows = design["rows"]
    steps = [row[4] for row in rows if row[4] > 0]
    heights = sorted({row[1] for row in rows})
    spacings = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps or not spacings:
        raise CannotRun("the rows' site width or height cannot be found")
    site_width, row_height = min(steps), min(spacings)
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + (row[2] - 1) * row[4] for row in rows) + site_width
    top = max(row[1] + (row[3] - 1) * row[5] for row in rows) + row_height
    return tuple(value / units for value in (left, bottom, right, top))


def master_of(entry, masters):
    master = masters.get(entry["master"])
    if master is None:
        raise CannotRun(f"master {entry['master']} of {entry['name']} is in no LEF given")
    return master


def is_fill(master):
    return master["class"].startswith("CORE SPACER")


def is_logic(master):
    return master["class"].split()[:1] == ["CORE"] and master["class"] not in ("CORE SPACER", "CORE WELLTAP",
                                                                                "CORE ENDCAP")


def area(master):
    width, height = master["size"]
    return width * height


def utilization(design, masters):
    left, bottom, right, top = core_box(design)
    core = (right - left) * (top - bottom)
    used = sum(area(master_of(entry, masters)) for entry in design["components"]
               if not is_fill(master_of(entry, masters)))
    blocks = sum(area(master_of(entry, masters)) for entry in design["components"]
                 if master_of(entry, masters)["class"].startswith("BLOCK"))
    unplaced = [entry["name"] for entry in design["components"] if entry["status"] is None]
    spare = [area(master_of(entry, masters)) for entry in design["components"] if entry["name"].startswith(SPARE_PREFIX)]
    return {
        "spare_cells": len(spare),
        "spare_um2": sum(spare),
        "without_spares_pct": 100 * (used - sum(spare)) / core,
        "core_um2": core,
        "instances_um2": used,
        "macros_um2": blocks,
        "utilization_pct": 100 * used / core,
        "cells_over_free_pct": 100 * (used - blocks) / (core - blocks) if core > blocks else float("nan"),
        "unplaced": len(unplaced),
    }


def vt_share(design, masters):
    logic = [entry["master"] for entry in design["components"] if is_logic(master_of(entry, masters))]
    flavours = {"R": 0, "L": 0, "SL": 0, "other": 0}
    for name in logic:
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        flavours[found[1] if found else "other"] += 1
    return {"cells": len(logic), **{f"{key}_cells": value for key, value in flavours.items()},
            "slvt_pct": 100 * flavours["SL"] / len(logic) if logic else float("nan")}


def instance_names(path):
    """Instance names of a DEF or of a Verilog netlist."""
    if str(path).endswith((".def", ".def.gz")):
        return {entry["name"] for entry in read_def(path)["components"]}
    names = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open_text(path) as text:
        for line in text:
            found = pattern.match(line)
            if found and found[1] not in keywords:
                names.add(found[2].lstrip("\\"))
    if not names:
        raise CannotRun(f"{path}: no instance read")
    return names


def hold_share(design, masters, pattern, before):
    logic = [entry for entry in design["components"] if is_logic(master_of(entry, masters))]
    total = sum(area(master_of(entry, masters)) for entry in logic)
    if before is not None:
        earlier = instance_names(before)
        inserted = [entry for entry in logic if entry["name"].replace("\\", "") not in earlier
                    and re.match(r"(BUF|HB|DLY)", entry["master"])]
        rule = f"buffers and delay cells absent from {before}"
    else:
        inserted = [entry for entry in logic if re.fullmatch(pattern, entry["name"])]
        rule = f"instances named {pattern}"
        odd = sorted({entry["master"] for entry in inserted if not re.match(r"(BUF|HB|DLY|INV)", entry["master"])})
        if odd:
            raise CannotRun(f"instances named like hold buffers are not buffers: {', '.join(odd[:5])}")
    hold_area = sum(area(master_of(entry, masters)) for entry in inserted)
    return {"rule": rule, "hold_cells": len(inserted), "hold_um2": hold_area, "cell_um2": total,
            "hold_pct": 100 * hold_area / total if total else float("nan")}


def oriented_box(entry, masters):
    width, height = master_of(entry, masters)["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def channels(design, masters, partitions):
    units = design["units"]
    blocks = {}
    for entry in design["components"]:
        if entry["master"] in partitions:
            if entry["status"] not in ("PLACED", "FIXED"):
                raise CannotRun(f"partition {entry['name']} is not placed")
            x0, y0, x1, y1 = oriented_box({**entry, "x": entry["x"] / units, "y": entry["y"] / units}, masters)
            blocks[entry["name"]] = (x0, y0, x1, y1)
    if len(blocks) < 2:
        raise CannotRun(f"fewer than two partitions ({', '.join(partitions)}) in the DEF")

    def overlaps(box, other):
        return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]

    found = []
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = blocks[first], blocks[second]
            low_y, high_y = max(a[1], b[1]), min(a[3], b[3])
            low_x, high_x = max(a[0], b[0]), min(a[2], b[2])
            if high_y > low_y and (a[2] <= b[0] or b[2] <= a[0]):
                left, right = (a, b) if a[2] <= b[0] else (b, a)
                gap = (left[2], low_y, right[0], high_y)
                direction = "vertical"
            elif high_x > low_x and (a[3] <= b[1] or b[3] <= a[1]):
                lower, upper = (a, b) if a[3] <= b[1] else (b, a)
                gap = (low_x, lower[3], high_x, upper[1])
                direction = "horizontal"
            else:
                continue
            if any(overlaps(gap, blocks[other]) for other in names if other not in (first, second)):
                continue
            width = gap[2] - gap[0] if direction == "vertical" else gap[3] - gap[1]
            found.append((first, second, direction, width))
    if not found:
        raise CannotRun("no two partitions face each other")
    return blocks, found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("metric", choices=["utilization", "slvt", "hold", "channels"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    parser.add_argument("--target", type=float, help="utilization target in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization tolerance in points")
    parser.add_argument("--max", type=float, help="upper limit: SLVT percent, hold-buffer percent, channel um")
    parser.add_argument("--hold-pattern", default=r"hold\d+", help="names of the buffers that hold repair inserts")
    parser.add_argument("--before", help="netlist or DEF from before hold repair: count the buffers added since")
    parser.add_argument("--partitions", nargs="*", default=[], help="masters of the hardened partitions")
    arguments = parser.parse_args()

    try:
        if arguments.metric != "utilization" and arguments.max is None:
            raise CannotRun("no --max")
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        name = design["name"]
        if arguments.metric == "utilization":
            if arguments.target is None:
                raise CannotRun("no --target")
            figures = utilization(design, masters)
            if figures["unplaced"]:
                raise CannotRun(f"{figures['unplaced']} instances are not placed")
            value = figures["utilization_pct"]
            print(f"{name}: core {figures['core_um2']:.1f} um2, instances {figures['instances_um2']:.1f} um2 "
                  f"(macros {figures['macros_um2']:.1f}), cells over the area left by macros "
                  f"{figures['cells_over_free_pct']:.1f}%")
            print(f"{name}: {figures['spare_cells']} spare cells, {figures['spare_um2']:.1f} um2; utilization without "
                  f"them {figures['without_spares_pct']:.2f}%")
            print(f"FIGURE {name} utilization_pct {value:.2f} target {arguments.target:g} +- {arguments.tolerance:g}")
            missed = abs(value - arguments.target) > arguments.tolerance
        elif arguments.metric == "slvt":
            figures = vt_share(design, masters)
            print(f"{name}: {figures['cells']} logic cells, RVT {figures['R_cells']}, LVT {figures['L_cells']}, "
                  f"SLVT {figures['SL_cells']}, other {figures['other_cells']}")
            print(f"FIGURE {name} slvt_pct {figures['slvt_pct']:.2f} max {arguments.max:g}")
            missed = not figures["slvt_pct"] <= arguments.max
        elif arguments.metric == "hold":
            figures = hold_share(design, masters, arguments.hold_pattern, arguments.before)
            print(f"{name}: {figures['hold_cells']} hold buffers ({figures['rule']}), {figures['hold_um2']:.1f} "
                  f"of {figures['cell_um2']:.1f} um2 of logic cells")
            print(f"FIGURE {name} hold_buffer_area_pct {figures['hold_pct']:.2f} max {arguments.max:g}")
            missed = not figures["hold_pct"] < arguments.max
        else:
            blocks, found = channels(design, masters, arguments.partitions)
            for block, box in sorted(blocks.items()):
                print(f"{name}: {block} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
            for first, second, direction, width in found:
                print(f"{name}: {direction} channel {first} to {second}: {width:.3f} um")
            widest = max(width for *_, width in found)
            print(f"FIGURE {name} widest_channel_um {widest:.3f} max {arguments.max:g}")
            missed = widest > arguments.max or any(width < 0 for *_, width in found)
    except CannotRun as error:
        print(f"layout_metrics {arguments.metric}: cannot run: {error}", file=sys.stderr)
        return 2
    except (TypeError, ValueError, IndexError) as error:
        print(f"layout_metrics {arguments.metric}: cannot run: input not understood ({error})", file=sys.stderr)
        return 2
    print(f"layout_metrics {arguments.metric} {name}: {'MISS' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
