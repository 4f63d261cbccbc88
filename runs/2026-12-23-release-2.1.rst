Release 2.1 build at commit 19a50fa
===================================

Release 2.1 was built from a fresh clone of commit 19a50fa beside the
project's locked limits, with an empty build folder, on 15 cores::

   make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4

It took 77 minutes (22:55 on 2026-12-22 to 00:12 UTC). It synthesized every
level at the 900 MHz grade, built one layout per level (the partitions, then
the top on their views), ran the sign-off command on all six configurations,
each in one whole run with ``--record`` and the power goals of the 900 MHz
configurations in it, then the top's equivalence proof and ``make checks`` for
both grades::

   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   equivalence of the top (make equiv-eou): EQUIVALENT, exit 0; scan_en held at 0, control rule off, the five partitions compared at their pins
   checks: 24 passed, 0 failed

``make`` ended without an error. The build changed one tracked file,
``runs/signoff.csv``, whose rows the sign-off runs wrote; it is committed as
the build wrote it. The layouts are those of the trial runs in record
``2026-12-22-power-2.1-sram-gates.rst`` (the same sign-off figures at every
level), since the flow repeats exactly at these thread counts.

Sign-off figures
----------------

From each run's ``report.json``. Setup is the slow corner's in the functional
mode, hold the worst of all corners and modes, IR drop the worst rail, power
the workload's at the run's clock and the kit's typical corner (the top's
includes every level). The power goal is the 900 MHz configuration's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup ps
     - Hold ps
     - IR drop
     - Power mW (typical corner)
     - Other
   * - ``eou_lane_900``
     - +44.5
     - +10.2
     - 0.31%
     - 22.12 (goal at most 28.9)
     - utilization 54.27%, 25,571 placed cells, cell area 4,472.6 um2
   * - ``eou_lane``
     - +94.8
     - +10.2
     - 0.27%
     - 19.72
     - same layout
   * - ``eou_coalescer_900``
     - +19.2
     - +9.7
     - 0.35%
     - 26.92 (goal at most 39.9)
     - utilization 52.73%, 20,758 placed cells, cell area 2,933.2 um2
   * - ``eou_coalescer``
     - +129.3
     - +9.7
     - 0.31%
     - 24.00
     - same layout
   * - ``eou_900``
     - +10.1
     - +8.1
     - 0.92%
     - 119.31 (goal at most 159.0)
     - 12,489 placed cells, cell area 1,895.1 um2, 109,612 cells at all
       levels
   * - ``eou``
     - +59.1
     - +8.1
     - 0.82%
     - 106.35
     - same layout; counts each partition with its 800 MHz run

Power by group
--------------

From the same runs (mW, typical corner). "SRAM views" is sign-off's macro
group less the limits' fixed SRAM figures, which are listed apart; logic power
is the total less those figures.

.. list-table::
   :header-rows: 1

   * - Level, grade
     - Total
     - Clock
     - Sequential
     - Combinational
     - SRAM views
     - Leakage
     - Fixed SRAM figures
     - Logic power (2.0)
   * - Lane, 900 MHz
     - 22.12
     - 1.51
     - 2.69
     - 1.35
     - 4.39
     - 0.67
     - 12.18
     - 9.94 (18.57)
   * - Coalescer, 900 MHz
     - 26.92
     - 1.68
     - 4.14
     - 2.18
     - 4.94
     - 0.79
     - 13.98
     - 12.94 (28.82)
   * - Top's own cells, 900 MHz
     - 3.91
     - 0.97
     - 1.32
     - 1.63
     -
     - 0.02
     -
     - 3.91 (3.92)
   * - Whole unit, 900 MHz
     - 119.31
     - 8.70
     - 16.22
     - 9.20
     - 22.50
     - 3.49
     - 62.70
     - 56.61 (107.03)
   * - Whole unit, 800 MHz
     - 106.35
     - 7.74
     - 14.43
     - 8.19
     - 20.39
     - 3.49
     - 55.60
     - 50.75 (95.59)

The tables by unit, clock gate and register are in ``doc/power_use.rst``,
written by ``scripts/power_tables.py`` from this build's sign-off runs. Every
one of the 28 SRAM clock pins is now clocked on the cycles that its enable is
set and on no other: 36.6% of cycles at a lane's banks, 4.6% at its
accumulator store, 38.7 to 39.1% at the staging banks, and none at the merge
stores on this workload.

Project checks
--------------

