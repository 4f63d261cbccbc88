"""Unit tests of the reference model. Run with: python3 -m unittest discover -s model"""

import os
import random
import sys
import unittest
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eou_model as m  # noqa: E402

VECTORS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                       "arith_vectors.hex")

MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF
NEG_ZERO = 0x80000000
ONE = 0x3F800000
TWO = 0x40000000


def f32(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def is_zero(x):
    return (x & 0x7FFFFFFF) == 0


def random_normals(rng, count, low=1, high=254):
    signs = rng.integers(0, 2, count, dtype=np.uint32) << 31
    exponents = rng.integers(low, high + 1, count, dtype=np.uint32) << 23
    fractions = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    return signs | exponents | fractions


def numpy_bits(values):
    bits = values.astype(np.float32).view(np.uint32).copy()
    bits[np.isnan(values)] = m.QNAN
    return bits


class NumpyAgreement(unittest.TestCase):
    """Where numpy's IEEE result is normal, infinite or NaN the model must match it bit for bit.

    Where numpy's result is subnormal or zero the model must give a zero of
    the same sign. A numpy result of exactly the smallest normal may come
    from a value that the model flushes, so that one is only held to be the
    same or a zero.
    """

    count = 20000

    def check(self, name, ours, theirs, inputs):
        compared = 0
        for index, (got, want) in enumerate(zip(ours, theirs)):
            want = int(want)
            biased = (want >> 23) & 0xFF
            context = "%s%s" % (name, tuple("%08x" % int(x[index]) for x in inputs))
            if biased == 0:
                self.assertEqual(got, want & m.SIGN32, context)
            elif (want & 0x7FFFFFFF) == MIN_NORMAL:
                self.assertIn(got, (want, want & m.SIGN32), context)
            else:
                self.assertEqual(got, want, context)
                compared += 1
        self.assertGreater(compared, len(ours) // 4)

    def operand_sets(self, seed):
        rng = np.random.default_rng(seed)
        # Full range, then close exponents for cancellation, then near the flush limit
        yield random_normals(rng, self.count), random_normals(rng, self.count)
        a = random_normals(rng, self.count, 100, 140)
        b = random_normals(rng, self.count, 100, 140)
        yield a, b
        yield random_normals(rng, self.count, 1, 80), random_normals(rng, self.count, 1, 140)

    def cancelling_operands(self, seed):
        rng = np.random.default_rng(seed)
        a = random_normals(rng, self.count, 1, 30)
        return a, a ^ np.uint32(m.SIGN32) ^ rng.integers(0, 1 << 12, self.count, dtype=np.uint32)

    def test_add_sub(self):
        for a, b in list(self.operand_sets(1)) + [self.cancelling_operands(11)]:
            with np.errstate(all="ignore"):
                fa = a.view(np.float32)
                fb = b.view(np.float32)
                total = numpy_bits(fa + fb)
                difference = numpy_bits(fa - fb)
            self.check("add", [m.f32_add(int(x), int(y)) for x, y in zip(a, b)], total, (a, b))
            self.check("sub", [m.f32_sub(int(x), int(y)) for x, y in zip(a, b)], difference, (a, b))

    def test_mul(self):
        for a, b in self.operand_sets(2):
            with np.errstate(all="ignore"):
                product = numpy_bits(a.view(np.float32) * b.view(np.float32))
            self.check("mul", [m.f32_mul(int(x), int(y)) for x, y in zip(a, b)], product, (a, b))

    def test_div(self):
        for a, b in self.operand_sets(3):
            with np.errstate(all="ignore"):
                quotient = numpy_bits(a.view(np.float32) / b.view(np.float32))
            self.check("div", [m.f32_div(int(x), int(y)) for x, y in zip(a, b)], quotient, (a, b))

    def test_sqrt(self):
        rng = np.random.default_rng(4)
        a = random_normals(rng, self.count) & 0x7FFFFFFF
        root = numpy_bits(np.sqrt(a.view(np.float32)))
        self.check("sqrt", [m.f32_sqrt(int(x)) for x in a], root, (a,))

    def test_sqrt_exact_squares(self):
        for value in range(1, 4096):
            self.assertEqual(m.f32_sqrt(f32(value * value)), f32(value))

    def test_reference_step(self):
        rng = np.random.default_rng(5)
        accum = random_normals(rng, self.count, 60, 190) & 0x7FFFFFFF
        rate = random_normals(rng, self.count, 100, 130) & 0x7FFFFFFF
        eps = random_normals(rng, self.count, 80, 127) & 0x7FFFFFFF
        with np.errstate(all="ignore"):
            f = np.float32
            step = rate.view(f) / (np.sqrt(accum.view(f)) + eps.view(f))
        ours = [m.reference_step(int(x), int(y), int(z)) for x, y, z in zip(accum, rate, eps)]
        self.check("step", ours, numpy_bits(step), (accum, rate, eps))

    def test_weight_update(self):
        rng = np.random.default_rng(6)
        weights = random_normals(rng, self.count, 110, 135)
        step = random_normals(rng, self.count, 110, 125) & 0x7FFFFFFF
        grads = random_normals(rng, self.count, 100, 140) >> 16
        with np.errstate(all="ignore"):
            f = np.float32
            product = step.view(f) * (grads.astype(np.uint32) << 16).view(f)
            updated = weights.view(f) - product
        ours = [m.weight_update(int(w), int(t), int(g)) for w, t, g in zip(weights, step, grads)]
        self.check("weight", ours, numpy_bits(updated), (weights, step, grads))


def exact_value(x):
    biased = (x >> 23) & 0xFF
    value = Fraction((x & 0x7FFFFF) | 0x800000) * Fraction(2) ** (biased - 150)
    return -value if x >> 31 else value


def round_exact(value):
    """FP32 pattern of an exact nonzero rational under the Arithmetic rules."""
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length() - 24
    while value / Fraction(2) ** exponent >= 1 << 24:
        exponent += 1
    while value / Fraction(2) ** exponent < 1 << 23:
        exponent -= 1
    scaled = value / Fraction(2) ** exponent
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept & 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    biased = exponent + 150
    if biased >= 0xFF:
        return (sign << 31) | m.POS_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


class ExactRounding(unittest.TestCase):
    """Rational arithmetic near both ends of the range, where numpy cannot be the reference."""

    def operand(self, rng, low, high):
        low = min(max(low, 1), 254)
        high = min(max(high, low), 254)
        # Mantissas near all ones or all zeros round across a binade
        fraction = rng.choice((rng.getrandbits(23), rng.getrandbits(4), 0x7FFFFF - rng.getrandbits(4)))
        return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | fraction

    def check(self, operation, exact, pairs):
        flushed = 0
        for a, b in pairs:
            value = exact(exact_value(a), exact_value(b))
            want = round_exact(value) if value else 0
            self.assertEqual(operation(a, b), want, "%08x %08x" % (a, b))
            flushed += is_zero(want) and value != 0
        self.assertGreater(flushed, 100)

    def test_mul_near_limits(self):
        rng = random.Random(13)
        pairs = []
        for _ in range(3000):
            a = self.operand(rng, 1, 126)
            pairs.append((a, self.operand(rng, 124 - ((a >> 23) & 0xFF), 129 - ((a >> 23) & 0xFF))))
            a = self.operand(rng, 128, 254)
            pairs.append((a, self.operand(rng, 378 - ((a >> 23) & 0xFF), 254)))
        self.check(m.f32_mul, lambda x, y: x * y, pairs)

    def test_div_near_limits(self):
        rng = random.Random(14)
        pairs = []
        for _ in range(3000):
            a = self.operand(rng, 1, 60)
            pairs.append((a, self.operand(rng, ((a >> 23) & 0xFF) + 125, ((a >> 23) & 0xFF) + 129)))
            a = self.operand(rng, 200, 254)
            pairs.append((a, self.operand(rng, ((a >> 23) & 0xFF) - 128, ((a >> 23) & 0xFF) - 125)))
        self.check(m.f32_div, lambda x, y: x / y, pairs)

    def test_add_near_limits(self):
        rng = random.Random(15)
        pairs = []
        for _ in range(3000):
            pairs.append((self.operand(rng, 1, 8), self.operand(rng, 1, 8)))
            pairs.append((self.operand(rng, 246, 254), self.operand(rng, 246, 254)))
        self.check(m.f32_add, lambda x, y: x + y, pairs)


class FlushRules(unittest.TestCase):

    def test_subnormal_inputs_read_as_signed_zero(self):
        self.assertEqual(m.f32_add(0x80000001, 0x80000001), NEG_ZERO)
        self.assertEqual(m.f32_add(0x00000001, 0x80000000), 0)
        self.assertEqual(m.f32_add(0x807FFFFF, ONE), ONE)
        self.assertEqual(m.f32_add(0x807FFFFF, MIN_NORMAL), MIN_NORMAL)
        self.assertEqual(m.f32_mul(0x007FFFFF, 0xC0000000), NEG_ZERO)
        self.assertEqual(m.f32_mul(0x807FFFFF, 0xC0000000), 0)
        self.assertEqual(m.f32_div(ONE, 0x80000001), 0xFF800000)
        self.assertEqual(m.f32_div(0x00000001, 0x00000001), m.QNAN)
        self.assertEqual(m.f32_div(0x80400000, ONE), NEG_ZERO)
        self.assertEqual(m.f32_sqrt(0x80400000), NEG_ZERO)
        self.assertEqual(m.f32_sqrt(0x00400000), 0)

    def test_signed_zero_sums(self):
        self.assertEqual(m.f32_add(0, NEG_ZERO), 0)
        self.assertEqual(m.f32_add(NEG_ZERO, 0), 0)
        self.assertEqual(m.f32_add(NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(m.f32_add(0x40490FDB, 0xC0490FDB), 0)
        self.assertEqual(m.f32_sub(NEG_ZERO, 0), NEG_ZERO)
        self.assertEqual(m.f32_sub(NEG_ZERO, NEG_ZERO), 0)
        self.assertEqual(m.f32_sub(ONE, ONE), 0)

    def test_add_flush_takes_exact_sign(self):
        self.assertEqual(m.f32_add(0x00800001, 0x80800000), 0)
        self.assertEqual(m.f32_add(0x80800001, 0x00800000), NEG_ZERO)
        self.assertEqual(m.f32_sub(0x00FFFFFF, 0x00800001), 0)
        self.assertEqual(m.f32_sub(0x00800000, 0x00FFFFFF), NEG_ZERO)
        self.assertEqual(m.f32_sub(0x01000000, 0x00800000), MIN_NORMAL)
        self.assertEqual(m.f32_sub(0x01000001, 0x00800000), 0x00800002)

    def test_mul_flush_takes_exact_sign(self):
        self.assertEqual(m.f32_mul(0x0D800000, 0x30800000), 0)
        self.assertEqual(m.f32_mul(0x8D800000, 0x30800000), NEG_ZERO)
        self.assertEqual(m.f32_mul(0x8D800000, 0xB0800000), 0)
        self.assertEqual(m.f32_mul(0x3F000000, 0x80800000), NEG_ZERO)

    def test_flush_decided_after_rounding(self):
        # (1 - 2**-24) * 2**-126 is exact at 24 bits and below the normal range
        self.assertEqual(m.f32_mul(0x3F7FFFFF, MIN_NORMAL), 0)
        self.assertEqual(m.f32_mul(0xBF7FFFFF, MIN_NORMAL), NEG_ZERO)
        # (1 - 2**-46) * 2**-126 rounds up to the smallest normal and is kept
        self.assertEqual(m.f32_mul(0x3F000001, 0x00FFFFFE), MIN_NORMAL)
        self.assertEqual(m.f32_mul(0xBF000001, 0x00FFFFFE), 0x80000000 | MIN_NORMAL)
        self.assertEqual(m.f32_div(0x00FFFFFE, 0x3FFFFFFE), MIN_NORMAL)
        self.assertEqual(m.f32_div(MIN_NORMAL, 0x3F800001), 0)

    def test_quotient_flush(self):
        self.assertEqual(m.f32_div(0x01000000, 0x40400000), 0)
        self.assertEqual(m.f32_div(0x81000000, 0x40400000), NEG_ZERO)
        self.assertEqual(m.f32_div(MIN_NORMAL, 0x7F7FFFFF), 0)
        self.assertEqual(m.f32_div(ONE, 0xFF800000), NEG_ZERO)

    def test_mean_scale_is_exact_or_flushed(self):
        rng = random.Random(7)
        for _ in range(5000):
            x = rng.getrandbits(32)
            biased = (x >> 23) & 0xFF
            if biased == 0xFF:
                continue
            scaled = m.f32_mul(x, m.MEAN_SCALE)
            if biased > 6:
                self.assertEqual(scaled, x - (6 << 23))
            else:
                self.assertEqual(scaled, x & m.SIGN32)

    def test_ties_to_even(self):
        self.assertEqual(m.f32_add(ONE, 0x33800000), ONE)
        self.assertEqual(m.f32_add(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(m.f32_add(ONE, 0x33800001), 0x3F800001)
        self.assertEqual(m.f32_sub(ONE, 0x33000000), ONE)
        self.assertEqual(m.f32_sub(ONE, 0x33000001), 0x3F7FFFFF)
        self.assertEqual(m.f32_mul(0x3F800001, 0x3F800001), 0x3F800002)
        self.assertEqual(m.f32_mul(0x3FC00001, 0x3FC00001), 0x40100002)

    def test_overflow(self):
        self.assertEqual(m.f32_add(MAX_FINITE, MAX_FINITE), m.POS_INF)
        self.assertEqual(m.f32_add(MAX_FINITE, 0x73000000), m.POS_INF)
        self.assertEqual(m.f32_add(MAX_FINITE, 0x72FFFFFF), MAX_FINITE)
        self.assertEqual(m.f32_add(0xFF7FFFFF, 0xF3000000), 0xFF800000)
        self.assertEqual(m.f32_mul(0x7F000000, 0xC0000000), 0xFF800000)
        self.assertEqual(m.f32_mul(0x7F000000, 0x3FFFFFFF), MAX_FINITE)
        self.assertEqual(m.f32_div(MAX_FINITE, 0x3F000000), m.POS_INF)
        self.assertEqual(m.f32_div(ONE, 0x00800000), 0x7E800000)

    def test_nan_and_invalid(self):
        nans = (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FA5A5A5)
        for nan in nans:
            for other in (0, NEG_ZERO, ONE, m.POS_INF, 0x00000001):
                self.assertEqual(m.f32_add(nan, other), m.QNAN)
                self.assertEqual(m.f32_add(other, nan), m.QNAN)
                self.assertEqual(m.f32_sub(other, nan), m.QNAN)
                self.assertEqual(m.f32_mul(nan, other), m.QNAN)
                self.assertEqual(m.f32_mul(other, nan), m.QNAN)
                self.assertEqual(m.f32_div(nan, other), m.QNAN)
                self.assertEqual(m.f32_div(other, nan), m.QNAN)
            self.assertEqual(m.f32_sqrt(nan), m.QNAN)
        self.assertEqual(m.f32_add(m.POS_INF, 0xFF800000), m.QNAN)
        self.assertEqual(m.f32_sub(m.POS_INF, m.POS_INF), m.QNAN)
        self.assertEqual(m.f32_add(m.POS_INF, m.POS_INF), m.POS_INF)
        self.assertEqual(m.f32_add(0xFF800000, MAX_FINITE), 0xFF800000)
        self.assertEqual(m.f32_mul(m.POS_INF, 0), m.QNAN)
        self.assertEqual(m.f32_mul(0x80000001, 0xFF800000), m.QNAN)
        self.assertEqual(m.f32_mul(0xFF800000, 0xBF800000), m.POS_INF)
        self.assertEqual(m.f32_div(0, NEG_ZERO), m.QNAN)
        self.assertEqual(m.f32_div(m.POS_INF, 0xFF800000), m.QNAN)
        self.assertEqual(m.f32_div(0xFF800000, ONE), 0xFF800000)
        self.assertEqual(m.f32_div(ONE, NEG_ZERO), 0xFF800000)
        self.assertEqual(m.f32_sqrt(0xBF800000), m.QNAN)
        self.assertEqual(m.f32_sqrt(0xFF800000), m.QNAN)
        self.assertEqual(m.f32_sqrt(m.POS_INF), m.POS_INF)
        self.assertEqual(m.f32_sqrt(NEG_ZERO), NEG_ZERO)


class Bf16(unittest.TestCase):

    def test_widen(self):
        self.assertEqual(m.bf16_widen(0x3F80), ONE)
        self.assertEqual(m.bf16_widen(0xFFFF_C0DE), 0xC0DE0000)

    def test_round_matches_nearest(self):
        rng = random.Random(8)
        for _ in range(20000):
            x = rng.getrandbits(32)
            biased = (x >> 23) & 0xFF
            if biased in (0, 0xFF):
                continue
            # Nearest of the two BF16 neighbours, compared as exact values
            low = x >> 16
            high = low + 1
            value = np.float64(np.uint32(x).view(np.float32))
            low_value = np.float64(np.uint32(low << 16).view(np.float32))
            # Past the largest BF16 the upper neighbour is 2**128, which rounds to infinity
            if (high & 0x7FFF) == 0x7F80:
                high_value = np.float64(-(2.0 ** 128) if high & 0x8000 else 2.0 ** 128)
            else:
                high_value = np.float64(np.uint32(high << 16).view(np.float32))
            gap_low = abs(value - low_value)
            gap_high = abs(high_value - value)
            if gap_low < gap_high or (gap_low == gap_high and low % 2 == 0):
                want = low
            else:
                want = high
            self.assertEqual(m.bf16_round(x), want & 0xFFFF, "%08x" % x)

    def test_round_corners(self):
        self.assertEqual(m.bf16_round(0x3F808000), 0x3F80)
        self.assertEqual(m.bf16_round(0x3F818000), 0x3F82)
        self.assertEqual(m.bf16_round(0x3F808001), 0x3F81)
        self.assertEqual(m.bf16_round(0xBF818000), 0xBF82)
        self.assertEqual(m.bf16_round(0x3F807FFF), 0x3F80)
        self.assertEqual(m.bf16_round(0x3FFFFFFF), 0x4000)
        self.assertEqual(m.bf16_round(0x7F7FFFFF), 0x7F80)
        self.assertEqual(m.bf16_round(0x7F7F7FFF), 0x7F7F)
        self.assertEqual(m.bf16_round(0x7F7F8000), 0x7F80)
        self.assertEqual(m.bf16_round(0xFF7F8000), 0xFF80)
        self.assertEqual(m.bf16_round(m.POS_INF), 0x7F80)
        self.assertEqual(m.bf16_round(0xFF800000), 0xFF80)
        self.assertEqual(m.bf16_round(0x007FFFFF), 0x0000)
        self.assertEqual(m.bf16_round(0x807FFFFF), 0x8000)
        self.assertEqual(m.bf16_round(NEG_ZERO), 0x8000)
        self.assertEqual(m.bf16_round(MIN_NORMAL), 0x0080)

    def test_round_nan(self):
        for nan in (0x7F800001, 0x7FFFFFFF, 0xFF800001, 0xFFC00000, 0x7F80FFFF):
            self.assertEqual(m.bf16_round(nan), m.BF16_QNAN)


def tree_sum_of_squares(values):
    """The stated sumsq order, in numpy float32 for rows that never flush."""
    f = np.float32
    b = [np.uint32(v << 16).view(f) for v in values]
    p = [x * x for x in b]
    q = [(p[4 * k] + p[4 * k + 1]) + (p[4 * k + 2] + p[4 * k + 3]) for k in range(16)]
    s = [((q[j] + q[j + 4]) + q[j + 8]) + q[j + 12] for j in range(4)]
    return int(((s[0] + s[1]) + (s[2] + s[3])).view(np.uint32))


def linear_sum_of_squares(values):
    f = np.float32
    total = f(0)
    for v in values:
        x = np.uint32(v << 16).view(f)
        total = total + x * x
    return int(total.view(np.uint32))


class Coalescing(unittest.TestCase):

    def row(self, rng, low=110, high=135):
        return [int(v) >> 16 for v in random_normals(rng, 64, low, high)]

    def test_single_instance_round_trip(self):
        rng = np.random.default_rng(9)
        values = self.row(rng)
        finished = m.coalesce([(5, values, True)])
        self.assertEqual(len(finished), 1)
        self.assertEqual(finished[0].row, 5)
        self.assertEqual(finished[0].values, values)

    def test_sum_starts_from_positive_zero(self):
        values = [0x8000] * 64
        values[1] = 0x8001
        values[2] = 0xFFC1
        values[3] = 0x7F80
        finished = m.coalesce([(3, values, True)])[0]
        self.assertEqual(finished.values[0], 0x0000)
        self.assertEqual(finished.values[1], 0x0000)
        self.assertEqual(finished.values[2], m.BF16_QNAN)
        self.assertEqual(finished.values[3], 0x7F80)
        self.assertEqual(finished.sumsq, m.QNAN)

    def test_negative_zero_duplicates(self):
        finished = m.coalesce([(3, [0x8000] * 64, False), (3, [0x8000] * 64, True)])[0]
        self.assertEqual(finished.values, [0] * 64)
        self.assertEqual(finished.sumsq, 0)

    def test_duplicates_add_in_stream_order(self):
        # ((2**24 + 1) + -2**24) is 0 in FP32, while 1 + (2**24 - 2**24) would be 1
        stream = [(9, [0x4B80] * 64, False), (9, [0x3F80] * 64, False), (9, [0xCB80] * 64, True)]
        finished = m.coalesce(stream)[0]
        self.assertEqual(finished.values, [0] * 64)

    def test_duplicate_sum_is_rounded_once(self):
        # 1 + 2**-8 + 2**-8 rounds to 0x3F81 only when summed in FP32 first
        stream = [(2, [0x3F80] * 64, False), (2, [0x3B80] * 64, False), (2, [0x3B80] * 64, True)]
        finished = m.coalesce(stream)[0]
        self.assertEqual(finished.values, [0x3F81] * 64)
        one_step = m.coalesce([(2, [0x3F80] * 64, False), (2, [0x3B80] * 64, True)])[0]
        self.assertEqual(one_step.values, [0x3F80] * 64)

    def test_sumsq_uses_rounded_values(self):
        # 1 + 0.75 * 2**-7 rounds up to 0x3F81, which truncation would miss
        finished = m.coalesce([(2, [0x3F80] * 64, False), (2, [0x3BC0] * 64, True)])[0]
        self.assertEqual(finished.values, [0x3F81] * 64)
        self.assertEqual(finished.sumsq, tree_sum_of_squares([0x3F81] * 64))

    def test_sumsq_order(self):
        rng = np.random.default_rng(10)
        differs = 0
        for _ in range(200):
            values = self.row(rng, 100, 150)
            finished = m.coalesce([(1, values, True)])[0]
            self.assertEqual(finished.sumsq, tree_sum_of_squares(values))
            differs += finished.sumsq != linear_sum_of_squares(values)
        self.assertGreater(differs, 20)

    def test_sumsq_beat_layout(self):
        # (p0 + p1) + (p2 + p3): 2**24 + 1 ties to 2**24 before the second 1 arrives
        values = [0] * 64
        values[0] = 0x4580
        values[1] = 0x3F80
        values[2] = 0x3F80
        self.assertEqual(m.coalesce([(1, values, True)])[0].sumsq, f32(2.0 ** 24))
        values[1] = 0
        values[3] = 0x3F80
        self.assertEqual(m.coalesce([(1, values, True)])[0].sumsq, f32(2.0 ** 24 + 2.0))

        # q1 and q5 meet in s1 before s1 meets s0
        values = [0] * 64
        values[0] = 0x4580
        values[4] = 0x3F80
        values[20] = 0x3F80
        self.assertEqual(m.coalesce([(1, values, True)])[0].sumsq, f32(2.0 ** 24 + 2.0))
        values[20] = 0
        values[8] = 0x3F80
        self.assertEqual(m.coalesce([(1, values, True)])[0].sumsq, f32(2.0 ** 24))

    def test_recurring_row_starts_again(self):
        stream = [(4, [0x3F80] * 64, True), (6, [0x3F80] * 64, True), (4, [0x4000] * 64, True)]
        finished = m.coalesce(stream)
        self.assertEqual([f.row for f in finished], [4, 6, 4])
        self.assertEqual(finished[2].values, [0x4000] * 64)
        self.assertEqual(finished[2].sumsq, f32(256.0))

    def test_broken_stream_is_refused(self):
        with self.assertRaises(ValueError):
            m.coalesce([(1, [0] * 64, False), (2, [0] * 64, True)])
        with self.assertRaises(ValueError):
            m.coalesce([(1, [0] * 64, False)])

    def test_beats(self):
        values = list(range(0x100, 0x140))
        beats = m.row_to_beats(values)
        self.assertEqual(len(beats), 16)
        self.assertEqual(beats[0], 0x0103_0102_0101_0100)
        self.assertEqual(beats[15], 0x013F_013E_013D_013C)
        self.assertEqual(m.beats_to_row(beats), values)
        self.assertEqual(m.row_header(0x12345678, ONE), 0x3F800000_12345678)


class LaneUpdate(unittest.TestCase):

    def test_accumulate(self):
        self.assertEqual(m.accumulate(ONE, f32(64.0)), TWO)
        self.assertEqual(m.accumulate(0, 0x03000000), 0)
        self.assertEqual(m.accumulate(NEG_ZERO, 0x03000000), 0)
        self.assertEqual(m.accumulate(NEG_ZERO, 0x83000000), NEG_ZERO)
        self.assertEqual(m.accumulate(0, 0x037FFFFF), 0)
        self.assertEqual(m.accumulate(0, 0x03800000), MIN_NORMAL)
        self.assertEqual(m.accumulate(0x3F800000, 0x037FFFFF), ONE)
        self.assertEqual(m.accumulate(m.QNAN, 0), m.QNAN)
        self.assertEqual(m.accumulate(0, m.POS_INF), m.POS_INF)

    def test_reference_step(self):
        self.assertEqual(m.reference_step(ONE, m.RATE_RESET, m.EPSILON_RESET), m.RATE_RESET)
        self.assertEqual(m.reference_step(f32(4.0), f32(1.0), 0), f32(0.5))
        self.assertEqual(m.reference_step(0, m.RATE_RESET, m.EPSILON_RESET),
                         m.f32_div(m.RATE_RESET, m.EPSILON_RESET))
        self.assertEqual(m.reference_step(0, ONE, 0), m.POS_INF)
        self.assertEqual(m.reference_step(NEG_ZERO, ONE, 0), m.POS_INF)
        self.assertEqual(m.reference_step(NEG_ZERO, ONE, NEG_ZERO), 0xFF800000)
        self.assertEqual(m.reference_step(0xBF800000, ONE, 0), m.QNAN)
        self.assertEqual(m.reference_step(m.POS_INF, ONE, 0), 0)

    def test_update_row(self):
        weights = [f32(float(e)) for e in range(64)]
        grads = [0x3F80] * 64
        new_weights, accum, step = m.update_row(weights, f32(3.0), grads, f32(64.0), f32(0.5), 0)
        self.assertEqual(accum, f32(4.0))
        self.assertEqual(step, f32(0.25))
        self.assertEqual(new_weights, [f32(e - 0.25) for e in range(64)])

    def test_step_candidates(self):
        self.assertEqual(sorted(m.step_candidates(0x3C23D70A)),
                         [0x3C23D708, 0x3C23D709, 0x3C23D70A, 0x3C23D70B, 0x3C23D70C])
        self.assertEqual(sorted(m.step_candidates(0xBC23D70A, 1)), [0xBC23D709, 0xBC23D70A, 0xBC23D70B])
        self.assertEqual(sorted(m.step_candidates(MIN_NORMAL)), [MIN_NORMAL, MIN_NORMAL + 1, MIN_NORMAL + 2])
        self.assertEqual(sorted(m.step_candidates(MAX_FINITE)), [MAX_FINITE - 2, MAX_FINITE - 1, MAX_FINITE])
        for special in (0, NEG_ZERO, m.POS_INF, 0xFF800000, m.QNAN):
            self.assertEqual(m.step_candidates(special), [special])

    def test_acceptance(self):
        rng = np.random.default_rng(11)
        weights = [int(v) for v in random_normals(rng, 64, 120, 130)]
        grads = [int(v) >> 16 for v in random_normals(rng, 64, 120, 130)]
        reference = 0x3C23D70A
        for offset in range(-2, 3):
            observed = m.apply_step(weights, grads, reference + offset)
            self.assertEqual(m.matching_step(weights, grads, reference, observed), reference + offset)
        for offset in (-3, 3):
            observed = m.apply_step(weights, grads, reference + offset)
            self.assertFalse(m.row_accepted(weights, grads, reference, observed))
            self.assertTrue(m.row_accepted(weights, grads, reference, observed, ulp=3))
        observed = m.apply_step(weights, grads, reference)
        observed[17] ^= 1
        self.assertFalse(m.row_accepted(weights, grads, reference, observed))

    def test_acceptance_of_special_steps(self):
        weights = [ONE] * 64
        grads = [0x3F80] * 64
        self.assertTrue(m.row_accepted(weights, grads, m.POS_INF, [0xFF800000] * 64))
        self.assertFalse(m.row_accepted(weights, grads, m.POS_INF, m.apply_step(weights, grads, MAX_FINITE)))
        self.assertTrue(m.row_accepted(weights, grads, 0, [ONE] * 64))
        self.assertTrue(m.row_accepted(weights, grads, m.QNAN, [m.QNAN] * 64))


class Unit(unittest.TestCase):

    def test_stream_end_state(self):
        rng = np.random.default_rng(12)

        def initial(row):
            local = np.random.default_rng(1000 + row)
            weights = [int(v) for v in random_normals(local, 64, 115, 130)]
            return weights, f32(0.1 * (row + 1))

        def grads():
            return [int(v) >> 16 for v in random_normals(rng, 64, 110, 128)]

        stream = []
        for row in (0, 1, 1, 1, 2, 7, 7, 1, 3):
            stream.append([row, grads(), True])
        # Duplicate groups: (1,1,1) and (7,7), then row 1 recurs
        for index in (1, 2, 5):
            stream[index][2] = False

        unit = m.UnitModel(initial=initial).run(stream).flush()
        self.assertEqual(unit.rows_in, 9)
        self.assertEqual(unit.rows_updated, 6)

        # Same updates by hand, recurring row 1 twice in order
        expected_weights = {}
        expected_accums = {}
        for finished in m.coalesce(stream):
            if finished.row not in expected_weights:
                expected_weights[finished.row], expected_accums[finished.row] = initial(finished.row)
            result = m.update_row(expected_weights[finished.row], expected_accums[finished.row],
                                  finished.values, finished.sumsq, m.RATE_RESET, m.EPSILON_RESET)
            expected_weights[finished.row], expected_accums[finished.row] = result[0], result[1]
        self.assertEqual(unit.weights, expected_weights)
        self.assertEqual(unit.accums, expected_accums)
        self.assertEqual([entry[0].row for entry in unit.applied], [0, 1, 2, 7, 1, 3])
        self.assertNotEqual(unit.weights[1], initial(1)[0])

    def test_memory_words(self):
        unit = m.UnitModel()
        unit.run([(2, [0x3F80] * 64, True)])
        words = unit.memory_words(weight_base=0x1000_0000_0000, accum_base=0x2000_0000_0010)
        self.assertEqual(len(words), 65)
        self.assertEqual(words[0x1000_0000_0200], unit.weights[2][0])
        self.assertEqual(words[0x1000_0000_02FC], unit.weights[2][63])
        self.assertEqual(words[0x2000_0000_0030], unit.accums[2])
        self.assertEqual(unit.accums[2], f32(1.0))
        self.assertEqual(m.weight_address(0xFFFF_FFFF_FF00, 1), 0)
        self.assertEqual(m.accum_address(0xFFFF_FFFF_FFF0, 2), 0x10)


class Cache(unittest.TestCase):

    def test_sets_of_both_sizes(self):
        small = m.LaneCache(32)
        large = m.LaneCache(64)
        self.assertEqual((small.sets, large.sets), (8, 16))
        # Set row[4:2] with 32 rows, row[5:2] with 64
        self.assertEqual(small.set_of(0b111101), 7)
        self.assertEqual(large.set_of(0b111101), 15)
        self.assertEqual(small.set_of(32), small.set_of(0))
        self.assertNotEqual(large.set_of(32), large.set_of(0))
        self.assertEqual(large.set_of(64), large.set_of(0))
        with self.assertRaises(ValueError):
            m.LaneCache(48)

    def test_round_robin_keeps_no_recency(self):
        for rows in (32, 64):
            stride = rows
            lane = m.LaneCache(rows)
            for k in range(4):
                self.assertEqual(lane.lookup(k * stride), (False, None))
            self.assertEqual(lane.lookup(0), (True, None))
            # The hit on row 0 does not save it: the pointer still names its way
            self.assertEqual(lane.lookup(4 * stride), (False, 0))
            self.assertEqual(lane.lookup(stride), (True, None))
            self.assertEqual(lane.lookup(0), (False, stride))
            self.assertEqual(sorted(lane.flush()), [0, 2 * stride, 3 * stride, 4 * stride])
            self.assertEqual(lane.rows(), [])

    def test_working_set_fits_only_64_rows(self):
        rows = [base + offset for base in (0x10000, 0x23400, 0x55000, 0x70040) for offset in range(64)]
        counts = {}
        for lane_rows in (32, 64):
            unit = m.UnitModel(lane_rows=lane_rows)
            unit.run([(row, [0] * 64, True) for row in rows * 2]).flush()
            counts[lane_rows] = (unit.hits, unit.misses, unit.writebacks)
        self.assertEqual(counts[32], (0, 512, 512))
        self.assertEqual(counts[64], (256, 256, 256))

    def test_lanes_apart(self):
        unit = m.UnitCache(64)
        for row in range(4 * 64):
            unit.lookup(row)
        self.assertEqual([len(lane.rows()) for lane in unit.lanes], [64] * 4)
        self.assertTrue(all(row & 3 == index for index, lane in enumerate(unit.lanes) for row in lane.rows()))
        self.assertEqual(len(unit.flush()), 256)
        self.assertEqual((unit.hits, unit.misses, unit.writebacks), (0, 256, 256))


class CacheCases(unittest.TestCase):

    def test_file_is_current(self):
        sys.path.insert(0, os.path.join(os.path.dirname(VECTORS), ".."))
        import gen_cache_cases
        with open(gen_cache_cases.OUTPUT) as handle:
            self.assertEqual(handle.read(), gen_cache_cases.render())

    def test_no_victim_is_pinned(self):
        """The bench waits until the unit is idle after each phase, so a way can be
        pinned only by a row of the same phase. A set that gets two rows in a phase
        must miss with both: the second miss then takes the way after the first
        one's, which an earlier phase filled."""
        sys.path.insert(0, os.path.join(os.path.dirname(VECTORS), ".."))
        import gen_cache_cases
        import random as random_module
        for name, build in gen_cache_cases.CASES.items():
            for lane_rows in gen_cache_cases.PRODUCTS:
                cache = m.UnitCache(lane_rows)
                for kind, rows in build(random_module.Random(1), lane_rows):
                    if kind == "flush":
                        cache.flush()
                        continue
                    seen = {}
                    for row in rows:
                        hit, _ = cache.lookup(row)
                        place = (row & 3, cache.lanes[0].set_of(row))
                        seen.setdefault(place, []).append(hit)
                    for place, hits in seen.items():
                        self.assertLessEqual(len(hits), 2, name)
                        if len(hits) == 2:
                            self.assertEqual(hits, [False, False], name)


    def test_faults_of_the_64_row_cache_change_the_cases(self):
        """Two faults that keep every row's data right: a set that reads the pointer
        of the set half the cache away, and a set index cut to 32-row width."""
        sys.path.insert(0, os.path.join(os.path.dirname(VECTORS), ".."))
        import gen_cache_cases

        class SharedPointer(m.LaneCache):
            def lookup(self, row):
                index = self.set_of(row)
                ways = self.ways[index]
                if row in ways:
                    return True, None
                # The victim comes from the other set's pointer, the update goes to its own
                way = self.pointer[index % (self.sets // 2)]
                victim = ways[way] if self.dirty[index][way] else None
                ways[way] = row
                self.dirty[index][way] = True
                self.pointer[index] = (way + 1) % m.WAYS
                return False, victim

        class CutSet(m.LaneCache):
            def set_of(self, row):
                return (row >> 2) % (self.sets // 2)

        def outcome(lane_class, phases):
            lanes = [lane_class(64) for _ in range(m.LANES)]
            result = []
            for kind, rows in phases:
                if kind == "flush":
                    result.append(sorted(row for lane in lanes for row in lane.flush()))
                else:
                    result.append([lanes[row & 3].lookup(row) for row in rows])
            return result

        def caught(lane_class):
            for name, build in gen_cache_cases.CASES.items():
                phases = build(random.Random("%d %s" % (gen_cache_cases.SEED, name)), 64)
                if outcome(lane_class, phases) != outcome(m.LaneCache, phases):
                    yield name

        self.assertIn("round_robin", list(caught(SharedPointer)))
        self.assertIn("working_set", list(caught(CutSet)))


@unittest.skipUnless(os.path.exists(VECTORS), "no vector file")
class Vectors(unittest.TestCase):

    def test_vectors_match_model(self):
        sys.path.insert(0, os.path.join(os.path.dirname(VECTORS), ".."))
        import gen_arith_vectors
        words = []
        with open(VECTORS) as handle:
            for line in handle:
                words.extend(int(w, 16) for w in line.split("//")[0].split())
        self.assertEqual(len(words) % 5, 0)
        cases = [words[i:i + 5] for i in range(0, len(words), 5)]
        self.assertEqual(cases[-1], [0] * 5)
        for op, a, b, c, result in cases[:-1]:
            self.assertEqual(gen_arith_vectors.evaluate(op, a, b, c), result,
                             "%d %08x %08x %08x" % (op, a, b, c))
        self.assertTrue(all(op != 0 for op, *_ in cases[:-1]))


if __name__ == "__main__":
    unittest.main()
