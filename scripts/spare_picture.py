#!/usr/bin/env python3
"""Picture of a level's GDS with its spare-cell clusters marked, by KLayout.

The top's GDS holds the partitions' layouts, but their instance names live only in the DEFs. The
clusters are found by name (spare_<cluster>_...) in the top's DEF and in each partition's DEF, and
a partition's clusters are carried into the top through the placement of each of its instances
in the top's DEF. Each cluster is drawn as a filled square over the layout: the level's own in
magenta, its partitions' in yellow. Spares that a change uses (--used, one instance name a line)
are drawn in cyan over their own cells, and --window shows a part of the level.

    spare_picture.py --gds TOP.gds --def TOP.def [--partition MASTER=DEF ...] --lyp LYP --out PNG
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PREFIX = "spare_"
MARKER_LAYER = (1000, 0)


def components(path):
    """Units, die box and (name, master, x, y, orientation) of every placed component of a DEF."""
    units, die, found = None, None, []
    statement = ""
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              statement, re.S)
            if match:
                found.append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
            statement = ""
    if units is None or die is None:
        sys.exit(f"spare_picture: {path}: no UNITS or DIEAREA")
    return units, die, found


def clusters(path):
    """Mean place of each spare cluster of a DEF, in microns, and the die's size."""
    units, die, found = components(path)
    places = {}
    for name, _, x, y, _ in found:
        if name.startswith(PREFIX):
            places.setdefault(name[len(PREFIX):].split("_")[0], []).append((x / units, y / units))
    centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for cluster, points in places.items()}
    return centres, ((die[2] - die[0]) / units, (die[3] - die[1]) / units)


def place(point, size, origin, orientation):
    """A point of a block's own coordinates in the top, for the DEF orientations the flow uses."""
    x, y = point
    width, height = size
    mapped = {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y)}
    if orientation not in mapped:
        sys.exit(f"spare_picture: orientation {orientation} not handled")
    mx, my = mapped[orientation]
    return origin[0] + mx, origin[1] + my


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition", nargs="*", default=[], help="MASTER=DEF of each hardened partition")
    parser.add_argument("--lyp", required=True, help="layer properties of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--mark", type=float, default=4.0, help="side of a cluster's square, um")
    parser.add_argument("--used", help="file of the spares that a change uses")
    parser.add_argument("--used-mark", type=float, default=0.8, help="side of a used spare's square, um")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the level to show, um")
    parser.add_argument("--around-used", type=float, metavar="MARGIN",
                        help="show the box of the used spares, widened by this margin, um")
    parser.add_argument("--show", nargs="*", default=[],
                        help="LAYER/DATATYPE[:RRGGBB] to draw, in the colour given; by default every layer")
    arguments = parser.parse_args()

    own, _ = clusters(arguments.def_file)
    marks = list(own.values())
    units, _, found = components(arguments.def_file)
    for item in arguments.partition:
        master, _, path = item.partition("=")
        inner, size = clusters(path)
        instances = [entry for entry in found if entry[1] == master]
        if not instances:
            sys.exit(f"spare_picture: no instance of {master} in {arguments.def_file}")
        for _, _, x, y, orientation in instances:
            marks += [place(point, size, (x / units, y / units), orientation) for point in inner.values()]

    used = []
    if arguments.used:
        with open(arguments.used) as text:
            names = [line.strip() for line in text if line.strip()]
        places = {name: (x / units, y / units) for name, _, x, y, _ in found}
        missing = [name for name in names if name not in places]
        if missing:
            sys.exit(f"spare_picture: used spares not in {arguments.def_file}: {' '.join(missing)}")
        used = [places[name] for name in names]

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.lyp)
    if arguments.show:
        shown = dict((item.split(":") + [None])[:2] for item in arguments.show)
        walker = view.begin_layers()
        while not walker.at_end():
            node = walker.current()
            source = node.source.split("@")[0].strip()
            node.visible = source in shown
            if shown.get(source):
                node.fill_color = node.frame_color = int(shown[source], 16)
            walker.next()
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    half = arguments.mark / 2
    own_count = len(own)
    used_half = arguments.used_mark / 2
    for datatype, points, colour, side in ((MARKER_LAYER[1], marks[own_count:], 0xffff00, half),
                                           (MARKER_LAYER[1] + 1, marks[:own_count], 0xff40ff, half),
                                           (MARKER_LAYER[1] + 2, used, 0x00ffff, used_half)):
        if not points:
            continue
        layer = layout.layer(MARKER_LAYER[0], datatype)
        for x, y in points:
            if datatype == MARKER_LAYER[1] + 2:
                x, y = x + side, y + side
            top.shapes(layer).insert(db.DBox(x - side, y - side, x + side, y + side))
        props = lay.LayerPropertiesNode()
        props.source = f"{MARKER_LAYER[0]}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour if arguments.used and side == half else 0x000000
        # Clusters are drawn hollow beside used spares, which would hide under them
        props.dither_pattern = 1 if arguments.used and side == half else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    if arguments.around_used is not None and used:
        margin = arguments.around_used
        arguments.window = [min(x for x, _ in used) - margin, min(y for _, y in used) - margin,
                            max(x for x, _ in used) + margin, max(y for _, y in used) + margin]
    if arguments.window:
        box = db.DBox(*arguments.window)
        view.zoom_box(box)
    else:
        view.zoom_fit()
        box = top.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"spare_picture: {len(marks)} clusters marked, {len(own)} of them the level's own, "
          f"{len(used)} used spares, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
