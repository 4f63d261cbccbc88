#!/usr/bin/env python3
"""SHA-256 of a GDSII file with the write dates of the library and of every structure cleared.

The GDS writer stamps BGNLIB and BGNSTR with the time of writing, so the same layout written on two
days gives two file checksums. This digest differs only where the layout itself does.
"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    """Hex digest of the file's records, the two date records' values zeroed."""
    hasher = hashlib.sha256()
    stamps = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: cut short inside a record header")
            length, record, datatype = struct.unpack(">HBB", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: cut short inside a record")
            if record in (BGNLIB, BGNSTR):
                if len(body) != 24:
                    raise ValueError(f"{path}: date record of {len(body)} bytes")
                body = bytes(24)
                stamps += 1
            hasher.update(header + body)
    if stamps == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record, so not a GDSII file")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    try:
        for path in arguments.gds:
            print(f"{digest(path)}  {path}")
    except (OSError, ValueError) as error:
        print(f"gds_digest: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
