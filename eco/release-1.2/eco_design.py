#!/usr/bin/env python3
"""Design description of the ECO's patched copy, and its file lists for the Makefile."""

import argparse
import json
import pathlib
import sys

# Folders that the patches may change; files elsewhere (documents, vectors) are read in place
COPIED = ("rtl/", "tb/", "model/")


def rebase(path, source):
    return f"{source}/{path}" if path.startswith(COPIED) else path


def write(args):
    stated = json.loads((pathlib.Path(args.source) / "designs" / "eou.json").read_text())
    stated["files"] = [rebase(path, args.source) for path in stated["files"]]
    bench = stated["bench"]
    bench["files"] = [rebase(path, args.source) for path in bench["files"]]
    bench["data"] = [rebase(path, args.source) for path in bench["data"]]
    if stated.get("model"):
        stated["model"] = rebase(stated["model"], args.source)
    missing = [path for path in stated["files"] + bench["files"] + bench["data"] if not pathlib.Path(path).exists()]
    if missing:
        sys.exit(f"eco_design: missing after patching: {' '.join(missing)}")
    pathlib.Path(args.out).write_text(json.dumps(stated, indent=2) + "\n")


def show(args):
    stated = json.loads(pathlib.Path(args.design).read_text())
    if args.what == "rtl":
        print(" ".join(stated["files"]))
    elif args.what == "bench":
        print(" ".join(stated["bench"]["files"]))
    elif args.what == "bench-top":
        print(stated["bench"]["top"])
    else:
        for plusargs in stated["bench"]["plusargs"]:
            print(plusargs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the copy's design description")
    writer.add_argument("--source", required=True, help="folder of the patched copy, relative to the project")
    writer.add_argument("--out", required=True)
    writer.set_defaults(run=write)
    shower = commands.add_parser("show", help="print a file list of a design description")
    shower.add_argument("design")
    shower.add_argument("what", choices=("rtl", "bench", "bench-top", "runs"))
    shower.set_defaults(run=show)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
