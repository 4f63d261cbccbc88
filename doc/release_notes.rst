Release notes
=============

The 32-row unit ``eou`` has had five releases. Each one builds from its own
commit, and each was signed off in one ``make signoff`` from a fresh clone of
that commit, whose record in ``runs/`` keeps the lines of the reports behind
its figures. Each figure belongs to the build that its section or table
names. The newest
release comes first, and the open points of a release stand in the later ones
unless a later release names them.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What it brought
     - Record
   * - 2.1
     - 19a50fa
     - SRAM clocks gated by their enables: 119.31 mW for the unit at 900 MHz
       against 169.73 mW
     - ``runs/2026-12-23-release-2.1.rst``
   * - 2.0
     - de1f9e7
     - The 900 MHz grade, one layout per level signed off at both grades
     - ``runs/2026-12-22-release-2.0.rst``
   * - 1.2
     - 8425e68
     - SLVERR outside the register map, as a metal-only change of the top
     - ``runs/2026-12-22-release-1.2.rst``
   * - 1.1
     - 53d21d0
     - Spare cells at every level, port budgets met by each side on its own
     - ``runs/2026-12-22-release-1.1.rst``
   * - 1.0
     - 62c2677
     - The first release, at 800 MHz
     - ``runs/2026-12-21-release.rst``

Release 2.1
-----------

Release 2.1 is commit 19a50fa, and every figure of this section that names
release 2.1 comes from its one build (record ``runs/2026-12-23-release-2.1.rst``). Its routed top is drawn
in ``doc/images/eou_spares_2.1.png`` (``make picture`` at its build, kept under
that name when later builds redraw ``eou_spares.png``).

Release 2.1 lowers the unit's power at 900 MHz in release 2.0's outlines, with
every unit and macro at its size, ``MERGE_COLUMNS`` at 4, the same function and
17 cycles a row, and signs one set of layouts off at both grades again. Power
is sign-off's ``power_mw`` at the kit's typical corner on the workload that it
simulates from the bench (no configuration names a power corner). A partition's
figure is the power of its cells, the SRAM views' own clock and pin power among
them, plus the limits' fixed SRAM figures; logic power is that figure less the
fixed ones. The goals (``signoff/eou_lane_900.toml``,
``eou_coalescer_900.toml`` and ``eou_900.toml``) ask for 10% less logic power
than release 2.0 at every level.

Where the power went and the plan are in the power document (Power, "Where the
power goes in release 2.0" and "Recovery plan for release 2.1"), with the tables
by unit, clock gate and register of both releases (``doc/power_use_2.0.rst``
and ``doc/power_use.rst``). Every SRAM view charges 1.345 pJ on each clock
edge, whatever its enable, and all 28 SRAM clock pins were clocked on every
cycle: 67.8 mW, 63% of the unit's logic power at 900 MHz. Release 2.1 gates each
SRAM clock pin with that port's enable, in the SRAM wrappers; the clock-tree
stage hangs each gate on the tree beside its pin, in place of the SRAM's leaf
buffer, and sizes it up to an x8 gate (Floorplan, Clock tree). The six other
levers that the plan weighed were left, with their figures and reasons. The
plan was reviewed before any change (design review, PR-1 to PR-10), and the
runs that judged the lever are recorded in
``runs/2026-12-22-power-2.1-sram-gates.rst``.

The RTL freeze of 2.1 is bc79b39, the SRAM clock gates, the last change to
``rtl/``. The bench in ``tb/`` is the locked bench of release 2.0, unchanged.

One ``make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4
CHECK_THREADS=4`` from a fresh clone of 19a50fa with an empty build folder (77
minutes on 15 cores) gave ``SIGNOFF PASS`` at all six configurations, each in
one whole run with ``--record`` and the power goals in it: ``eou_lane_900`` and
``eou_lane`` (28 checks passed each), ``eou_coalescer_900`` and
``eou_coalescer`` (28 each), ``eou_900`` and ``eou`` (29 each, drc included).
In the same run the top's routed netlist was proved equivalent to its RTL (the
partitions compared at their pins, ``scan_en`` held at 0), and ``make checks``
passed 24 of 24, every project check of both grades, the new check of the SRAM
clock gates among them. ``signoff run --release`` then passed at all six on
the same layouts (29 checks at each partition, 30 at each top). ``make
handoff`` gathered the views of every level from the same build, with a commit file that names 19a50fa.
``signoff/pending`` is empty. The commits after 19a50fa up to f3949b2 change
only documents, run records, the generated tables, the power table script and
its call in ``make reports``, and ``tools/README.rst``. From 82f9aaa on they
also carry release 3.0's derivative (its limits, constraints and design
descriptions, and its levels in the build's level lists), while ``rtl/`` and
``tb/`` stay as at 19a50fa. CI passed 20 of 20 steps at 19a50fa and at 5ebf5b3, each
in a fresh clone with an empty home folder.

Targets and results of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures come from the six runs of ``make signoff`` at 19a50fa, the rest
from ``make checks`` in the same run. Where a grade is not named, the figure is
one for the layout and serves both.

