Release 1.1 build
=================

The release 1.1 candidate was built from a fresh clone of commit 9322495 beside
the project's locked limits, with an empty build folder, on 15 cores::

   make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4

It took 78 minutes. It synthesized every level, laid out both partitions side
by side with their spare cells, wrote their views, laid out the top, ran the
sign-off command on each level in one whole run with ``--record``, and then
``make checks``. Every level gave ``SIGNOFF PASS``; three of the project's 20
checks missed, so ``make signoff`` ended with an error::

   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1854 s
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   MISS: check-utilization-eou_lane
   MISS: check-flat-timing
   MISS: check-budget-sides
   checks: 17 passed, 3 failed

The three misses, each in ``signoff/pending`` under ``checks:``:

- ``check-utilization-eou_lane``: the lane fills 55.0002% of its core, with
  its 420 spare cells (54.63% without them), against 54% within one point.
- ``check-flat-timing``: flat setup at the slow corner in the functional mode
  is -3.8 ps on one path, from ``m_axi_wready`` through four gates to the
  enable of the write queue's head clock gate. The top's own sign-off gives
  that path +25.4 ps: flat timing counts the port's 812 ps from the mean clock
  arrival over every register of the unit (415.7 ps), the top's from its own
  registers, and the clock gate is clocked at 230 ps, before its tree. Every
  other figure of the check passed: hold +24.9 ps (slow) and +5.8 ps (fast),
  the shift mode +3.8 ns setup and +10.2 ps hold at worst.
- ``check-budget-sides``: the top's side of six lane outputs is negative in
  flat timing (``wr_req_kind`` -53 ps, ``stat_update`` -58 ps, four more by 8
  to 25 ps); the lane's side of every port holds, and so does the coalescer's
  at every port; the flat slack of each port is positive. The top's own paths
  slowed against release 1.0, with about 3,060 more slew buffers from the
  design-rule repair run with ``test_mode`` free and the routing blockages
  over the partitions.

``lock`` passed at every level. ``record`` is not applicable in a run that
writes the figures; ``runs/signoff.csv`` holds those of this build. The top's
figures were written once before the whole runs, from the same layout, by a
run of its own (``--only size,placement,routing,power,slack,exceptions,
constrained --record``, then ``--only power --record`` once both partitions'
runs had given their powers), so that the top's ``--release`` run could go
beside ``make signoff``; the whole run wrote the same figures again.

``signoff run signoff/NAME.toml --release`` on the same layouts, the
partitions with ``-j 3`` and the top with ``-j 6``, beside the recorded runs.
Each compared its figures with ``runs/signoff.csv`` (``record``), and all lay
within their 2% (19 of 19 items at the top)::

   SIGNOFF PASS eou_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_coalescer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make reports`` wrote the tables of the budget and clock tree documents from
this build and the excerpts ``runs/2026-12-21-release-1.1-flat-timing-eou.rst``
and ``runs/2026-12-21-release-1.1-clock-taps-eou.rst``; ``make picture`` drew
``doc/images/eou_spares.png`` from its GDS. ``make handoff`` was not run for
1.1, since the build is not a release. CI (``.ci/run`` in a fresh clone with an
empty home folder) passed 13 of 13 steps at commit 9322495 in 611 s.

Before this build, two candidates stopped in the top's routing stage: at
b4b40ac and c33309e, with the cut layers V3 to V5 blocked over the partitions
alone, the router left over 1,900 violations over the coalescer and the
extraction refused the shorts. The fix at 9322495 adds the blockage of M2 to
M5 beyond a 0.2 um rim.

.. list-table:: Sign-off figures of the build
   :header-rows: 1

   * - Figure
     - ``eou_lane``
     - ``eou_coalescer``
     - ``eou``
   * - Setup slack, SS (ps)
     - +62.1
     - +69.7
     - +25.4
   * - Hold slack, worst corner (ps)
     - +10.1
     - +10.2
     - +2.8
   * - Placed cells, spares included
     - 27,337
     - 20,006
     - 15,916
   * - Spare cells (clusters)
     - 420 (21)
     - 320 (16)
     - 240 (12)
   * - Utilization, with spares / without
     - 55.00% / 54.63%
     - 52.09% / 51.77%
     - 76.33% (partitions as macros)
   * - Die area (um2), goal
     - 14,165, at most 14,200
     - 12,387, at most 12,400
     - 94,984, at most 95,000
   * - Power at the workload, typical corner (mW)
     - 27.4
     - 37.9
     - 151.5, all levels
   * - Static IR drop, worst rail
     - 0.32%
     - 0.57%
     - 1.81%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 19 of 20
   * - Clock skew (sign-off, ps)
     - 47.9
     - 31.4
     - 26.9

From ``make checks``: SLVT 2.55%, 3.73% and 7.89% of the cells; hold buffers
4.12%, 2.01% and 0.95% of the cell area; the widest channel 11.964 um; scan
shift through all 24 chains (34,535 flip-flops, none of the 224 spare
flip-flops on a chain); the five clock taps within 13.0 ps (slow) and 10.4 ps
(fast); insertion 442.1 ps on ``clk`` and 370.0 ps on ``clk_ctrl``; skew 94.3
ps (slow) and 84.2 ps (fast); the spares of every level as planned, every
logic cell within 20.5, 21.2 and 51.1 um of a cluster.
