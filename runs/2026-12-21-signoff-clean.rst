Clean rebuild with make signoff
===============================

``make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4``
ran in a fresh clone of commit c678bc5 with an empty build folder, on 15 cores.
It synthesized every level, laid out both partitions side by side, wrote their
views, laid out the top, ran the sign-off command on each level in one whole
run with ``--record``, and then ``make checks``. It ended with status 0 after
4,583 s (76 minutes), of which the top's sign-off run took 43 minutes, most of
it in ``drc``.

::

   SIGNOFF PASS eou_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2606 s
   SIGNOFF PASS eou: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   checks: 15 passed, 0 failed

The clone lay outside the project's usual folder, so the sign-off command found
no locked limits beside it to compare (``lock`` not applicable); the limits
that it applied are the committed ones, which equal the locked copy. ``record``
is not applicable in a run that writes the figures. The written figures equal
the committed ``runs/signoff.csv`` for all three levels.

A first attempt at commit 0092ce3 stopped after synthesis, because the top
named the partitions' views by an absolute path that no rule built, and
``make layout`` did not build the partitions' GDS. Both rules were mended
(commits f08ac97 and c678bc5) before this run.

The layouts are the same as those of the earlier runs: every figure below equals
the one reported there, so the flow repeats exactly at these thread counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eou_lane``
     - ``eou_coalescer``
     - ``eou``
   * - Setup slack (ps)
     - +49.1
     - +44.7
     - +55.6
   * - Hold slack (ps)
     - +8.8
     - +10.3
     - +4.8
   * - Die area (um2), goal
     - 14,165, at most 14,200
     - 12,387, at most 12,400
     - 94,984, at most 95,000
   * - Power, typical corner (mW)
     - 27.3
     - 37.9
     - 150.7

The project's checks gave flat setup +44.7 ps and hold +25.4 ps at the slow
corner, hold +5.1 ps at the fast corner, taps 13.8 ps apart at the slow corner,
clock skew 83.6 ps at the fast corner and the scan shift through all 24 chains
(34,535 flip-flops).

A ``signoff run signoff/eou_lane.toml --release`` on the same lane layout
passed as well (``SIGNOFF PASS eou_lane: 28 passed``).