.. list-table::
   :header-rows: 1

   * - Target (specification, or the goals of 2.1)
     - Limit
     - ``eou_lane``
     - ``eou_coalescer``
     - ``eou`` (top)
   * - Power at 900 MHz, typical corner, the workload (goal)
     - 28.9, 39.9 and 159.0 mW
     - 22.12 mW
     - 26.92 mW
     - 119.31 mW, all levels
   * - Power at 800 MHz, typical corner, the workload
     - reported
     - 19.72 mW
     - 24.00 mW
     - 106.35 mW, all levels
   * - Logic power at 900 MHz, against release 2.0
     - at least 10% less
     - 9.94 mW, 46.5% less
     - 12.94 mW, 55.1% less
     - 56.61 mW, 47.1% less
   * - Setup at SS, 0.63 V, 100 C, 5% OCV, 38 ps, 900 MHz
     - slack >= 0 at 1.111 ns
     - +44.5 ps
     - +19.2 ps
     - +10.1 ps; flat +19.2 ps
   * - Setup at SS, 800 MHz
     - slack >= 0 at 1.25 ns
     - +94.8 ps
     - +129.3 ps
     - +59.1 ps; flat +69.1 ps
   * - Hold at SS and FF, 8 ps, both grades
     - slack >= 0
     - +10.2 ps
     - +9.7 ps
     - +8.1 ps; flat +8.1 ps
   * - Port budgets (900 MHz: memory 722 ps, gradient 498 ps, AXI4-Lite 889 ps;
       800 MHz: 812, 560 and 1,000 ps)
     - as locked
     - derived, met on both sides at both grades
     - derived, met on both sides at both grades
     - met (sign-off sdc and slack at both grades)
   * - Outline
     - 14,200, 12,400 and 95,000 um2
     - 14,165 um2
     - 12,387 um2
     - 94,984 um2
   * - Utilization, spare cells included
     - 54% lanes, 52% coalescer, within one point
     - 54.27%
     - 52.73%
     -
   * - Channels between partitions
     - at most 12 um
     -
     -
     - 11.96 um
   * - SLVT share of cells
     - at most 32%
     - 6.54%
     - 5.54%
     - 7.04%
   * - Five clock taps
     - within 20 ps
     -
     -
     - 11.0 ps (slow), 8.7 ps (fast)
   * - Insertion to any flip-flop
     - 595 ps, 714 ps through the divider
     -
     -
     - 446.4 ps, 415.3 ps (flat, slow)
   * - Clock skew
     - at most 100 ps
     - 61.4 ps
     - 47.8 ps
     - 73.3 ps (flat, slow)
   * - Hold-buffer area
     - under 10% of cell area
     - 1.53%
     - 2.27%
     - 1.56%
   * - Static IR drop per rail, 900 and 800 MHz
     - 3%: 1% inside a partition, 2% at the top
     - 0.31%, 0.27%
     - 0.35%, 0.31%
     - 0.92%, 0.82%
   * - Throughput, every row missing
     - 17 cycles a row at 4 merge columns
     - 17.00 cycles a row (bench ``workload``): 52.9 M rows/s at 900 MHz,
       47.1 M rows/s at 800 MHz
     -
     -
   * - Cells from synthesis
     - about 110,000 in all
     - 21,195 each
     - 17,214
     - 7,702 own; 109,612 in all
   * - Spare cells
     - about 1 to 2% of each level's cells
     - 420 (1.67%)
     - 320 (1.57%)
     - 240 (1.96%)
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 93.3% (86.7% at a release), 100%
     - 86.7%, 80%
     - 86.7%, 95%
   * - DRC, LVS
     - clean (stock rules aside)
     - pass, pass
     - pass, pass
     - pass, pass
   * - Sign-off verdict, 900 and 800 MHz
     - ``SIGNOFF PASS``
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS

Before and after, release 2.0 to 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's figures are those of its build at de1f9e7, the power tables of
both from ``scripts/power_tables.py`` on each build's sign-off runs. Power is at
the typical corner. The groups are sign-off's; "SRAM views" is its macro group
less the limits' fixed SRAM figures (12.18 mW a lane and 13.98 mW for the
coalescer at 900 MHz, 10.80 and 12.40 mW at 800 MHz), which both releases
carry alike. Energy per row is the level's power over the unit's row rate at 17
cycles a row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eou_lane`` 2.0 / 2.1
     - ``eou_coalescer`` 2.0 / 2.1
     - ``eou`` (top's own cells) 2.0 / 2.1
     - Whole unit 2.0 / 2.1
   * - Power, 900 MHz (mW)
     - 30.75 / 22.12
     - 42.80 / 26.92
     - 3.92 / 3.91
     - 169.73 / 119.31
   * - of it clock, sequential, combinational
     - 1.55, 2.70, 1.45 / 1.51, 2.69, 1.35
     - 1.81, 4.15, 2.15 / 1.68, 4.14, 2.18
     - 0.93, 1.31, 1.69 / 0.97, 1.32, 1.63
     - 8.92, 16.28, 9.65 / 8.70, 16.22, 9.20
   * - of it SRAM views, leakage (all cells and views)
     - 12.87, 0.66 / 4.39, 0.67
     - 20.70, 0.78 / 4.94, 0.79
     - none, 0.02 / none, 0.02
     - 72.17, 3.44 / 22.50, 3.49
   * - Power, 800 MHz (mW)
     - 27.39 / 19.72
     - 38.12 / 24.00
     - 3.49 / 3.48
     - 151.19 / 106.35
   * - of it clock, sequential, combinational
     - 1.38, 2.41, 1.29 / 1.35, 2.39, 1.20
     - 1.61, 3.69, 1.92 / 1.49, 3.68, 1.94
     - 0.82, 1.17, 1.50 / 0.86, 1.17, 1.45
     - 7.94, 14.48, 8.59 / 7.74, 14.43, 8.19
   * - of it SRAM views, leakage
     - 11.52, 0.66 / 3.98, 0.67
     - 18.50, 0.78 / 4.48, 0.79
     - none, 0.02 / none, 0.02
     - 64.58, 3.44 / 20.39, 3.49
   * - Energy per row, 900 and 800 MHz (nJ)
     - 0.581, 0.582 / 0.418, 0.419
     - 0.808, 0.810 / 0.508, 0.510
     - 0.074, 0.074 / 0.074, 0.074
     - 3.206, 3.213 / 2.254, 2.260
   * - Registers behind a clock gate
     - 79.3% / 79.3% of 7,103
     - 14.8% / 14.8% of 3,616
     - 94.3% / 94.3% of 2,749
     - 73.8% / 73.8% of 34,777
   * - SRAM clock pins behind a clock gate
     - 0 / 5 of 5
     - 0 / 8 of 8
     -
     - 0 / 28 of 28
   * - Clock tree buffers, their area; clock gates, their area
     - 829, 130.5 um2; 105, 27.6 um2 / 858, 118.2 um2; 110, 31.1 um2
     - 211, 45.2 um2; 12, 3.1 um2 / 193, 38.5 um2; 20, 8.8 um2
     - 189, 35.8 um2; 37, 9.7 um2 / 188, 36.7 um2; 37, 9.7 um2
     - 3,716, 603.2 um2; 469, 123.1 um2 / 3,813, 548.1 um2; 497, 142.7 um2
   * - Setup at its sign-off, SS, 900 MHz
     - +38.1 / +44.5 ps
     - +42.6 / +19.2 ps
     - +8.6 / +10.1 ps
     - flat +14.0 / +19.2 ps
   * - Setup at its sign-off, SS, 800 MHz
     - +102.0 / +94.8 ps
     - +122.5 / +129.3 ps
     - +57.6 / +59.1 ps
     - flat +63.0 / +69.1 ps
   * - Hold at its sign-off, worst corner, both grades
     - +9.9 / +10.2 ps
     - +10.0 / +9.7 ps
     - +7.3 / +8.1 ps
     - flat +9.3 / +8.1 ps
   * - Cells by Vt: RVT, LVT, SLVT
     - 87.98, 9.34, 2.68% / 80.26, 13.20, 6.54%
     - 90.15, 7.14, 2.71% / 83.99, 10.47, 5.54%
     - 79.58, 12.96, 7.46% / 80.76, 12.20, 7.04%
     -
   * - Placed cells, spares included
     - 25,661 / 25,571
     - 20,357 / 20,758
     - 12,275 / 12,489
     -
   * - Cell area (um2)
     - 4,479 / 4,473
     - 2,902 / 2,933
     - 1,878 / 1,895
     -
   * - Utilization, spares included
     - 54.31% / 54.27%
     - 52.46% / 52.73%
     -
     -
   * - Hold buffers, share of cell area
     - 1,299, 1.95% / 1,035, 1.53%
     - 645, 1.44% / 1,025, 2.27%
     - 218, 0.99% / 385, 1.56%
     -
   * - Static IR drop, worst rail, 900 and 800 MHz
     - 0.39%, 0.35% / 0.31%, 0.27%
     - 0.51%, 0.46% / 0.35%, 0.31%
     - 1.46%, 1.30% / 0.92%, 0.82%
     -
   * - Clock taps, slow and fast
     -
     -
     - 10.5, 8.0 / 11.0, 8.7 ps
     -
   * - Insertion, ``clk`` and ``clk_ctrl``, flat, slow
     -
     -
     - 442.0, 410.3 / 446.4, 415.3 ps
     -
   * - Clock skew
     - 54.2 / 61.4 ps
     - 29.7 / 47.8 ps
     - 65.5 / 73.3 ps (flat, slow)
     -
   * - Throughput at 17 cycles a row
     -
     -
     -
     - 52.9 M rows/s at 900 MHz, 47.1 at 800 MHz, both releases

Margin given up for power. The lane gained setup at 900 MHz (+6.4 ps) and gave
7.2 ps at 800 MHz; its hold gained 0.3 ps. The coalescer gave 23.4 ps of setup at
900 MHz, where its worst path now runs from ``u_round.word_index`` to a staging
bank's address through hold buffers that the SRAM's 50 ps hold asks for on the
shorter branches, gained 6.8 ps at 800 MHz, and gave 0.3 ps of hold; its
port-register skew rose from 20.4 to 31.2 ps (limit 55.55 ps). The top gained
1.5 ps of setup at both grades and 0.8 ps of hold; in flat timing setup gained
5.2 and 6.1 ps and hold gave 1.2 ps (+8.1 ps, from ``u_regs.weight_base`` to
``u_regs_core.core_weight_base`` in the top). The top's routed hold margin went from 5 to 10 ps (commit
19a50fa), after a trial top gave +1.9 ps at those ports
(``runs/2026-12-22-power-2.1-sram-gates.rst``), from ports into
``u_grad_slice``. The SLVT share rose in both
partitions (2.68 to 6.54% and 2.71 to 5.54%), which the repairs chose; the
hold buffers went down in the lane and up in the coalescer and the top.

