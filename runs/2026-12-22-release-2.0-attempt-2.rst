Release 2.0, second release attempt at commit 3c446bc (not the release)
=======================================================================

This build passed everything but one ``--release`` run, whose failure showed a
fault in the top's 800 MHz configuration; release 2.0 was built again at the
commit that mends it (record ``2026-12-22-release-2.0.rst``). It was built from
a fresh clone of commit 3c446bc beside the project's
locked limits, with an empty build folder, on 15 cores::

   make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4

It took 111 minutes (16:45 to 18:36 UTC). It synthesized every level at the
900 MHz grade, built one layout per level (the partitions, then the top on
their views), ran the sign-off command on all six configurations, each in one
whole run with ``--record``, then the top's equivalence proof and ``make
checks`` for both grades::

   SIGNOFF PASS eou_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   equivalence of the top (make equiv-eou): EQUIVALENT, exit 0; scan_en held at 0, control rule off, the five partitions compared at their pins
   checks: 23 passed, 0 failed

``make`` ended without an error. The build changed one tracked file,
``runs/signoff.csv``, whose rows the sign-off runs wrote; it is committed as
the build wrote it.

Sign-off figures
----------------

From each run's ``report.json``. Setup is the slow corner's in the functional
mode, hold the worst of all corners and modes, IR drop the worst rail, power
the workload's at the run's clock (the top's includes every level).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup ps
     - Hold ps
     - IR drop
     - Power mW (typical corner)
     - Other
   * - ``eou_lane_900``
     - +38.1
     - +9.9
     - 0.39% (VSS)
     - 30.75
     - utilization 54.31%, 25,661 placed cells, cell area 4,478.6 um2
   * - ``eou_lane``
     - +102.0
     - +9.9
     - 0.35% (VSS)
     - 27.39
     - same layout
   * - ``eou_coalescer_900``
     - +42.6
     - +10.0
     - 0.51% (VDD)
     - 42.80
     - utilization 52.46%, 20,357 placed cells, cell area 2,901.8 um2;
       port-register skew 20.4 ps, clock skew 29.7 ps
   * - ``eou_coalescer``
     - +122.5
     - +10.0
     - 0.46% (VDD)
     - 38.12
     - same layout
   * - ``eou_900``
     - +8.6
     - +7.3 (shift, FF; +8.6 functional)
     - 1.46% (VSS)
     - 169.7
     - 12,275 placed cells, cell area 1,878.3 um2, 108,708 cells at all
       levels
   * - ``eou``
     - +57.6
     - +7.3
     - 1.45% (VSS)
     - 155.9
     - same layout

The coalescer at 900 MHz passes the port-register skew that failed the first
release attempt (60.7 ps at e85a2ce, record
``2026-12-22-release-2.0-attempt-1.rst``): its clock trunks are now routed
first, within 1.5 times their pins' box (Floorplan, Clock tree).

Project checks
--------------

``make checks``, 23 of 23 passed (one run for both grades, from the layouts
and the sign-off runs' netlists and parasitics):

- four-state reset simulation: 11 of 11 control outputs, 0 unknown samples in
  either reset order; step unit clock gate: 0 edges in 334 idle cycles;
- utilization 54.31% (lane) and 52.46% (coalescer), targets 54% and 52% within
  one point; widest channel 11.964 um (at most 12);
- spare cells 420 (21 clusters), 320 (16) and 240 (12);
- cells by Vt, from the DEFs: lane 25,661 (RVT 22,576, LVT 2,397, SLVT 688,
  2.68%), coalescer 20,357 (18,352, 1,453, 552, 2.71%), top 12,275 (9,768,
  1,591, 916, 7.46%); SLVT at most 32%;
- hold buffers 1,299 (1.95% of cell area), 645 (1.44%) and 218 (0.99%);
  under 10%;
- scan shift through every chain: 4 of 1,765 to 1,766 flops in a lane, 4 of
  896 in the coalescer, 24 chains and 34,537 flops at the top, 0 failing;
- clock tree, flat, both grades (the layout is one): ``clk`` insertion 442.0 ps
  slow and 297.7 ps fast (595 ps), skew 65.5 and 61.8 ps (100 ps);
  ``clk_ctrl`` 410.3 and 244.6 ps (714 ps), skew 7.4 and 7.2 ps; taps 10.5 ps
  apart slow and 8.0 ps fast (20 ps);
- flat timing, functional mode: setup +14.0 ps slow at 900 MHz and +63.0 ps at
  800 MHz, hold +15.8 ps slow and +9.3 ps fast; shift mode hold +18.9 and
  +9.3 ps; no violation in any mode or corner at either grade (excerpts
  ``2026-12-22-release-2.0-flat-timing-eou-900.rst`` and ``-800.rst``);
- budget sides: no non-scan partition port with a negative side at either
  grade; the least side is the top's on the lane's ``wr_req_kind``, +33 ps at
  900 MHz, and the lane's on ``wr_last``, +89 ps at 800 MHz.

Release runs
------------

``signoff run signoff/NAME.toml --release`` then ran on the same layouts, each
with its own ``--out``, the partitions with ``-j 4`` while the top's recorded
runs went on, the tops with ``-j 6`` while ``make checks`` ran::

   SIGNOFF PASS eou_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_coalescer_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_coalescer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL eou (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail power_mw: 151.19, recorded as 155.87 (within 3.12)

The top's 800 MHz run recorded 155.87 mW in ``make signoff`` and measured
151.19 mW with ``--release``. Its power notes show why: the recorded run
counted each coalescer "with the 42.8 mW of its own run", the coalescer's
900 MHz figure, and each lane with its 800 MHz 27.39 mW; the release run
counted the coalescer at 38.12 mW. ``signoff/eou.toml`` named no report for its
partitions, and sign-off then takes a block's run from under ``build/signoff``,
where both grades' runs of each partition lie; its levels check read the
coalescer's 900 MHz verdict too. ``signoff/eou_900.toml`` names its reports.
Commit de1f9e7 names the 800 MHz reports in ``signoff/eou.toml``; a run of
``power,levels`` alone on this build with that file counted the coalescer at
38.12 mW, 151.19 mW in all, and read ``build/signoff/eou_coalescer/report.json``
for its level. The top's IR drop at 800 MHz in this build (1.45%) was also
computed with the coalescer's 900 MHz power.

Hand-off
--------

``make handoff`` gathered 36 files from the same build (with ``SHA256SUMS``): for each level the
GDS, abstract LEF, Liberty at slow, typical and fast, routed netlist, SPEF of
the slow and fast corners, and the constraints of both grades
(``LEVEL_900_func.sdc``, ``LEVEL_800_func.sdc``, ``LEVEL_shift.sdc``), with
the verdicts of all six configurations (PASS each) and the commit file::

   commit 3c446bcf2b04ad00945ce8832c4d74a6ff735231
   changed by the build: runs/signoff.csv

GDS checksums (SHA-256)::

   3e51145812aa114f28b5d30f25cbc04af7ea9cc174a39aaf148859b50eb920fc  eou_lane/eou_lane.gds
   5acf826eb3b62d0dda4d6e8749077aa4086a1258832f359b8c28477eb9b6d3ab  eou_coalescer/eou_coalescer.gds
   82c155b40eac8b26907347719d8905feff81c02b3c5b609106f8f1931c2a24cd  eou/eou.gds

``make picture`` drew ``doc/images/eou_spares.png`` from the top's GDS, and
``make reports`` wrote the tables of the budget and clock tree documents and
the flat timing and clock tap excerpts of both grades (renamed here from the
dated names that the script gives).

Release 1.2's cell mix
----------------------

Release 1.2 recorded only its SLVT share. For the before-and-after table, its
partitions and top (release 1.1's layouts, which release 1.2 keeps cell for
cell) were rebuilt from 8425e68 in a separate clone with the same thread
counts (``make -j2 synth layout layout-eou``); the top's DEF came back equal
to release 1.1's (SHA-256 ``d785072e...``). The project's Vt count on those
DEFs: lane 26,722 cells (RVT 23,379, 87.49%; LVT 2,442, 9.14%; SLVT 901,
3.37%), coalescer 20,143 (17,680, 87.77%; 1,468, 7.29%; 995, 4.94%), top
12,668 (10,262, 81.01%; 1,556, 12.28%; 850, 6.71%).
