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
    """Misses whose set's pointer names a pinned way. A held phase makes the
    first fetch of each lane slow, so that each row looked up after it in the
    lane stays pinned until the lane's last hint of the phase is looked up. In
    each held phase every lane misses once in one set to hold the rest, then in
    four other sets the rows of the first 1, 2, 3 and 4 ways from the pointer
    hit and a miss follows, which must take the next way or, with all four
    pinned, wait for the first of them. Over the held phases every set of a
    lane meets each of the four."""
    sets = lane_rows // m.WAYS
    shift = 2 + set_bits(lane_rows)
    fresh = iter(sorted(rng.sample(range(1, 1 << 12), 4 + 2 * sets)))

    def row(tag, index, lane):
        return (tag << shift) | (index << 2) | lane

    # Every way valid and dirty, then the pointer of set s moved on by s mod 4
    phases = [("rows", one_row_per_set(lane_rows, next(fresh))) for _ in range(4)]
    for k in range(1, 4):
        turn = next(fresh)
        phases.append(("rows", [row(turn, index, lane) for index in range(sets) for lane in range(m.LANES)
                                if index % 4 >= k]))

    cache = m.UnitCache(lane_rows)
    for _, rows in phases:
        for entry in rows:
            cache.lookup(entry)
        cache.settle()

    for group in range(sets // 4):
        hold = next(fresh)
        miss = next(fresh)
        held = []
        for lane in range(m.LANES):
            base = 4 * group + lane
            held.append(row(hold, (base + 1) % sets, lane))
            for pinned in range(1, 5):
                index = (base + 2 * pinned) % sets
                ways = cache.lanes[lane].ways[index]
                pointer = cache.lanes[lane].pointer[index]
                held += [ways[(pointer + k) % m.WAYS] for k in range(pinned)]
                held.append(row(miss, index, lane))
        for entry in held:
            cache.lookup(entry)
        cache.settle()
        phases.append(("held", held))
    return phases + [("flush", [])]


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