The power figures rest on the SRAM views' clock energy, which the views charge
on every edge whatever the enable, at the typical corner, so the saving is an
estimate of the kind that every figure through an SRAM is. The merge stores'
9.68 mW of it come from SRAMs that this workload, whose rows each come once,
never enables; on traffic with duplicates they are clocked on every duplicate
beat.

Closed and open in 2.1
~~~~~~~~~~~~~~~~~~~~~~

What is closed in 2.1: the power goals at every level, with every limit and
project target of release 2.0 held at both grades, in one ``make signoff`` at
one commit with ``--release`` after it; the power analysis, plan and review;
the check of the SRAM clock gates; the corner named on every power figure; the
run list without the rows of an unbuilt configuration.

What stays open or is weak in 2.1 (the points of 2.0 below stand unless named
here):

- The coalescer's 900 MHz setup is +19.2 ps, and the top's +10.1 ps at its
  own sign-off; hold is +8.1 ps at the top and about +10 ps in the partitions.
- The saving rests on the SRAM views' clock energy (above); a figure on
  traffic with duplicates was not made, since sign-off's power runs only the
  workload.
- The other levers of the plan were left: gating the quiet free-clocked
  registers (at most 1.25 mW a lane and 2.21 mW in the coalescer), fewer clock
  buffers, sizing for power after routing, and the hold buffers.
- With the SRAM clocks gated, the bench on the gated design no longer sees a
  use of read data after an idle cycle; only ``check-sram-gates``, with the
  gates held open, does.
- The mutants' draw at release 2.0 and 2.1 leaves each level at its bar with
  no margin (26 of 30 caught at a release); a gate's enable held at 1 is a
  mutant that no bench at the ports can see, which ``check-sram-gates`` covers
  outside sign-off.

Release 2.0
-----------

Release 2.0 (commit de1f9e7) adds a 900 MHz part (core period 1.111 ns, ``clk_ctrl`` 2.222 ns)
in release 1.1's outlines and at its utilization, with every unit and macro at
its size and ``MERGE_COLUMNS`` at 4. The same layouts, views and netlists serve
the 800 MHz part. Its routed top is drawn in ``doc/images/eou_spares_2.0.png``. The grade's limits are ``signoff/LEVEL_900.limits.toml``,
included by ``signoff/LEVEL_900.toml``; ``signoff/LEVEL.toml`` keeps the
800 MHz limits. The grade's constraints (``constraints/LEVEL_900_func.sdc`` and
``_flow.sdc``) and design descriptions are written by ``scripts/grade.py`` from
the 800 MHz ones (Budgets, Speed grades), and ``make check-constraints`` holds
them equal to what it writes. The plan of the grade is the document 900 MHz speed
grade, and its review findings G-1 to G-5 are in the design review document.

One ``make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4
CHECK_THREADS=4`` from a fresh clone of de1f9e7 with an empty build folder (95
minutes on 15 cores) gave ``SIGNOFF PASS`` at all six configurations, each in
one whole run with ``--record``: ``eou_lane_900`` and ``eou_lane`` (28 checks
passed each), ``eou_coalescer_900`` and ``eou_coalescer`` (28 each),
``eou_900`` and ``eou`` (29 each, drc included). In the same run the top's
routed netlist was proved equivalent to its RTL (the partitions compared at
their pins, ``scan_en`` held at 0), and ``make checks`` passed 23 of 23, every
project check of both grades. ``signoff run --release`` then passed at all six
on the same layouts, and ``make handoff`` gathered the views of every level with
the constraints of both grades, the six verdicts and a commit file that names
de1f9e7 (and ``runs/signoff.csv``, which the runs wrote). ``signoff/pending`` is
empty. The commits after de1f9e7 change only the README, the run records, a
results section of the speed grade document and the generated tables.
``.ci/run`` (``make ci``) took 14 minutes 25 seconds in a fresh clone of
de1f9e7.

Two release attempts came before. At e85a2ce the coalescer at 900 MHz failed
its port-register clock skew (record ``runs/2026-12-22-release-2.0-attempt-1.rst``;
fixed at a55f199, below). At 3c446bc all six configurations passed in ``make
signoff`` and ``make checks`` passed 23 of 23, but the top's 800 MHz
``--release`` run failed its record on power (151.19 mW against 155.87 mW
recorded): ``signoff/eou.toml`` named no report for its partitions, and the
recorded run had taken the coalescer's power and verdict from its 900 MHz run
(record ``runs/2026-12-22-release-2.0-attempt-2.rst``). Commit de1f9e7 names
the 800 MHz reports, and release 2.0 was built again from it.

