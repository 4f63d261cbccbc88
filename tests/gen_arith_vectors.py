#!/usr/bin/env python3
"""Writes tests/cases/arith_vectors.hex from the reference model."""

import argparse
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import eou_model as m  # noqa: E402

OUTPUT = os.path.join(HERE, "cases", "arith_vectors.hex")
SEED = 0x5EED_0E0D
RANDOM_CASES = 2200

OPS = {
    1: ("add", "R = A + B"),
    2: ("mul", "R = A * B"),
    3: ("bf16 round", "R[15:0] = RNE16(A)"),
    4: ("step", "R = B / (sqrt(A) + C)"),
    5: ("accumulator", "R = A + B * 2^-6"),
    6: ("weight", "R = A - B * widen(C[15:0])"),
    7: ("sqrt", "R = sqrt(A)"),
    8: ("divide", "R = A / B"),
}


def evaluate(op, a, b, c):
    if op == 1:
        return m.f32_add(a, b)
    if op == 2:
        return m.f32_mul(a, b)
    if op == 3:
        return m.bf16_round(a)
    if op == 4:
        return m.reference_step(a, b, c)
    if op == 5:
        return m.accumulate(a, b)
    if op == 6:
        return m.weight_update(a, b, c & 0xFFFF)
    if op == 7:
        return m.f32_sqrt(a)
    if op == 8:
        return m.f32_div(a, b)
    raise ValueError("unknown op %d" % op)


# Special operands

SPECIALS = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
    0x40000000, 0x3F000000, 0x3C800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,
]


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# Random operands

