Lane datapath
=============

The lane's arithmetic is built from three blocks: the FP32 adder
``eou_fp32_add``, which the coalescer also uses, the step unit
``eou_lane_step``, which turns a row's accumulator and sum of squares into the
new accumulator and the Adagrad step, and the weight update
``eou_weight_update``, which applies the step to one weight a cycle. Every
operation follows the interface specification's Arithmetic section and is
rounded on its own, so each block gives exactly the result of the reference
model, bit for bit.

One rule there needs to be made precise for verification. Whether a result is
flushed is decided after rounding: the exact result is rounded to 24 bits with
an unbounded exponent, and it is flushed to a zero with the exact result's sign
when that rounded magnitude is below 2\ :sup:`-126`. A product that rounds up to
2\ :sup:`-126` is therefore kept, and a product of exactly
(1 - 2\ :sup:`-24`) x 2\ :sup:`-126` is flushed, where gradual underflow would
have given 2\ :sup:`-126`. The mean ``sumsq * 2^-6`` is exact when its exponent
stays in range and zero otherwise. Additions never meet the case, because a sum
below the normal range is always exact.

FP32 adder
----------

The adder is a three-stage pipeline without enable or reset. It takes a new
pair of operands every cycle, and the sum leaves its output register three
cycles later. Its inputs go straight into the first stage's logic, so they
should come from registers. Subtraction is done by inverting the sign of ``b``
outside.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - 1
     - Reads subnormals as zero, orders the operands by magnitude, and shifts
       the smaller significand right by the exponent difference into 24 bits,
       a guard bit, a round bit and a sticky bit. NaN, infinity and invalid
       operands are classified here.
   * - 2
     - Adds or subtracts the 27-bit significands and counts the leading zeros
       of the sum.
   * - 3
     - Shifts the sum left, rounds to nearest even, and packs the result. The
       rounding increment runs over the exponent and fraction together, so a
       carry out of the fraction raises the exponent and 254 becomes infinity.
       Exact zeros take +0 unless both operands are negative.

The bits shifted out in stage 1 are folded into one sticky bit. This is safe
in subtraction because bits reach the sticky position only when the exponents
differ by at least two, and then the difference needs a normalizing shift of
at most one bit, so the guard and round bits still lie below the result's last
place.

Weight update
-------------

The update computes ``w - fl(step * widen(g))`` for one element a cycle with a
latency of exactly six cycles: three in the multiplier ``eou_fp32_bf16_mul``
and three in an ``eou_fp32_add`` whose ``b`` is the product with its sign
inverted. The weight waits in three registers beside the multiplier.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - 1
     - Forms the 24 x 8 significand product (32 bits) and the exponent sum, and
       classifies the operands. The gradient's significand has only eight
       bits, so the product fits easily in one cycle.
   * - 2
     - Normalizes by at most one bit and takes the rounding decision.
   * - 3
     - Adds the rounding increment to exponent and fraction, and selects NaN,
       infinity, zero, the flush or the overflow.

Step unit
---------

The step unit takes its operands when ``start`` is high and ``busy`` is low,
and raises ``done`` for one cycle exactly 37 cycles later. ``start`` while
``busy`` is high is ignored. Both results then hold until the next accepted
start, after which ``accumulator_new`` changes in cycle 5 and ``step`` in cycle
37.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - Core clock, synchronous reset of the control state, clock gate test
       enable.
   * - ``start``
     - in
     - Takes the four operands in this cycle, if ``busy`` is low.
   * - ``busy``
     - out
     - High from the cycle after an accepted start up to the cycle of
       ``done``.
   * - ``accumulator``, ``sum_squares``, ``rate``, ``epsilon``
     - in
     - FP32 operands. ``sum_squares`` passes through the mean logic before
       its register, the others are registered directly.
   * - ``done``
     - out
     - One-cycle pulse, both results valid.
   * - ``accumulator_new``, ``step``
     - out
     - ``a'`` and the step, from registers.