The grade's RTL freeze is ce77247, the fold of release 1.2 and the last change
to ``rtl/``: the grade closed without an RTL change, and the throughput stays 17
cycles a row.

What changed from 1.2 to 2.0:

- Release 1.2 folded into the sources: the SLVERR response outside the
  register map is built from the RTL, and ``tb/`` is the specification's locked
  bench. Release 1.2's change stage and ``eou_eco`` configuration ran on
  release 1.1's top, which is no longer built here; release 1.2 builds from
  8425e68. The 27 ps that 1.2's AW handshake tap cost the ``s_axil_awready``
  path is gone with it: in 1.2 that was the worst port-to-port path, at
  +28.2 ps in flat timing at 800 MHz; in 2.0 the worst port-to-port path reads
  +75.2 ps at 800 MHz and +47.2 ps at 900 MHz (``ctrl_rst_n`` to
  ``s_axil_wready``).
- Synthesis and every layout stage work at 1.111 ns, and take RVT, LVT and
  SLVT cells by need (Speed grades, Cell mix).
- Port budgets are the 800 MHz budgets times 800/900, rounded up; each side of
  every partition port meets its budget in flat timing at both grades.
- Scan chains follow clock branches: the stitch groups the scan flops by the
  clock net at their clock pin, which cut the lane's hold buffers from 3,220 to
  844 in a trial and kept utilization at its target.
- The partitions' M5 supply straps are 0.216 um wide (0.12 um before), so each
  crossing with a top M6 strap takes three via bars; the top's drop at
  800 MHz fell from 1.81% to 1.30%, and is 1.46% at 900 MHz. The lane's straps start 2.16 um from the
  core's west edge, clear of the banks' supply bars (rule M4.S.2).
- Every level's flow has an ECO stage on the routed database (``flow/eco.tcl``,
  ``flow/eou/eco.tcl``, stage ``5_eco``), which mends the last misses on
  extracted wires.
- The coalescer's clock trunks are routed first, within 1.5 times their pins'
  box: the trunk to the east lanes had gone round the staging banks, and the
  port-register skew at the slow corner was 60.7 ps against 55.55 ps in the
  first release attempt (``runs/2026-12-22-release-2.0-attempt-1.rst``); it is
  20.4 ps now (Floorplan, Clock tree).
- ``make signoff``, ``make checks`` and ``make handoff`` run both grades.

Targets and results of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures come from the six runs of ``make signoff`` at de1f9e7, the rest
from ``make checks`` in the same run. Where a grade is not named, the figure is
one for the layout and serves both.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - ``eou_lane``
     - ``eou_coalescer``
     - ``eou`` (top)
   * - Setup at SS, 0.63 V, 100 C, 5% OCV, 38 ps, 900 MHz
     - slack >= 0 at 1.111 ns
     - +38.1 ps
     - +42.6 ps
     - +8.6 ps; flat +14.0 ps
   * - Setup at SS, 800 MHz
     - slack >= 0 at 1.25 ns
     - +102.0 ps
     - +122.5 ps
     - +57.6 ps; flat +63.0 ps
   * - Hold at SS and FF, 8 ps, both grades
     - slack >= 0
     - +9.9 ps
     - +10.0 ps
     - +7.3 ps; flat +9.3 ps
   * - Port budgets (900 MHz: memory 722 ps, gradient 498 ps, AXI4-Lite 889 ps;
       800 MHz: 812, 560 and 1,000 ps)
     - as locked
     - derived, met on both sides at both grades
     - derived, met on both sides at both grades
     - met (sign-off sdc and slack at both grades)
   * - Outline
     - 14,200, 12,400 and 95,000 um2
     - 14,165 um2
     - 12,387 um2
     - 94,984 um2
   * - Utilization, spare cells included
     - 54% lanes, 52% coalescer, within one point
     - 54.31%
     - 52.46%
     -
   * - Channels between partitions
     - at most 12 um
     -
     -
     - 11.96 um
   * - SLVT share of cells
     - at most 32%
     - 2.68%
     - 2.71%
     - 7.46%
   * - Five clock taps
     - within 20 ps
     -
     -
     - 10.5 ps (slow), 8.0 ps (fast)
   * - Insertion to any flip-flop
     - 595 ps, 714 ps through the divider
     -
     -
     - 442.0 ps, 410.3 ps (flat, slow)
   * - Clock skew
     - at most 100 ps
     - 54.2 ps
     - 29.7 ps
     - 65.5 ps (flat, slow)
   * - Hold-buffer area
     - under 10% of cell area
     - 1.95%
     - 1.44%
     - 0.99%
   * - Static IR drop per rail, 900 MHz
     - 3%: 1% inside a partition, 2% at the top
     - 0.39%
     - 0.51%
     - 1.46% (VSS), 1.18% (VDD)
   * - Static IR drop per rail, 800 MHz
     - as above
     - 0.35%
     - 0.46%
     - 1.30% (VSS), 1.05% (VDD)
   * - Power at the workload, typical corner, 900 and 800 MHz
     - reported
     - 30.8, 27.4 mW
     - 42.8, 38.1 mW
     - 169.7, 151.2 mW, all levels
   * - Throughput, every row missing
     - 17 cycles a row at 4 merge columns
     - 17.00 cycles a row (bench ``workload``): 52.9 M rows/s at 900 MHz,
       47.1 M rows/s at 800 MHz
     -
     -
   * - Cells from synthesis
     - about 110,000 in all
     - 20,975 each
     - 17,190
     - 7,702 own; 108,792 in all
   * - Spare cells
     - about 1 to 2% of each level's cells
     - 420 (1.66%)
     - 320 (1.60%)
     - 240 (1.99%)
   * - Coverage, lines and branches
     - 90%
     - 99.5%, 99.4%
     - 100%, 100%
     - 99.7%, 99.7%
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 93.3% (86.7% at a release), 100%
     - 86.7%, 80%
     - 86.7%, 95%
   * - DRC, LVS
     - clean (stock rules aside)
     - pass, pass
     - pass, pass
     - pass, pass
   * - Sign-off verdict, 900 and 800 MHz
     - ``SIGNOFF PASS``
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS

The flat figures come from the project's checks on all five partitions and the
top read together with their extracted parasitics, at each grade's constraints
(excerpts ``runs/2026-12-22-release-2.0-flat-timing-eou-900.rst`` and
``-800.rst``). The scan-shift simulation passed through all 24 chains (34,537
flip-flops), and the four-state reset simulation found no unknown control
output after either reset order.