def normal(rng, low=1, high=254, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return (sign << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def positive(rng, low=1, high=254):
    return normal(rng, low, high, 0)


def bf16(rng, low=1, high=254):
    return normal(rng, low, high) >> 16


def near(x, rng, spread=4):
    """A pattern a few units away from x, of the same sign."""
    magnitude = (x & 0x7FFFFFFF) + rng.randint(-spread, spread)
    return (x & m.SIGN32) | min(max(magnitude, 0), 0x7FFFFFFF)


def with_exponent(x, biased):
    return (x & 0x807FFFFF) | ((biased & 0xFF) << 23)


def any_bits(rng):
    return rng.getrandbits(32)


def add_operands(rng):
    kind = rng.random()
    a = normal(rng)
    if kind < 0.35:
        biased = (a >> 23) & 0xFF
        low = max(1, biased - 30)
        return a, normal(rng, low, min(254, biased + 30))
    if kind < 0.55:
        # Close magnitudes of opposite sign cancel
        b = near(a ^ m.SIGN32, rng, rng.choice((4, 1 << 8, 1 << 20)))
        return a, b
    if kind < 0.7:
        return normal(rng, 1, 4), normal(rng, 1, 4)
    if kind < 0.8:
        return normal(rng, 250, 254), normal(rng, 240, 254)
    if kind < 0.9:
        return m.bf16_widen(bf16(rng, 100, 140)), normal(rng, 100, 140)
    return any_bits(rng), any_bits(rng)


def mul_operands(rng):
    kind = rng.random()
    if kind < 0.3:
        return normal(rng, 64, 190), normal(rng, 64, 190)
    if kind < 0.5:
        # Products near the bottom of the normal range
        ea = rng.randint(1, 253)
        eb = min(max(127 - ea + rng.randint(-3, 2), 1), 254)
        return normal(rng, ea, ea), normal(rng, eb, eb)
    if kind < 0.6:
        ea = rng.randint(128, 254)
        eb = min(max(381 - ea + rng.randint(-2, 2), 1), 254)
        return normal(rng, ea, ea), normal(rng, eb, eb)
    if kind < 0.75:
        value = m.bf16_widen(bf16(rng, 60, 190))
        return value, value
    if kind < 0.9:
        return positive(rng, 100, 130), m.bf16_widen(bf16(rng, 90, 150))
    return any_bits(rng), any_bits(rng)


def div_operands(rng):
    kind = rng.random()
    if kind < 0.4:
        return normal(rng, 64, 190), normal(rng, 64, 190)
    if kind < 0.6:
        ea = rng.randint(1, 130)
        eb = min(max(ea + 126 + rng.randint(-2, 3), 1), 254)
        return normal(rng, ea, ea), normal(rng, eb, eb)
    if kind < 0.7:
        ea = rng.randint(128, 254)
        eb = min(max(ea - 127 + rng.randint(-2, 2), 1), 254)
        return normal(rng, ea, ea), normal(rng, eb, eb)
    if kind < 0.85:
        # Mantissas that divide nearly exactly
        b = normal(rng, 100, 150)
        return m.f32_mul(b, f32(float(rng.randint(1, 1 << 12)))), b
    return any_bits(rng), any_bits(rng)


def round_operand(rng):
    kind = rng.random()
    x = normal(rng, 1, 254)
    if kind < 0.25:
        return (x & 0xFFFF0000) | 0x8000
    if kind < 0.4:
        return (x & 0xFFFF0000) | rng.choice((0x7FFF, 0x8001, 0xFFFF, 0x0001))
    if kind < 0.5:
        return (x & 0x807F0000) | (0xFE << 23) | rng.getrandbits(16) | 0x007F0000
    if kind < 0.85:
        return x
    return any_bits(rng)


def step_operands(rng):
    kind = rng.random()
    if kind < 0.5:
        accum = positive(rng, 90, 160)
        rate = positive(rng, 115, 130)
        eps = positive(rng, 90, 110)
    elif kind < 0.75:
        accum = positive(rng, 1, 254)
        rate = positive(rng, 1, 254)
        eps = positive(rng, 1, 254)
    elif kind < 0.9:
        # sqrt(a') and eps of one size, so the add rounds
        accum = positive(rng, 40, 120)
        root = m.f32_sqrt(accum)
        eps = near(root, rng, 1 << 22)
        rate = positive(rng, 100, 130)
    else:
        accum, rate, eps = any_bits(rng), any_bits(rng), any_bits(rng)
    return accum, rate, eps


def accum_operands(rng):
    kind = rng.random()
    if kind < 0.5:
        return positive(rng, 100, 150), positive(rng, 80, 160)
    if kind < 0.65:
        return positive(rng, 1, 10), normal(rng, 1, 12, 0)
    if kind < 0.8:
        # Mean far below the accumulator, or far above it
        a = positive(rng, 100, 150)
        return a, positive(rng, max(1, ((a >> 23) & 0xFF) - 24), ((a >> 23) & 0xFF) + 30)
    if kind < 0.9:
        return positive(rng, 240, 254), positive(rng, 240, 254)
    return any_bits(rng), any_bits(rng)


def weight_operands(rng):
    kind = rng.random()
    grad = bf16(rng, 100, 135)
    if kind < 0.45:
        return normal(rng, 110, 135), positive(rng, 105, 125), grad
    if kind < 0.65:
        # Weight close to the product, so the subtraction cancels
        step = positive(rng, 105, 125)
        product = m.f32_mul(step, m.bf16_widen(grad))
        return near(product, rng, rng.choice((2, 1 << 10, 1 << 18))), step, grad
    if kind < 0.75:
        return normal(rng, 1, 6), positive(rng, 1, 60), bf16(rng, 1, 80)
    if kind < 0.85:
        return normal(rng, 240, 254), positive(rng, 200, 254), bf16(rng, 120, 254)
    return any_bits(rng), any_bits(rng), any_bits(rng) & 0xFFFF


def sqrt_operand(rng):
    kind = rng.random()
    if kind < 0.6:
        return positive(rng)
    if kind < 0.75:
        root = rng.randint(1, 1 << 12)
        return f32(float(root * root)) if rng.random() < 0.5 else m.f32_mul(positive(rng, 1, 254), positive(rng, 120, 134))
    return any_bits(rng)


# Corner cases

def corner_cases():
    cases = []
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]

    # Add: every special pair, ties, cancellation, flush and overflow
    cases += [(1, a, b, 0) for a, b in pairs]
    cases += [(1, a, b, 0) for a, b in [
        (0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0x33800001),
        (0x3F800000, 0xB3000000), (0x3F800000, 0xB3000001), (0x4B800000, 0x3F800000),
        (0x40490FDB, 0xC0490FDB), (0x00800001, 0x80800000), (0x80800001, 0x00800000),
        (0x00FFFFFF, 0x80800001), (0x00800000, 0x80FFFFFF), (0x01000001, 0x80800000),
        (0x7F7FFFFF, 0x7F7FFFFF), (0x7F7FFFFF, 0x73000000), (0x7F7FFFFF, 0x72FFFFFF),
        (0xFF7FFFFF, 0xF3000000), (0x807FFFFF, 0x00800000), (0x3F800000, 0x807FFFFF),
        (0x4B7FFFFF, 0x3F000000), (0x4B7FFFFF, 0x3F000001), (0x3F800000, 0x2F800000),
        (0x3FFFFFFF, 0xBFFFFFFE), (0x3F800000, 0xBF7FFFFF), (0x7F000000, 0xFEFFFFFF),
    ]]

    # Multiply: every special pair, ties and both sides of the flush limit
    cases += [(2, a, b, 0) for a, b in pairs]
    cases += [(2, a, b, 0) for a, b in [
        (0x3F800001, 0x3F800001), (0x3FC00001, 0x3FC00001), (0x3F7FFFFF, 0x00800000),
        (0xBF7FFFFF, 0x00800000), (0x3F000001, 0x00FFFFFE), (0xBF000001, 0x00FFFFFE),
        (0x0D800000, 0x30800000), (0x8D800000, 0x30800000), (0x3F000000, 0x80800000),
        (0x7F000000, 0xC0000000), (0x7F000000, 0x3FFFFFFF), (0x5F800000, 0x5F800000),
        (0x5F7FFFFF, 0x5F7FFFFF), (0x1F800000, 0x1F800000), (0x1F7FFFFF, 0x1F7FFFFF),
        (0x03FFFFFF, m.MEAN_SCALE), (0x037FFFFF, m.MEAN_SCALE), (0x83800000, m.MEAN_SCALE),
        (0x03FE03F8, 0x3C010000), (0x03F4898D, 0xBC060000), (0x3F7FFFFF, 0x00800000),
    ]]

    # BF16 rounding
    cases += [(3, a, 0, 0) for a in SPECIALS + [
        0x3F808000, 0x3F818000, 0x3F808001, 0x3F807FFF, 0xBF818000, 0x3FFFFFFF,
        0x7F7F7FFF, 0x7F7F8000, 0x7F7FFFFF, 0xFF7F8000, 0x007FFFFF, 0x807F8000,
        0x00FF8000, 0x7F80FFFF, 0xFF800001, 0x7FFFFFFF, 0x40490FDB, 0x3DCCCCCD,
    ]]

    # Step: special accumulators, rates and epsilons
    step_specials = [0x00000000, 0x80000000, 0x00000001, 0x00800000, 0x3F800000, 0xBF800000,
                     0x40800000, 0x7F7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF]
    for accum in step_specials:
        for rate in (m.RATE_RESET, 0x00000000, 0x80000000, 0xBC23D70A, 0x7F800000, 0x7FC00000):
            for eps in (m.EPSILON_RESET, 0x00000000, 0x80000000, 0x00000001, 0x7F800000):
                cases.append((4, accum, rate, eps))
    cases += [(4, a, b, c) for a, b, c in [
        (0x3F800000, m.RATE_RESET, m.EPSILON_RESET),
        (0x00800000, 0x7F7FFFFF, 0x00000000),
        (0x00800000, 0x7F7FFFFF, 0x1F800000),
        (0x7F7FFFFF, 0x00800000, 0x00000000),
        (0x7F7FFFFF, 0x00FFFFFF, 0x5F800000),
        (0x40000000, 0x3F800000, 0xBFB504F3),
        (0x40000000, 0x3F800000, 0xBFB504F4),
    ]]

    # Accumulator: mean on both sides of the flush, zeros and overflow
    cases += [(5, a, b, 0) for a in SPECIALS for b in SPECIALS]
    cases += [(5, a, b, 0) for a, b in [
        (0x00000000, 0x03000000), (0x80000000, 0x03000000), (0x80000000, 0x83000000),
        (0x00000000, 0x037FFFFF), (0x00000000, 0x03800000), (0x3F800000, 0x037FFFFF),
        (0x3F800000, 0x42800000), (0x3F800000, 0x33800000), (0x3F800000, 0x34800000),
        (0x3F800000, 0x35000000), (0x3F800001, 0x34800000), (0x7F7FFFFF, 0x7F7FFFFF),
        (0x7F7FFFFF, 0x76000000), (0x00800000, 0x83800000), (0x00800001, 0x84000000),
    ]]

    # Weight update: zero products, flushed products, cancellation
    grads = [0x0000, 0x8000, 0x0001, 0x0080, 0x3F80, 0xBF80, 0x7F7F, 0x7F80, 0xFF80, 0x7FC0]
    steps = [0x00000000, 0x80000000, 0x00800000, m.RATE_RESET, 0x7F7FFFFF, 0x7F800000, 0x7FC00000]
    weights = [0x00000000, 0x80000000, 0x00000001, 0x3F800000, 0xFF7FFFFF, 0xFF800000]
    for w in weights:
        for t in steps:
            for g in grads:
                cases.append((6, w, t, g))
    cases += [(6, a, b, c) for a, b, c in [
        (m.RATE_RESET, m.RATE_RESET, 0x3F80), (0x80000000, m.RATE_RESET, 0x0000),
        (0x00000000, 0x3F800000, 0x0001), (0x3F800000, 0x33800000, 0xBF80),
        (0x3F800000, 0x33800000, 0x3F80), (0x3F800000, 0x33000000, 0x3F80),
        (0x3F800000, 0x33000000, 0x3F81), (0x00800000, 0x3F000000, 0x0100),
        (0x00800000, 0x3F7FFFFF, 0x0080), (0x7F7FFFFF, 0x7F7FFFFF, 0xBF80),
        (0x00000000, 0x03FE03F8, 0x3C01), (0x80000000, 0x03F4898D, 0xBC06),
        (0x00000000, 0x3F7FFFFF, 0x0080), (0x80000000, 0x3F7FFFFF, 0x0080),
    ]]

    # Square root
    cases += [(7, a, 0, 0) for a in SPECIALS + [
        0x40800000, 0x40000000, 0x3E800000, 0x00800000, 0x01000000, 0x3F800001,
        0x3F7FFFFF, 0x7F7FFFFF, 0x807FFFFF, 0xBF800000, 0x4B7FFFFF, 0x00FFFFFF,
    ]]

    # Divide: every special pair, flush limit and overflow
    cases += [(8, a, b, 0) for a, b in pairs]
    cases += [(8, a, b, 0) for a, b in [
        (0x3F800000, 0x40400000), (0x01000000, 0x40400000), (0x81000000, 0x40400000),
        (0x00800000, 0x3F800001), (0x00FFFFFE, 0x3FFFFFFE), (0x00800000, 0x7F7FFFFF),
        (0x7F7FFFFF, 0x3F000000), (0x3F800000, 0x00800000), (0x3F800000, 0x00800001),
        (0x7F7FFFFF, 0x3F7FFFFF), (0x3F800000, 0x3F7FFFFF), (0x3F7FFFFF, 0x3F800001),
        (0x40400000, 0x40400000), (0x3F800001, 0x3F800000),
    ]]
    return cases


def random_cases(rng):
    cases = []
    for _ in range(RANDOM_CASES):
        cases.append((1,) + add_operands(rng) + (0,))
    for _ in range(RANDOM_CASES):
        cases.append((2,) + mul_operands(rng) + (0,))
    for _ in range(RANDOM_CASES):
        cases.append((3, round_operand(rng), 0, 0))
    for _ in range(RANDOM_CASES):
        cases.append((4,) + step_operands(rng))
    for _ in range(RANDOM_CASES):
        cases.append((5,) + accum_operands(rng) + (0,))
    for _ in range(RANDOM_CASES):
        cases.append((6,) + weight_operands(rng))
    for _ in range(RANDOM_CASES):
        cases.append((7, sqrt_operand(rng), 0, 0))
    for _ in range(RANDOM_CASES):
        cases.append((8,) + div_operands(rng) + (0,))
    return cases


def render():
    rng = random.Random(SEED)
    cases = corner_cases() + random_cases(rng)
    cases.sort(key=lambda case: case[0])

    lines = [
        "// generated by tests/gen_arith_vectors.py; do not edit",
        "// OP A B C R, one case a line, ended by a case of all zeros",
    ]
    current = None
    for op, a, b, c in cases:
        if op != current:
            name, rule = OPS[op]
            lines.append("// %d %s: %s" % (op, name, rule))
            current = op
        result = evaluate(op, a, b, c)
        lines.append("%08x %08x %08x %08x %08x" % (op, a, b, c, result))
    lines.append("%08x %08x %08x %08x %08x" % (0, 0, 0, 0, 0))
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
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
