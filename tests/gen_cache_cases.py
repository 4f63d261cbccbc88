#!/usr/bin/env python3
"""Writes tests/cases/cache_cases.txt, the cache cases of the bench, from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import eou_model as m  # noqa: E402

OUTPUT = os.path.join(HERE, "cases", "cache_cases.txt")
SEED = 0x0CAC_4E64
PRODUCTS = (32, 64)


def set_bits(lane_rows):
    return (lane_rows // m.WAYS).bit_length() - 1


def one_row_per_set(lane_rows, tag, high_tag=None):
    """A row in every set of every lane, in id order, with `tag` in the lower half
    of the sets and `high_tag` (by default the same) in the upper half."""
    sets = lane_rows // m.WAYS
    if high_tag is None:
        high_tag = tag
    return [((tag if index < sets // 2 else high_tag) << (2 + set_bits(lane_rows))) | (index << 2) | lane
            for index in range(sets) for lane in range(m.LANES)]


def working_set(rng, lane_rows):
    """Four blocks of 64 consecutive ids, twice over.

    Each block puts one row into every set of every lane of the 64-row unit,
    and two into every set of the 32-row unit, so the 256 rows fill the
    64-row caches exactly and overflow the 32-row ones. The blocks are the
    same for both products.
    """
    starts = sorted(rng.sample(range(0x400, 0x40000), 4))
    blocks = [[64 * start + offset for offset in range(64)] for start in starts]
    return [("rows", block) for block in blocks] * 2 + [("flush", [])]


def round_robin(rng, lane_rows):
    """Rows of seven tags in every set. The four ways are filled, then a hit on
    the first tag comes ahead of a miss: round robin evicts the first tag there,
    where least-recently-used replacement would keep it and evict the second.
    Then the lower and upper halves of the sets take different tags, so that
    their pointers part, which a pointer shared between a set and the set half
    the cache away would not follow."""
    tags = sorted(rng.sample(range(1, 1 << 12), 7))
    order = [(0, 0), (1, 1), (2, 2), (3, 3), (0, 0), (4, 4), (1, 1), (0, 0), (5, 2), (6, 6), (2, 5), (3, 3)]
    return [("rows", one_row_per_set(lane_rows, tags[low], tags[high])) for low, high in order] + [("flush", [])]


def capacity(rng, lane_rows):
    """Every way of every lane dirty and flushed, then filled again and all
    evicted by rows of four other tags, then flushed."""
    tags = sorted(rng.sample(range(1, 1 << 12), 8))
    fill = [("rows", one_row_per_set(lane_rows, tags[k])) for k in range(4)]
    evict = [("rows", one_row_per_set(lane_rows, tags[k])) for k in range(4, 8)]
    return fill + [("flush", [])] + fill + evict + [("flush", [])]


def pinned_victims(rng, lane_rows):
    """Misses whose set's pointer names a pinned way. The last phase is held: the
    bench makes its first fetch in each lane slow, so that each row looked up in
    the phase stays pinned to its end. In lane l, sets 1 to 3 first get their pointers to way l
    by l extra misses. Then the first row of every lane misses in set 0, and in
    set j (1 to 3) the rows of the j ways from the pointer hit, which pins them,
    ahead of a miss that must take the next way, j places from the pointer."""
    sets = lane_rows // m.WAYS
    tags = sorted(rng.sample(range(1, 1 << 12), 12))
    shift = 2 + set_bits(lane_rows)

    def row(tag, index, lane):
        return (tag << shift) | (index << 2) | lane

    fill = [("rows", [row(tags[k], index, lane) for index in range(1, 4) for lane in range(m.LANES)])
            for k in range(4)]
    # Pointer of lane l at way l: its sets 1 to 3 take l more tags, so way w then holds tag 4 + w for w < l
    turn = [("rows", [row(tags[4 + k], index, lane) for index in range(1, 4) for lane in range(m.LANES) if lane > k])
            for k in range(3)]

    def held(index, lane, way):
        return tags[4 + way] if way < lane else tags[way]

    blocked = []
    for lane in range(m.LANES):
        blocked.append(row(tags[8], 0, lane))
    for index in range(1, 4):
        for lane in range(m.LANES):
            blocked += [row(held(index, lane, (lane + k) % m.WAYS), index, lane) for k in range(index)]
            blocked.append(row(tags[9 + index - 1], index, lane))
    assert sets > 3
    return fill + turn + [("held", blocked), ("flush", [])]


CASES = {
    "working_set": working_set,
    "round_robin": round_robin,
    "capacity": capacity,
    "pinned_victims": pinned_victims,
}


def expect(phases, lane_rows):
    """Each phase with the counts and the written-back rows that the model gives."""
    cache = m.UnitCache(lane_rows)
    result = []
    for kind, rows in phases:
        hits, misses, writebacks, written = cache.hits, cache.misses, cache.writebacks, len(cache.written)
        if kind != "flush":
            for row in rows:
                cache.lookup(row)
            cache.settle()
        else:
            cache.flush()
        result.append((kind, rows, cache.hits - hits, cache.misses - misses, cache.writebacks - writebacks,
                       sorted(cache.written[written:])))
    return result


def render():
    lines = [
        "// generated by tests/gen_cache_cases.py; do not edit",
        "// case NAME LANE_ROWS PHASES, then each phase:",
        "// rows|held|flush ROWS HITS MISSES WRITEBACKS WRITTEN, then the ROWS row ids to send in order",
        "// and the WRITTEN row ids written back by the phase, sorted, one a line in hex. The updates",
        "// of a held phase wait behind a slow fetch, so that its rows stay pinned to its end.",
    ]
    for name, build in CASES.items():
        for lane_rows in PRODUCTS:
            # Each case draws its rows from its own sequence, the same for both products
            rng = random.Random("%d %s" % (SEED, name))
            phases = expect(build(rng, lane_rows), lane_rows)
            lines.append("case %s %d %d" % (name, lane_rows, len(phases)))
            for kind, rows, hits, misses, writebacks, written in phases:
                lines.append("%s %d %d %d %d %d" % (kind, len(rows), hits, misses, writebacks, len(written)))
                lines += ["%08x" % row for row in rows]
                lines += ["%08x" % row for row in written]
    lines.append("end")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="compare with the file instead of writing it")
    args = parser.parse_args()

    text = render()
    if args.check:
        with open(args.output) as handle:
            if handle.read() != text:
                sys.exit("%s differs from the generator's output" % args.output)
        return
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
