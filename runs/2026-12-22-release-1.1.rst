Release 1.1 build
=================

Release 1.1 was built from a fresh clone of commit 53d21d0 beside the project's
locked limits, with an empty build folder, on 15 cores::

   make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4

It took 74 minutes (2026-12-21 23:35 to 2026-12-22 00:49 UTC). It synthesized
every level, laid out both partitions side by side with their spare cells,
wrote their views, laid out the top, ran the sign-off command on each level in
one whole run with ``--record``, and then ``make checks``. Every level gave
``SIGNOFF PASS`` and every one of the project's 20 checks passed, so ``make
signoff`` ended with status 0::

   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1663 s
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   timing_reports flat: PASS
   budget sides: 0 non-scan ports with a negative side
   checks: 20 passed, 0 failed

``lock`` passed at every level. ``record`` is not applicable in a run that
writes the figures; ``runs/signoff.csv`` holds those of this build.

``signoff run signoff/NAME.toml --release`` then ran on the same layouts, the
partitions with ``-j 3`` beside the top's recorded run and the top with ``-j 6``
after it. Each compared its figures with ``runs/signoff.csv`` (``record``),
and all lay within their tolerances (19 of 19 items at the top)::

   SIGNOFF PASS eou_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_coalescer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make reports`` wrote the tables of the budget and clock tree documents from
this build and the excerpts ``runs/2026-12-22-release-1.1-flat-timing-eou.rst``
and ``runs/2026-12-22-release-1.1-clock-taps-eou.rst`` (renamed from the dated
names that the script gives); ``make picture`` drew ``doc/images/eou_spares.png``
from the top's GDS. ``make handoff`` gathered 33 files for the three levels
(GDS, abstract LEF, Liberty at slow, typical and fast, routed netlist, SPEF of
the slow and fast corners, both modes' SDC), with the verdicts ``PASS`` at each
level and the commit ``53d21d09a655-dirty``: the build's own sign-off runs had
written ``runs/signoff.csv`` in the clone. The GDS checksums (SHA-256)::

   d99ec5c76d773a1c91938a190e3abe4f299b07a868059f12a0b4c4d8b252b634  eou_lane/eou_lane.gds
   cbc3a1acb4867cd3b554a85244c642906db0b85430cbedfaefc2c8974cbd4e5b  eou_coalescer/eou_coalescer.gds
   40c9a7e0cc5ec0deb1fcba647e5366bdb77e43f903af11a37b83d53142a440da  eou/eou.gds

What changed from the release 1.1 candidate (commit 9322495, record
``runs/2026-12-21-release-1.1.rst``), whose three project checks missed:

- The top's layout flow holds every partition port at its budget from the
  clock tree on (``flow/eou/budgets.tcl``; Partition port budgets, Each side on
  its own).
- The top's register tree is aimed 28 ps after the partitions' registers on
  the global route, which routing took off it in the candidate (Clock tree,
  The top's register tree).
- The router's setup repair after the clock tree changes only the cells of
  failing paths, at every level (``tools/layout_hooks.tcl``,
  ``tools/top_hooks.tcl``). In the candidate its closing pass added 3,231
  buffers at the top's global route and upsized about 1,000 cells at each of
  the lane's clock-tree and routing stages, with setup already met.

The router's own check left 12 markers after the top's routing stage (the
candidate's build left 5): seven cuts against the temporary blockages over the
partitions, which come out once the routing is done, and five spacing markers
between a top wire and a partition's abstract at a partition pin. Sign-off's
routing check passed on the same layout (6 of 6 items), and so did the kit's
DRC deck on its GDS.

.. list-table:: Sign-off figures of the build
   :header-rows: 1

   * - Figure
     - ``eou_lane``
     - ``eou_coalescer``
     - ``eou``
   * - Setup slack, SS (ps)
     - +63.6
     - +97.9
     - +29.1
   * - Hold slack, worst corner (ps)
     - +8.7
     - +9.8
     - +5.0
   * - Placed cells, spares included
     - 26,722
     - 20,143
     - 12,668
   * - Spare cells (clusters)
     - 420 (21)
     - 320 (16)
     - 240 (12)
   * - Utilization, with spares / without
     - 54.66% / 54.30%
     - 52.17% / 51.85%
     - 76.03% / 76.00% (partitions as macros)
   * - Cell area (um2)
     - 4,527
     - 2,868
     - 1,924
   * - Die area (um2), goal
     - 14,165, at most 14,200
     - 12,387, at most 12,400
     - 94,984, at most 95,000
   * - Power at the workload, typical corner (mW)
     - 27.4
     - 37.9
     - 151.4, all levels
   * - Static IR drop, worst rail
     - 0.32%
     - 0.55%
     - 1.81%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 19 of 20
   * - Clock skew (sign-off, ps)
     - 62.0
     - 31.9
     - 23.4

Flat timing of the whole unit (``make check-flat-timing``, from the sign-off
runs' netlists and parasitics): setup +37.4 ps at the slow corner and +142.3
ps at the fast corner, hold +12.6 ps and +5.0 ps, in the functional mode;
setup +3.80 ns and hold +7.6 ps at worst in the shift mode. Clock: insertion
at most 462.5 ps (clk, slow) against 595 ps, skew 89.2 ps (slow) and 66.6 ps
(fast) against 100 ps, taps 11.7 ps apart at the slow corner and 9.4 ps at the
fast one against 20 ps. Scan shift passed through all 24 chains (34,535
flops).