Before and after, release 1.2 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are those of its build at 8425e68 (its partitions and
its top's cells are release 1.1's). Its RVT and LVT shares were not recorded
then; they are counted on release 1.1's layouts rebuilt from 8425e68 for this
table, whose top DEF equals release 1.1's (record of the 2.0 build).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eou_lane`` 1.2 / 2.0
     - ``eou_coalescer`` 1.2 / 2.0
     - ``eou`` (top) 1.2 / 2.0
   * - Setup slack at its sign-off, SS, 800 MHz
     - +63.6 / +102.0 ps
     - +97.9 / +122.5 ps
     - +28.2 / +57.6 ps
   * - Setup slack at its sign-off, SS, 900 MHz
     - not built / +38.1 ps
     - not built / +42.6 ps
     - not built / +8.6 ps
   * - Hold slack at its sign-off, worst corner
     - +8.7 / +9.9 ps
     - +9.8 / +10.0 ps
     - +5.1 / +7.3 ps
   * - Flat setup, slow, functional, 800 and 900 MHz
     -
     -
     - +28.2 / +63.0 ps at 800; +14.0 ps at 900
   * - Flat hold, fast, functional and shift
     -
     -
     - +5.1, +7.6 / +9.3, +9.3 ps
   * - Cells by Vt: RVT, LVT, SLVT
     - 87.49, 9.14, 3.37% / 87.98, 9.34, 2.68%
     - 87.77, 7.29, 4.94% / 90.15, 7.14, 2.71%
     - 81.01, 12.28, 6.71% / 79.58, 12.96, 7.46%
   * - Placed cells, spares included
     - 26,722 / 25,661
     - 20,143 / 20,357
     - 12,668 / 12,275
   * - Cell area (um2)
     - 4,527 / 4,479
     - 2,868 / 2,902
     - 1,924 / 1,878
   * - Utilization, spares included
     - 54.66% / 54.31%
     - 52.17% / 52.46%
     -
   * - Hold buffers, share of cell area
     - 2,343, 3.27% / 1,299, 1.95%
     - 937, 1.98% / 645, 1.44%
     - 312, 1.29% / 218, 0.99%
   * - Power at the workload, typical corner, 800 MHz
     - 27.4 / 27.4 mW
     - 37.9 / 38.1 mW
     - 151.4 / 151.2 mW, all levels
   * - Power at the workload, typical corner, 900 MHz
     - not built / 30.8 mW
     - not built / 42.8 mW
     - not built / 169.7 mW, all levels
   * - Static IR drop, worst rail, 800 / 900 MHz
     - 0.32% / 0.35%, 0.39%
     - 0.55% / 0.46%, 0.51%
     - 1.81% / 1.30%, 1.46%
   * - Clock taps, slow and fast
     -
     -
     - 11.7, 9.4 / 10.5, 8.0 ps
   * - Insertion, ``clk`` and ``clk_ctrl``, flat, slow
     -
     -
     - 462.5, 422.4 / 442.0, 410.3 ps
   * - Clock skew
     - 62 / 54.2 ps
     - 32 / 29.7 ps
     - 89.2 / 65.5 ps (flat, slow)
   * - Throughput at 17 cycles a row
     - 47.1 M rows/s at 800 MHz / 52.9 M rows/s at 900 MHz, 47.1 at 800 MHz
     -
     -

Release 2.0 has fewer placed cells and hold buffers than 1.2 though it closes a
shorter period: its scan chains follow clock branches, so fewer shift paths
need hold cells, and its synthesis at 1.111 ns leaves repair less to do.

Closed and open in 2.0
~~~~~~~~~~~~~~~~~~~~~~

What is closed in 2.0: one layout per level that signs off at both grades,
every target of the specification and every project target at both, in one
``make signoff`` at one commit with ``--release`` after it; the hand-off with
both grades' constraints; the grade's plan and its review.

What stays open or is weak in 2.0 (the points of releases 1.0 to 1.2 below
stand unless named here):

- The top's setup at 900 MHz is +8.6 ps at its own sign-off and +14.0 ps in
  flat timing (``m_axi_wready`` to ``u_axi_write.aw_ahead_q[3]``), the
  thinnest of the grade; hold is +7.3 ps at the top and about +10 ps in the
  partitions. Flat hold inside each partition was no worse than the
  partition's own figure in this build.
- Every figure that crosses an SRAM still rests on the kit's typical-only SRAM
  view derated by 10%, so it is an estimate, now at both grades.
- The crossings check still takes the two resets as ``scheme = "other"`` at
  the top (release 1.0 below).
- The lane catches 28 of its 30 drawn mutants with its own bench, which does
  not count at a release (release 1.0 below).
- The kit's extraction rules have one RC corner, so the slow and fast SPEF of
  the hand-off hold the same values.
- The port-register skew of the coalescer depends on its clock trunks being
  routed first; the lane's trunks route within 1.9 times their box without
  the limit, so the lane keeps its routing as before.
- Sign-off's DRC samples 36 windows of a partition's die. The lane's M4.S.2
  markers of a trial build were found only by the top's DRC and by a KLayout
  run of that one rule over the whole GDS, which is not part of ``make
  signoff``.
- The router's own check leaves markers at the top's routing stage against
  temporary blockages and partition abstracts, as in 1.1; sign-off's routing
  check and the DRC deck pass.

Release 1.2
-----------

Release 1.2 is commit 8425e68. It changes one behaviour of the top: an
AXI4-Lite read or write whose word offset lies outside the register map (byte
offsets ``0x38`` to ``0xFC``) gets SLVERR on its R or B response, while every
access inside the map still gets OKAY (Interface, Register port). The change is
a metal-only ECO on release 1.1's routed top, made with 13 of its spare cells
(ECO document). Every unit, macro, outline and target is as in release 1.1, the
partitions do not change, and releases 1.0 and 1.1 still build from their
commits.