``make checks``, 24 of 24 passed (one run for both grades, from the layouts
and the sign-off runs' netlists and parasitics):

- four-state reset simulation: 11 of 11 control outputs, 0 unknown samples in
  either reset order; step unit clock gate: 0 edges in 334 idle cycles; SRAM
  clock gates: 12 of 12 runs with the gates held open and 12 of 12 with their
  edges checked;
- utilization 54.27% (lane) and 52.73% (coalescer), targets 54% and 52% within
  one point; widest channel 11.964 um (at most 12);
- spare cells 420 (21 clusters), 320 (16) and 240 (12);
- cells by Vt, from the DEFs: lane 25,571 (RVT 20,523, LVT 3,376, SLVT 1,672,
  6.54%), coalescer 20,758 (17,435, 2,173, 1,150, 5.54%), top 12,489 (10,086,
  1,524, 879, 7.04%); SLVT at most 32%;
- hold buffers 1,035 (1.53% of cell area), 1,025 (2.27%) and 385 (1.56%);
  under 10%;
- scan shift through every chain: 4 of 1,765 to 1,766 flops in a lane, 4 of
  896 in the coalescer, 24 chains and 34,537 flops at the top, 0 failing;
- clock tree, flat, both grades (the layout is one): ``clk`` insertion 446.4 ps
  slow and 301.3 ps fast (595 ps), skew 73.3 and 62.7 ps (100 ps);
  ``clk_ctrl`` 415.3 and 240.2 ps (714 ps), skew 8.3 and 3.8 ps; taps 11.0 ps
  apart slow and 8.7 ps fast (20 ps);
- flat timing, functional mode: setup +19.2 ps slow at 900 MHz (inside the
  coalescer) and +69.1 ps at 800 MHz, hold +13.4 ps slow and +8.1 ps fast;
  shift mode hold +16.7 and +9.8 ps; no violation in any mode or corner at
  either grade (excerpts ``2026-12-23-release-2.1-flat-timing-eou-900.rst``
  and ``-800.rst``);
- budget sides: no non-scan partition port with a negative side at either
  grade; the least side is the top's on the lane's ``rd_req_kind``, +48 ps at
  900 MHz, and the lane's on ``rd_req_row``, +88 ps at 800 MHz.

Release runs
------------

``signoff run signoff/NAME.toml --release`` then ran on the same layouts, each
with its own ``--out``, the four partitions side by side with ``-j 3``, then
the two tops with ``-j 7``::

   SIGNOFF PASS eou_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_coalescer_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_coalescer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS eou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed in each, ``record`` compared the figures of each run with the
rows that the build wrote, all within their tolerances, and ``goals`` held the
power goals at the 900 MHz configurations. The runs took 56 minutes (00:14 to
01:10 UTC).

Hand-off
--------

``make handoff`` gathered 36 files from the same build (with ``SHA256SUMS``):
for each level the GDS, abstract LEF, Liberty at slow, typical and fast,
routed netlist, SPEF of the slow and fast corners, and the constraints of both
grades, with the verdicts of all six configurations (PASS each) and the commit
file. It ran after ``make reports`` and ``make picture``, so its commit file
lists their outputs with the sign-off rows::

   commit 19a50fa3e4bba105f419f4549ac5ccdaf6c7bc18
   changed by the build: doc/budgets.rst
   changed by the build: doc/clock_tree.rst
   changed by the build: doc/images/eou_spares.png
   changed by the build: runs/signoff.csv

GDS checksums (SHA-256)::

   3ef8b838dc8d67f384cfef6f79fd170a3bfdfb1516bfe6b0d8dde86d8f745751  eou_lane/eou_lane.gds
   91671769596717351e0f75ca46374240592f09499a113de0e7dfeb221bec77c7  eou_coalescer/eou_coalescer.gds
   09376051eb36b71b2a81da965d99aa33de7bf6732f124e0ebf791de5a9a4e630  eou/eou.gds

``make picture`` drew ``doc/images/eou_spares.png`` from the top's GDS, and
``make reports`` wrote the tables of the budget and clock tree documents, the
flat timing and clock tap excerpts of both grades (renamed here from the
dated names that the script gives) and the power tables.

Continuous integration
----------------------

``.ci/run`` in a fresh clone under ``/var/cache`` with an empty home folder,
after the release runs: ``ci: 20 passed, 0 failed``, exit 0, after 561 seconds
at 5ebf5b3 (the commit with this record and the README of 2.1) and after 585
seconds at 19a50fa.
