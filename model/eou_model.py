"""Bit-exact reference model of the embedding optimizer unit's arithmetic and end state."""

from collections import namedtuple
from math import isqrt

MASK32 = 0xFFFFFFFF
SIGN32 = 0x80000000
QNAN = 0x7FC00000
BF16_QNAN = 0x7FC0
POS_INF = 0x7F800000
MEAN_SCALE = 0x3C800000
RATE_RESET = 0x3C23D70A
EPSILON_RESET = 0x322BCC77

ROW_ELEMENTS = 64
ROW_BEATS = 16
ADDRESS_MASK = (1 << 48) - 1

_NAN = "nan"
_INF = "inf"
_ZERO = "zero"
_FINITE = "finite"


# FP32 operands

def _decode(x):
    """Split a pattern into (kind, sign, mantissa, exponent), value = mantissa * 2**exponent.

    Subnormal patterns decode as a zero of the same sign.
    """
    sign = (x >> 31) & 1
    biased = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if biased == 0xFF:
        return (_NAN if fraction else _INF), sign, 0, 0
    if biased == 0:
        return _ZERO, sign, 0, 0
    return _FINITE, sign, fraction | 0x800000, biased - 150


def _zero(sign):
    return sign << 31


def _inf(sign):
    return (sign << 31) | POS_INF