How it was made at 8425e68: ``rtl/``, ``tb/`` and every script that builds release 1.1 are
as they were, so ``make`` rebuilds release 1.1 exactly. The RTL and bench
changes are patches in ``eco/`` that ``make eco-source`` applies to a copy under
``build/eou_eco``. The build confirms the rebuilt top against release 1.1's
record (the DEF's SHA-256 and a digest of the GDS with its write dates
cleared, since the GDS writer stamps the time into the file), then runs
``flow/eou/eco.tcl`` on its routed database. That script finds the nearest free
spares by query, takes their inputs off the tie nets, builds the address decode
and the two response flops (the kit's scan flop stores the complement, having
only ``QN``), moves the flops' clock pins from the top's register tree to
``clk_ctrl``, splices them into a ``clk_ctrl`` scan chain, moves
``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` off their low tie, and routes only
the 35 changed nets on M2 to M5 with every other net's wiring fixed. No cell is
added, removed, moved or resized. ``signoff/eou_eco.toml`` signs the result off
against the same locked limits with a ``[frozen]`` table (ports, pins, pin
order, outline, placement, base layers, and M6 to M9 with vias V5 to V8) and
its own goals.

.. image:: images/eou_eco_spares.png
   :width: 360

The part of the release 1.2 top around the change (x 170 to 208 um, y 9 to
50 um, beside the register block and the clock root), drawn by ``make picture-eco`` from the build's GDS: the 13
spares that the change uses in cyan, inside their clusters ``regs0`` (upper
left) and ``root0`` (lower right), framed in magenta.

One ``make -j2 signoff`` from a fresh clone of 8425e68 with an empty build
folder (record ``runs/2026-12-22-release-1.2.rst``, 110 minutes on 15 cores)
rebuilt release 1.1 exactly (DEFs and GDS digests equal at every level), applied
the change and gave ``SIGNOFF PASS`` at ``eou_lane`` (28 checks passed),
``eou_coalescer`` (28), ``eou``, release 1.1's top (29), and ``eou_eco``, the
changed top (30, frozen and drc included), each in one whole run with
``--record``. ``make checks`` passed 20 of 20. ``make checks-eco`` passed 8 of
9 in that run: the scan shift passed through all 24 chains, but the check's
rule against spare flops on a chain did not know the two that the change put
there. Commit 85b43e0 gave that check the change's list of used spares, and
``make checks-eco`` then passed 9 of 9 on the same build. The equivalence
proof of the changed top against the patched RTL by the team's own checker
(``make equiv-eco``, with the partitions at their pins) was added after the
build and run on it: equivalent, while release 1.1's top against the same RTL
differs on ``s_axil_rresp[1]``. ``make signoff`` then ran it too, until the
change stage left ``make`` in release 2.0. ``signoff run
--release`` passed on all four configurations (29, 29, 30 and 31 checks passed, the recorded figures compared), and ``make
handoff`` gathered the partitions' views with the changed top's. The commits
after 8425e68 change only documents, records, the picture script, ``.ci/run``,
the scan check and the equivalence target.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the release 1.2 build at commit 8425e68: the sign-off runs
of ``make signoff`` for the partitions, whose layouts are release 1.1's, and for
the changed top (``eou_eco``), with ``make checks`` and ``make checks-eco``.
Earlier releases' figures are in their records and in the before-and-after
tables of releases 1.2 and 1.1. The runs are recorded in
``runs/`` (``runs.csv``, ``signoff.csv`` and one record per run).

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - ``eou_lane``
     - ``eou_coalescer``
     - ``eou`` (top)
   * - Setup at SS, 0.63 V, 100 C, 5% OCV, 38 ps
     - slack >= 0 at 800 MHz
     - +63.6 ps
     - +97.9 ps
     - +28.2 ps; flat +28.2 ps
   * - Hold at SS and FF, 8 ps
     - slack >= 0
     - +8.7 ps
     - +9.8 ps
     - +5.1 ps; flat +5.1 ps
   * - Port budgets (memory 812 ps, gradient 560 ps, AXI4-Lite 1,000 ps)
     - as locked
     - derived, met on both sides
     - derived, met on both sides
     - met (sign-off sdc and slack)
   * - Outline
     - 14,200, 12,400 and 95,000 um2
     - 14,165 um2
     - 12,387 um2
     - 94,984 um2
   * - Utilization, spare cells included
     - 54% lanes, 52% coalescer
     - 54.66%
     - 52.17%
     -
   * - Channels between partitions
     - at most 12 um
     -
     -
     - 11.96 um
   * - SLVT share of cells
     - at most 32%
     - 3.37%
     - 4.94%
     - 6.71%
   * - Five clock taps
     - within 20 ps
     -
     -
     - 11.7 ps (slow), 9.4 ps (fast)
   * - Insertion to any flip-flop
     - 595 ps, 714 ps through the divider
     -
     -
     - 462.5 ps, 422.4 ps (flat, slow)
   * - Clock skew
     - at most 100 ps
     - 62 ps
     - 32 ps
     - 89.2 ps (flat, slow)
   * - Hold-buffer area
     - under 10% of cell area
     - 3.27%
     - 1.98%
     - 1.29%
   * - Static IR drop per rail
     - 3%: 1% inside a partition, 2% at the top
     - 0.32%
     - 0.55%
     - 1.81% (VSS), 1.32% (VDD)
   * - Power at the workload, typical corner
     - reported
     - 27.4 mW
     - 37.9 mW
     - 151.4 mW, all levels
   * - Throughput, every row missing
     - 17 cycles a row at 4 merge columns
     - 17.00 cycles a row, 4 columns (bench ``workload``)
     -
     -
   * - Random sorted ids (reported, no bound)
     -
     - 17.87 cycles a row (bench ``random``)
     -
     -
   * - Cells, all levels
     - about 110,000
     - 20,947 each
     - 17,096
     - 7,682 own (patched RTL); 108,566 in all
   * - Spare cells
     - about 1 to 2% of each level's cells
     - 420 (1.60%)
     - 320 (1.61%)
     - 240 (1.93%), 13 used by release 1.2
   * - Coverage, lines and branches
     - 90%
     - 99.5%, 99.4%
     - 100%, 100%
     - 99.7%, 99.7%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28, 20 (26 at a release)
     - 26, 16
     - 26, 19
   * - DRC, LVS
     - clean (stock rules aside)
     - pass, pass
     - pass, pass
     - pass, pass
   * - Sign-off verdict
     - ``SIGNOFF PASS``
     - PASS
     - PASS
     - PASS

The cell counts are those of synthesis, which sets ``MERGE_COLUMNS`` to 4; the
plan gives the placed counts. The flat figures come from the project's checks
on all five partitions and the top read together with their extracted
parasitics. The scan-shift simulation passed through all 24 chains (34,537
flip-flops, the two response flops of release 1.2 included), and the four-state reset simulation found no unknown control
output after either reset order.

Before and after, release 1.1 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures come from its top rebuilt in the 1.2 build. Every figure
is at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Frozen (ports, pins, pin order, outline, placement, base layers, M6 to M9, V5 to V8)
     -
     - 0 changes
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted (goal 35, derived in the ECO document)
     -
     - 35 (241 to 643 um of wire)
   * - Spare cells used, left at the top
     - 0, 240
     - 13, 227
   * - Setup slack at the top's sign-off, SS
     - +29.1 ps
     - +28.2 ps
   * - Hold slack at the top's sign-off, FF
     - +5.0 ps
     - +5.1 ps
   * - Flat setup, slow (functional)
     - +37.4 ps
     - +28.2 ps
   * - Flat hold, fast, functional and shift
     - +5.0, +7.6 ps
     - +5.1, +7.6 ps
   * - ``clk_ctrl`` skew, flat, slow and fast
     - 4.3, 4.7 ps
     - 6.8, 6.1 ps
   * - Power at the workload, typical corner, all levels
     - 151.4 mW
     - 151.4 mW
   * - Static IR drop, worst rail
     - 1.81%
     - 1.81%
   * - Scan flops on chains (24 chains)
     - 34,535
     - 34,537

The top's hold slack, the thinnest in the design, did not move. Setup lost
0.9 ps at the top's sign-off and 9.2 ps in flat timing, on the path from
``rst_n`` through the port's ready gating to ``s_axil_awready``, whose driver
net now also reaches the AW handshake gate 28 um away.

Closed and open in 1.2
~~~~~~~~~~~~~~~~~~~~~~

What is closed in 1.2: the change with its specification, patches, tests that
fail on release 1.1's RTL (``make eco-bench-on-base``) and pass on the patched
RTL and, by gate simulation, on the changed netlist; a reviewed plan (ECO
document, Design review) and a readable stage script; sign-off of the changed
top with equivalence to the patched RTL, the frozen table and goals; every
project check on the changed top; the hand-off of release 1.2; CI running the
ECO configuration's design and bench on the patched copy (14 of 14 steps in 6
minutes 48 seconds, in a fresh clone with an empty home folder at 82170ba, and
in 8 minutes 42 seconds at 6cb59af while the release build ran).

What stays open or is weak in 1.2 (the points of 1.1 and 1.0 below stand
unless named here):

- The AW handshake is built from the port's nets, which costs the
  ``s_axil_awready`` path 27 ps of its flat setup slack (+55.3 to +28.2 ps),
  so that path is now the top's worst. Tapping the AW transfer net that
  synthesis makes inside the register block would leave the port alone.
- ``make checks-eco`` passed 9 of 9 only after the scan check was given the
  list of used spares; in the one whole ``make signoff`` run it missed on
  that rule (record). ``make equiv-eco`` was not part of that run either; it
  was run on its build afterwards. Its proof holds ``scan_en`` at 0 and does
  not look for glitches on clocks and resets (``tools/README.rst``).
- The two response registers have no reset, like the read data, so
  ``s_axil_bresp`` and ``s_axil_rresp`` are unknown after reset until the first
  write or read; the interface allows it while their valid is low.
- The hand-off's commit file names the clone's commit, 85b43e0, not the
  build's, 8425e68, since the scan check's fix was pulled into the clone before
  ``make handoff``; the difference is listed above.
- The router still reports release 1.1's 12 markers at the partitions' edges;
  sign-off's routing check and the DRC deck pass.

Release 1.1
-----------

Release 1.1 is commit 53d21d0. It adds spare cells to every level and makes the
partition port budgets a contract that each side meets on its own; every unit,
macro, outline and target is as in release 1.0. Its routed top, whose cells and
base layers release 1.2 keeps, is drawn with its spare clusters in
``doc/images/eou_spares_1.1.png`` (``make picture`` at its build). One ``make -j2 signoff`` from a
fresh clone of that commit with an empty build folder (record
``runs/2026-12-22-release-1.1.rst``, 74 minutes on 15 cores) rebuilt every
level from the committed files and gave ``SIGNOFF PASS`` at ``eou_lane`` (28
checks passed), ``eou_coalescer`` (28) and ``eou`` (29, drc included), each in
one whole run with ``--record``, and all 20 of the project's own checks
passed. ``signoff run --release`` then passed at every level on the same
layouts (29, 29 and 30 checks passed, the recorded figures compared), and
``make handoff`` gathered the views of all three levels with their verdicts and
checksums. ``signoff/pending`` is empty. The commits after 53d21d0 change only
the README, the documents, the run records, ``signoff/pending`` and the
generated tables and picture.

A first candidate, commit 9322495 (record ``runs/2026-12-21-release-1.1.rst``),
signed off at every level but missed three project checks: flat setup of
-3.8 ps on a top port, the top's side of six lane outputs negative by up to
58 ps, and the lane's utilization at 55.0002%. Its logs showed three causes,
which the release removes (Partition port budgets, Each side on its own):
the top's registers were clocked 34 ps before the partitions' once routed; the
router's setup repair on global routes ended, with setup met, with a pass that
added 3,231 buffers at the top and upsized about 1,000 cells at each lane
stage; and nothing in the top's flow held a path from a partition pin to its
budget.

What changed from 1.0 to 1.1:

- Spare cells in the base layers of every level, for metal-only changes
  (Floorplan of the partitions, Spare cells): clusters of 20 cells (inverters
  and buffers in two strengths, NAND2, NOR2, NAND3, AOI21, OAI21, XOR2, two
  AO22 multiplexers, two scan flip-flops and tie cells), 21 in each lane, 16 in
  the coalescer and 12 in the top, on a grid over each core and beside the
  logic where changes land. ``flow/spares.tcl`` places them on free sites
  before global placement and fixes them; their inputs are tied low, their
  flip-flops are on the working clock and off the scan chains. Synthesis and
  its cell counts are unchanged, and no sign-off check needed an entry for
  them. ``checks/spares.py`` holds each level's count, mix, ties and spread:
  in the partitions' floorplan check, in CI, and in ``make checks`` for all
  three levels. It fails on release 1.0's lane, which has none.
- Re-derived budgets (Partition port budgets): the lane's request and
  write-beat outputs leave 900 ps to the top, its status outputs 850 ps, and
  the coalescer's gradient beat 800 ps, from the logic at each end. Both
  partitions close to them in their own sign-off at both corners in both
  modes. ``make check-budget-sides`` fails on a negative side of any port but
  the scan ports; on release 1.0's reports it fails on 12 ports.
- The top closes its own side of every partition port: from the clock tree on,
  its layout flow times each partition output as arriving as late as its budget
  allows and each input as due by its budget (``flow/eou/budgets.tcl``, with
  the budgets that ``scripts/port_budgets.py`` reads from the partitions'
  SDCs). Sign-off and flat timing read the partitions' real views.
- The top's register tree is aimed 28 ps after the partitions' registers on
  the global route, which is what routing takes off it (Clock tree, The top's
  register tree); routed, the two means lie 10 ps apart.
- The router's setup repair after the clock tree changes only the cells of
  failing paths, at every level, through the tool hooks in ``tools/``.
- Layout fixes that the new layouts needed, each found by sign-off or by the
  router (Floorplan of the partitions, Ports and Top level): the partitions'
  clock pins are 0.288 um deep with an obstruction capping their inner end;
  each partition routes with the layer across from its pins kept 0.3 um from
  its pin edges; the top routes with V3 to V5, and M2 to M5 beyond a 0.2 um rim,
  blocked over the partitions; the top repairs slew, load and fanout with
  ``test_mode`` free, since sign-off judges the nets that it holds constant;
  and the top's routing reroutes the nets of a few leftover violations.

Before and after, release 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are sign-off's and those of ``make checks``, from the 1.0 release
build (62c2677), the 1.1 candidate (9322495) and the 1.1 release build
(53d21d0).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eou_lane`` 1.0 / candidate / 1.1
     - ``eou_coalescer`` 1.0 / candidate / 1.1
     - ``eou`` (top) 1.0 / candidate / 1.1
   * - Cells from synthesis
     - 21,052 / 20,947 / 20,947
     - 17,098 / 17,096 / 17,096
     - 7,689 / 7,689 / 7,689
   * - Placed cells, spares included
     - 26,096 / 27,337 / 26,722
     - 19,981 / 20,006 / 20,143
     - 12,553 / 15,916 / 12,668
   * - Spare cells (clusters)
     - 0 / 420 (21) / 420 (21)
     - 0 / 320 (16) / 320 (16)
     - 0 / 240 (12) / 240 (12)
   * - Cell area (um2)
     - 4,482 / 4,573 / 4,527
     - 2,849 / 2,857 / 2,868
     - 1,883 / 2,203 / 1,924
   * - Utilization with spares; 1.1 without
     - 54.33% / 55.00% / 54.66%; 54.30%
     - 52.02% / 52.09% / 52.17%; 51.85%
     - 75.99% / 76.33% / 76.03%; 76.00% (partitions as macros)
   * - Setup slack, SS
     - +49.1 / +62.1 / +63.6 ps
     - +44.7 / +69.7 / +97.9 ps
     - +55.6 / +25.4 / +29.1 ps
   * - Hold slack, worst corner
     - +8.8 / +10.1 / +8.7 ps
     - +10.3 / +10.2 / +9.8 ps
     - +4.8 / +2.8 / +5.0 ps
   * - Flat setup, slow, and hold, fast (functional mode)
     -
     -
     - +44.7, +5.1 / -3.8, +5.8 / +37.4, +5.0 ps
   * - Power at the workload, typical corner
     - 27.3 / 27.4 / 27.4 mW
     - 37.9 / 37.9 / 37.9 mW
     - 150.7 / 151.5 / 151.4 mW, all levels
   * - Static IR drop, worst rail
     - 0.32% / 0.32% / 0.32%
     - 0.48% / 0.57% / 0.55%
     - 1.81% / 1.81% / 1.81%
   * - Least side of a partition port in flat timing, scan ports aside
     -
     -
     - top -118 ps (lane ``wr_valid``) / top -58 ps (lane ``stat_update``) /
       top +56 ps (lane ``wr_ready``), partition +87 ps (lane ``rd_req_row``)
   * - Negative sides, scan ports aside
     -
     -
     - 12 / 6 / 0
   * - Project checks passed
     -
     -
     - 16 of 16 / 17 of 20 / 20 of 20

Hold uncertainty stays 8 ps at every level. The top's own hold slack is +5.0 ps
at its sign-off (+4.8 ps at 1.0, +2.8 ps in the candidate); flat hold at the
fast corner is +5.0 ps in the functional mode and +7.6 ps in the shift mode.

Closed and open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

What is closed in 1.1: spare cells at every level with their plan, placement
script and check; budgets that each side meets on its own in flat timing, both
modes and corners; every target of the specification at every level, as in
1.0; sign-off at every level in one whole run each and with ``--release``; the
hand-off views.

What stays open or is weak in 1.1 (the points of release 1.0 below stand
unless named here):

- Hold margins stay small at the fast corner: +5.0 ps at the top's sign-off
  and in flat timing, +8.7 ps inside the lane (+10.1 in the candidate, +8.8
  at 1.0).
- The router's own check leaves 12 markers after the top's routing stage:
  seven cuts against the temporary blockages over the partitions, which are
  removed once the routing is done, and five spacing markers between a top
  wire and a partition's abstract at a partition pin. Sign-off's routing check
  and the kit's DRC deck pass on the same layout.
- The top's register tree lead of 28 ps is a figure measured on the
  candidate's build, not derived: a change to the tree or its layers needs it
  measured again (flat timing and ``make check-clock-tree`` show the means).
- The top's layout flow trusts each partition's timing view for its insertion;
  the views give the middle of the earliest and latest register, not the mean.
- The hand-off's commit file read ``53d21d09a655-dirty``, because the build's
  sign-off runs write ``runs/signoff.csv``. From release 1.2 on it names the
  full commit and each tracked file that the build changed.

Release 1.0
-----------

Release 1.0 is commit 62c2677; its routed top is drawn in
``doc/images/eou_routed.png``. One ``make signoff`` from a clean checkout of
that commit (record ``runs/2026-12-21-release.rst``, 75 minutes on 15 cores)
rebuilt every level from the committed files and gave ``SIGNOFF PASS`` at
``eou_lane``, ``eou_coalescer`` and ``eou``, each in one whole run, with all 16
of the project's own checks passing. ``signoff run --release`` then passed at
every level on the same layouts, and ``make handoff`` gathered the views that
the integration notes list. ``signoff/pending`` was empty. RTL freeze is at
commit 967dc8c, the last change to ``rtl/``. Release 1.0 builds from its own
commit; the commits after it, up to 60ba25e, changed only the README, the
documents, the run records and the generated tables, and the later ones build
release 1.1.

Closed and open in 1.0
~~~~~~~~~~~~~~~~~~~~~~

What is closed: every target of the specification at every level, flat timing
across the hierarchy at the slow and fast corners in both modes, the clock
taps, insertion and skew, scan shift through all 24 chains, the four-state
reset simulation, the outline goals, and the hand-off views.

What stays open or is weak:

- Every timing figure that crosses an SRAM rests on the kit's typical-only
  SRAM view derated by 10%, so it is an estimate. A chip build must re-time
  the block with the foundry memories.
- The sign-off crossings check takes the two resets on their reason
  (``scheme = "other"``) at the top: its reset scheme traces the raw reset
  through the synchronizers' asynchronous clear into every synchronous reset
  behind them, which the kit's scan flip-flop, with no reset pin, makes
  unavoidable. The reset structure is covered by the four-state reset
  simulation and the testbench's reset runs instead.
- The lane catches 28 of its 30 drawn mutants with the lane testbench, which
  does not count at a release, so the release counts 26 of 30, exactly the
  bar. Of the two left, the adder's sticky-bit mutant is shown unobservable by
  an equivalence proof, and the step unit's clock gate held open is caught
  only by the project's own check of the step unit (``check-step-gate``, in CI
  and ``make checks``).
- The lane testbench checks that a row's ``stat_update`` comes at least 13
  cycles after its credit, which is exactly the update pipeline's minimum, so
  a change to that pipeline's depth must change the rule in the lane
  document too.
- Hold slack at the fast corner is small: 4.8 ps at the top's sign-off and
  5.1 ps in flat timing, 8.8 ps inside the lane.
- In flat timing the top overruns the budgets of twelve partition ports (the
  worst ``wr_valid``, by 118 ps, and ``grad_data``, by 112 ps) on margin that
  the partitions left unspent; the flat slack stays positive. Release 1.1
  re-derives those budgets and closes the top to them.
- No level has spare cells, so no change can be made in metal alone; release
  1.1 adds them.
- The kit's extraction rules have a single RC corner, so the slow and fast
  SPEF of the hand-off hold the same values.