The mean is formed as the operands are taken. Its exponent is lowered by 6,
and a sum of squares with a biased exponent of 6 or less gives a zero of the
same sign. One adder is shared by the two additions and selects its operands
by the cycle count. The square root and the divider are radix-4 restoring
digit recurrences. Each of their 13 iteration cycles tries the digits 1, 2 and
3 in parallel against the partial remainder and keeps the largest that leaves
it non-negative, so the unit produces two result bits a cycle and 26 in all:
24 bits, a guard bit and one more. The remainder is exact, so its test against
zero gives the sticky bit, and both results are correctly rounded.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Work (cycle 0 is the start cycle)
   * - 0
     - Registers the accumulator, the mean, ``rate`` and ``epsilon``.
   * - 1 to 3
     - Adder, ``a + mean``.
   * - 4
     - Registers ``a'`` as ``accumulator_new``. The square root loads ``a'``:
       it classifies it, halves the exponent and doubles the significand when
       the exponent is odd.
   * - 5 to 17
     - Square root iterations. With remainder ``R`` and root ``Q`` so far,
       digit ``d`` leaves ``16R + next four radicand bits - (8Qd + d^2)``.
   * - 18
     - Rounds the root.
   * - 19 to 21
     - Adder, ``sqrt(a') + epsilon``.
   * - 22
     - The divider loads: doubles the dividend when its significand is below
       the divisor's, so that the quotient lies in [1, 2), and forms three
       times the divisor.
   * - 23 to 35
     - Division iterations. The partial remainder is compared with one, two
       and three divisors, and what is left is shifted up by two bits.
   * - 36
     - Rounds and packs the quotient, flushing or overflowing as needed.
   * - 37
     - ``done`` is high and ``busy`` is low.

Every step therefore equals the reference ``fl(RATE / fl(fl(sqrt(a')) +
EPSILON))`` exactly, which is within the specification's 2 ulp. Special values
pass through each operation by the usual rules, as in these examples.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - ``accumulator_new``
     - ``step``
   * - ``a = 0``, ``sumsq = 0``, ``epsilon = 0``, ``rate > 0``
     - +0
     - +infinity
   * - ``a = 0``, ``sumsq = 0``, ``epsilon > 0``
     - +0
     - ``rate / epsilon``
   * - ``a = +infinity``
     - +infinity
     - +0 (NaN if ``rate`` is infinite)
   * - ``rate = +0``, positive finite denominator
     - ``a'``
     - +0
   * - ``rate = 0``, ``a' = 0``, ``epsilon = 0``
     - ``a'``
     - NaN
   * - ``a' < 0``, or a NaN anywhere
     - ``a'`` (NaN if an operand of the first addition is)
     - NaN
   * - ``sumsq`` below 2\ :sup:`-120`
     - ``a`` (the mean flushes)
     - as for ``a' = a``

Every NaN result is ``0x7FC00000``.

The working registers of the step unit, including the adder's pipeline, run on
a clock from one ``eou_clock_gate`` that is enabled by ``busy`` or ``start``,
with ``scan_en`` as its test enable. Only ``busy``, ``done`` and the cycle count
run on the free clock and are reset. The results are unknown until the first
step completes.

Size and timing
---------------

Each block was synthesized alone with the kit's RVT cells at the slow corner
(SS, 0.63 V, 100 C), with its inputs arriving 60 ps after the clock edge, once
for the 1.25 ns clock and once for 900 ps. Synthesis spends spare time on
area, so the 1.25 ns netlist fills most of the period and the 900 ps netlist
shows the margin. Both netlists were then timed against 1.25 ns with ideal
clocks and no wires.

.. list-table::
   :header-rows: 1
   :widths: 22 10 9 39 20

   * - Block
     - Cells
     - Flops
     - Worst path of the 1.25 ns netlist
     - Slack at 1.25 ns, 1.25 ns and 900 ps netlists
   * - ``eou_fp32_add``
     - 1,055
     - 142
     - Stage 2, subtraction into the leading-zero count
     - 162 ps, 457 ps
   * - ``eou_fp32_bf16_mul``
     - 767
     - 117
     - Stage 1, from ``b`` through the significand product
     - 115 ps, 414 ps
   * - ``eou_weight_update``
     - 1,938
     - 355
     - Stage 1 of the multiplier, from ``gradient``
     - 75 ps, 370 ps
   * - ``eou_lane_step``
     - 3,664
     - 575
     - Division iteration, partial remainder to partial remainder
     - 160 ps, 479 ps

Cell counts are those of the 1.25 ns netlists. Every block also met the 900 ps
clock by the layout estimate of synthesis, except the square root alone, which
missed it by 1 ps. Its iteration (three 32-bit trial subtractions and the
digit select) is the stage with the least margin in the lane's datapath.