def _round(sign, mantissa, exponent, sticky=False):
    """Round sign * (mantissa + d) * 2**exponent to FP32, 0 <= d < 1 and d > 0 only when sticky.

    Rounding is to 24 bits with an unbounded exponent. A rounded magnitude
    below 2**-126 flushes to zero with the exact result's sign, and one at or
    above 2**128 becomes an infinity.
    """
    width = mantissa.bit_length()
    if width > 24:
        shift = width - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or kept & 1)):
            kept += 1
        exponent += shift
    else:
        # A sticky remainder needs the guard bit and one more inside the mantissa
        assert not sticky, "sticky rounding needs at least 26 mantissa bits"
        kept = mantissa << (24 - width)
        exponent -= 24 - width
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1

    biased = exponent + 150
    if biased >= 0xFF:
        return _inf(sign)
    if biased <= 0:
        return _zero(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def f32_add(a, b):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    if kind_a == _NAN or kind_b == _NAN:
        return QNAN
    if kind_a == _INF and kind_b == _INF:
        return _inf(sign_a) if sign_a == sign_b else QNAN
    if kind_a == _INF:
        return _inf(sign_a)
    if kind_b == _INF:
        return _inf(sign_b)
    if kind_a == _ZERO and kind_b == _ZERO:
        return _zero(sign_a & sign_b)
    if kind_a == _ZERO:
        return b & MASK32
    if kind_b == _ZERO:
        return a & MASK32

    # Exact sum on the finer grid
    exponent = min(exp_a, exp_b)
    value_a = mant_a << (exp_a - exponent)
    value_b = mant_b << (exp_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return _round(1 if total < 0 else 0, abs(total), exponent)


def f32_sub(a, b):
    return f32_add(a, (b ^ SIGN32) & MASK32)


def f32_mul(a, b):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    sign = sign_a ^ sign_b
    if kind_a == _NAN or kind_b == _NAN:
        return QNAN
    if kind_a == _INF or kind_b == _INF:
        if kind_a == _ZERO or kind_b == _ZERO:
            return QNAN
        return _inf(sign)
    if kind_a == _ZERO or kind_b == _ZERO:
        return _zero(sign)
    return _round(sign, mant_a * mant_b, exp_a + exp_b)


def f32_div(a, b):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    sign = sign_a ^ sign_b
    if kind_a == _NAN or kind_b == _NAN:
        return QNAN
    if kind_a == _INF:
        return QNAN if kind_b == _INF else _inf(sign)
    if kind_a == _ZERO:
        return QNAN if kind_b == _ZERO else _zero(sign)
    if kind_b == _INF:
        return _zero(sign)
    if kind_b == _ZERO:
        return _inf(sign)

    # Quotient of at least 27 bits with a sticky remainder
    quotient, remainder = divmod(mant_a << 28, mant_b)
    return _round(sign, quotient, exp_a - exp_b - 28, remainder != 0)


def f32_sqrt(a):
    kind, sign, mantissa, exponent = _decode(a)
    if kind == _NAN:
        return QNAN
    if kind == _ZERO:
        return _zero(sign)
    if sign:
        return QNAN
    if kind == _INF:
        return POS_INF

    # Even exponent, then a root of at least 28 bits
    if exponent & 1:
        mantissa <<= 1
        exponent -= 1
    radicand = mantissa << 32
    root = isqrt(radicand)
    return _round(0, root, (exponent - 32) // 2, root * root != radicand)


# BF16

def bf16_widen(h):
    return (h & 0xFFFF) << 16


def bf16_round(x):
    """RNE16: FP32 pattern to BF16 pattern, round to nearest even."""
    kind, sign, _, _ = _decode(x)
    if kind == _NAN:
        return BF16_QNAN
    if kind == _ZERO:
        return sign << 15
    return ((x + 0x7FFF + ((x >> 16) & 1)) >> 16) & 0xFFFF


# Step and lane arithmetic

def accumulate(accum, sumsq):
    """a' = a + sumsq * 2**-6."""
    return f32_add(accum, f32_mul(sumsq, MEAN_SCALE))


def reference_step(accum_new, rate, eps):
    """fl(rate / fl(fl(sqrt(a')) + eps))."""
    return f32_div(rate, f32_add(f32_sqrt(accum_new), eps))


def weight_update(weight, step, grad_bf16):
    """w - fl(step * widen(b))."""
    return f32_sub(weight, f32_mul(step, bf16_widen(grad_bf16)))


def update_row(weights, accum, grads, sumsq, rate, eps):
    """One lane update. Returns (new weights, new accumulator, reference step)."""
    accum_new = accumulate(accum, sumsq)
    step = reference_step(accum_new, rate, eps)
    return [weight_update(w, step, g) for w, g in zip(weights, grads)], accum_new, step


def apply_step(weights, grads, step):
    return [weight_update(w, step, g) for w, g in zip(weights, grads)]


def step_candidates(reference, ulp=2):
    """Steps the checker accepts for a reference step.

    A finite normal reference admits every normal pattern of its sign within
    `ulp` units in the last place. A zero, infinite or NaN reference admits
    only itself, and so does a subnormal one, which the rounding never makes.
    """
    biased = (reference >> 23) & 0xFF
    if biased == 0 or biased == 0xFF:
        return [reference]
    sign = reference & SIGN32
    magnitude = reference & 0x7FFFFFFF
    found = [magnitude]
    for distance in range(1, ulp + 1):
        for candidate in (magnitude - distance, magnitude + distance):
            if 0x00800000 <= candidate <= 0x7F7FFFFF:
                found.append(candidate)
    return [sign | candidate for candidate in found]


def matching_step(weights, grads, reference, observed, ulp=2):
    """The first accepted step that gives all of `observed` from `weights`, or None."""
    observed = list(observed)
    for step in step_candidates(reference, ulp):
        if apply_step(weights, grads, step) == observed:
            return step
    return None


def row_accepted(weights, grads, reference, observed, ulp=2):
    return matching_step(weights, grads, reference, observed, ulp) is not None


# Coalescer

FinishedRow = namedtuple("FinishedRow", "row values sumsq")


def sum_of_squares(values):
    """sumsq of 64 BF16 values, in the order the coalescer forms it."""
    products = [f32_mul(bf16_widen(v), bf16_widen(v)) for v in values]
    beat_sums = []
    for beat in range(ROW_BEATS):
        p = products[4 * beat:4 * beat + 4]
        beat_sums.append(f32_add(f32_add(p[0], p[1]), f32_add(p[2], p[3])))
    partial = []
    for m in range(4):
        s = f32_add(beat_sums[m], beat_sums[m + 4])
        s = f32_add(s, beat_sums[m + 8])
        partial.append(f32_add(s, beat_sums[m + 12]))
    return f32_add(f32_add(partial[0], partial[1]), f32_add(partial[2], partial[3]))


class Coalescer:
    """Sums the duplicates of each row id and emits the finished row."""

    def __init__(self):
        self.row = None
        self.sums = None

    def push(self, row, values, last_dup):
        if len(values) != ROW_ELEMENTS:
            raise ValueError("a row instance has 64 values")
        if self.row is not None and row != self.row:
            raise ValueError("row id %#x changed before its last duplicate" % self.row)
        if self.row is None:
            self.row = row
            self.sums = [0] * ROW_ELEMENTS
        self.sums = [f32_add(s, bf16_widen(v)) for s, v in zip(self.sums, values)]
        if not last_dup:
            return None

        rounded = [bf16_round(s) for s in self.sums]
        finished = FinishedRow(row, rounded, sum_of_squares(rounded))
        self.row = None
        self.sums = None
        return finished

    @property
    def pending(self):
        return self.row is not None


def coalesce(instances):
    """Finished rows of a stream of (row, values, last_dup) instances, in stream order."""
    coalescer = Coalescer()
    finished = []
    for row, values, last_dup in instances:
        result = coalescer.push(row, values, last_dup)
        if result is not None:
            finished.append(result)
    if coalescer.pending:
        raise ValueError("stream ends before the last duplicate of row %#x" % coalescer.row)
    return finished


# Beat packing

def row_to_beats(values):
    """Element 4b+k in bits 16k+15:16k of beat b."""
    beats = []
    for beat in range(ROW_BEATS):
        word = 0
        for k in range(4):
            word |= (values[4 * beat + k] & 0xFFFF) << (16 * k)
        beats.append(word)
    return beats


def beats_to_row(beats):
    return [(beats[e // 4] >> (16 * (e % 4))) & 0xFFFF for e in range(ROW_ELEMENTS)]


def row_header(row, sumsq):
    return (sumsq << 32) | (row & MASK32)


# Addresses

def weight_address(weight_base, row, element=0):
    return (weight_base + 256 * row + 4 * element) & ADDRESS_MASK


def accum_address(accum_base, row):
    return (accum_base + 16 * row) & ADDRESS_MASK


# Lane caches

LANES = 4
WAYS = 4
LANE_ROWS = 32


class LaneCache:
    """Tags of one lane's cache of `rows` rows, four ways a set.

    The set of a row is the `sets`-sized field above the lane bits 1:0, and the
    tag is every bit above that. A miss takes the way that the set's
    round-robin pointer names and moves the pointer past it. The hardware skips
    a pinned way, which only happens when a set sees another miss while its
    pointer's way is still waiting for an update, and this model assumes that
    never happens: each row is looked up after the rows before it are updated.
    """

    def __init__(self, rows=LANE_ROWS):
        sets = rows // WAYS
        if rows % WAYS or sets & (sets - 1):
            raise ValueError("a lane holds four ways of a power of two sets")
        self.sets = sets
        self.ways = [[None] * WAYS for _ in range(sets)]
        self.dirty = [[False] * WAYS for _ in range(sets)]
        self.pointer = [0] * sets

    def set_of(self, row):
        return (row >> 2) % self.sets

    def lookup(self, row):
        """Looks a row up for its update. Returns (hit, dirty row evicted or None)."""
        index = self.set_of(row)
        ways = self.ways[index]
        if row in ways:
            self.dirty[index][ways.index(row)] = True
            return True, None
        way = self.pointer[index]
        victim = ways[way] if self.dirty[index][way] else None
        ways[way] = row
        self.dirty[index][way] = True
        self.pointer[index] = (way + 1) % WAYS
        return False, victim

    def flush(self):
        """Dirty rows in walk order (way 0 of set 0 first); every way ends invalid."""
        written = []
        for index in range(self.sets):
            for way in range(WAYS):
                if self.ways[index][way] is not None and self.dirty[index][way]:
                    written.append(self.ways[index][way])
                self.ways[index][way] = None
                self.dirty[index][way] = False
        return written

    def rows(self):
        return [row for ways in self.ways for row in ways if row is not None]


class UnitCache:
    """The four lane caches, with the unit's HITS, MISSES and WRITEBACKS counts."""

    def __init__(self, lane_rows=LANE_ROWS):
        self.lane_rows = lane_rows
        self.lanes = [LaneCache(lane_rows) for _ in range(LANES)]
        self.hits = 0
        self.misses = 0
        self.writebacks = 0
        self.written = []

    def lookup(self, row):
        hit, victim = self.lanes[row & 3].lookup(row)
        if hit:
            self.hits += 1
        else:
            self.misses += 1
        if victim is not None:
            self.writebacks += 1
            self.written.append(victim)
        return hit, victim

    def flush(self):
        written = []
        for lane in self.lanes:
            written += lane.flush()
        self.writebacks += len(written)
        self.written += written
        return written


# Whole unit

def _zero_row(row):
    return [0] * ROW_ELEMENTS, 0


class UnitModel:
    """End state of the weight and accumulator tables after a stream and a flush.

    Rows not yet in `weights` and `accums` take their contents from
    `initial(row)`, which returns (64 weights, accumulator). `lane_rows` is the
    size of each lane's cache, which sets the hit, miss and write-back counts.
    """

    def __init__(self, rate=RATE_RESET, eps=EPSILON_RESET, initial=_zero_row, lane_rows=LANE_ROWS):
        self.rate = rate
        self.eps = eps
        self.initial = initial
        self.weights = {}
        self.accums = {}
        self.coalescer = Coalescer()
        self.cache = UnitCache(lane_rows)
        self.rows_in = 0
        self.rows_updated = 0
        self.applied = []

    def load(self, row):
        if row not in self.weights:
            weights, accum = self.initial(row)
            self.weights[row] = list(weights)
            self.accums[row] = accum
        return self.weights[row], self.accums[row]

    def apply(self, finished):
        self.cache.lookup(finished.row)
        weights, accum = self.load(finished.row)
        new_weights, new_accum, step = update_row(
            weights, accum, finished.values, finished.sumsq, self.rate, self.eps)
        self.weights[finished.row] = new_weights
        self.accums[finished.row] = new_accum
        self.rows_updated += 1
        self.applied.append((finished, weights, accum, step))
        return step

    def push(self, row, values, last_dup):
        self.rows_in += 1
        finished = self.coalescer.push(row, values, last_dup)
        if finished is not None:
            self.apply(finished)
        return finished

    def run(self, instances):
        for row, values, last_dup in instances:
            self.push(row, values, last_dup)
        return self

    def flush(self):
        # Every finished row is already in the tables, so a flush only empties the caches
        self.cache.flush()
        return self

    @property
    def hits(self):
        return self.cache.hits

    @property
    def misses(self):
        return self.cache.misses

    @property
    def writebacks(self):
        return self.cache.writebacks

    def memory_words(self, weight_base=0, accum_base=0):
        """{byte address: FP32 pattern} of every word the unit can have written."""
        words = {}
        for row, weights in self.weights.items():
            for element, value in enumerate(weights):
                words[weight_address(weight_base, row, element)] = value
        for row, accum in self.accums.items():
            words[accum_address(accum_base, row)] = accum
        return words
