#!/usr/bin/env python3
"""SHA-256 of a GDS file with the time stamps of its library and cell records set to zero.

The layout flow stamps the library (BGNLIB) and every cell (BGNSTR) with the time of writing, so two
builds of the same layout differ only there. This digest is equal for such files and differs for
any other change of a byte. A file that ends inside a record, or a record shorter than its header,
stops it with exit status 2.

Usage: gds_digest.py FILE...
"""

import hashlib
import struct
import sys

STAMPED = (0x0102, 0x0502)   # BGNLIB, BGNSTR: two dates of six 16-bit fields each


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: file ends inside a record header at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        if record in STAMPED:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if record == 0x0400:   # ENDLIB; what follows is padding
            break
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        for path in sys.argv[1:]:
            print(f"{digest(path)}  {path}")
    except (OSError, ValueError) as error:
        print(f"gds_digest: cannot run: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
