Release build
=============

Release 1.0 was built from a fresh clone of commit 62c2677 beside the project's
locked limits, with an empty build folder, on 15 cores::

   make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4

It synthesized every level, laid out both partitions side by side, wrote every
level's views, laid out the top, ran the sign-off command on each level in one
whole run with ``--record``, and then ``make checks``. Every level gave
``SIGNOFF PASS`` and every check of the project's own passed::

   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: 16 passed, 0 failed

``lock`` passed at every level: the configurations include the locked limits
unchanged, with the outline goals of the RTL freeze. ``record`` is not
applicable in a run that writes the figures; the figures written equal those
committed before for the partitions and add the top's. ``runs/signoff.csv``
holds them.

Then, on the same layouts, ``signoff run signoff/NAME.toml --release`` at each
level, the partitions with ``-j 3`` and the top with ``-j 8``::

   SIGNOFF PASS eou_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_coalescer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the lane testbench does not count for mutants, so the lane's
score there is 26 of 30 (``mutants all pass 86.667 % (at least 85)``), against
28 of 30 in the recorded run. The release runs also compared every figure with
``runs/signoff.csv`` (``record``), and all lay within their 2%.

``make reports`` then wrote the flat timing and clock tap excerpts beside this
record and the tables of the budget and clock tree documents, and ``make
handoff`` gathered 33 views, 11 for each level, with the verdicts (PASS at all
three) and the commit ``62c2677a1bf5-dirty``: the checkout then held the
figures that the runs had written into ``runs/signoff.csv`` and the tables that
``make reports`` had written, and nothing else.

CI (``.ci/run`` in a fresh clone with an empty home folder) passed 12 of 12
steps at commit 60ba25e, which differs from 62c2677 only in records and
tables, in 761 s beside the top's release run, and ``make model`` passed
there too.

.. list-table:: Sign-off figures of the release build
   :header-rows: 1

   * - Figure
     - ``eou_lane``
     - ``eou_coalescer``
     - ``eou``
   * - Setup slack, SS (ps)
     - +49.1
     - +44.7
     - +55.6
   * - Hold slack, worst corner (ps)
     - +8.8
     - +10.3
     - +4.8
   * - Die area (um2), goal
     - 14,165, at most 14,200
     - 12,387, at most 12,400
     - 94,984, at most 95,000
   * - Power at the workload, typical corner (mW)
     - 27.3
     - 37.9
     - 150.7, all levels
   * - Static IR drop, worst rail
     - 0.32%
     - 0.48%
     - 1.81% (VSS at the coalescer)
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 19 of 20

Every sign-off figure equals that of the earlier clean rebuild at c678bc5
and of the runs before it, so the flow repeats exactly at these thread
counts.

The commits after 62c2677 change only the README, documents, records and the
generated tables, none of which the build reads.

What was not run: the release build made no ECO, since nothing failed, and the
kit has no antenna rules. The drop analysis and the power figures rest on the
workload run's activity and on the SRAM powers of the specification.
