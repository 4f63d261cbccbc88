Hold at the tops' memory inputs against the unit's mean clock arrival
=====================================================================

The build of c525728 (record ``2026-12-23-row-store-and-resets.rst``) left two
things open at the tops: flat hold of the 32-row top missed by 3.4 ps in the
shift mode at the slow corner, and ``eou64_900``'s sign-off run had been killed
when memory ran out. This record covers the mend of the first, the new layouts
of both tops, and the four top-level sign-off runs on them. The partitions'
layouts and sign-off runs are those of c525728, since nothing that they read
has changed.

Cause
-----

The miss was one path, from ``m_axi_awready`` to ``u_axi_write.in_flight_q[1]``.
The top's constraints count the memory and gradient inputs from the register
that ``at_mean_arrival`` picks, and at the top, which is timed on the
partitions' views, that is a register of the top near the mean of the top's
own registers. Flat timing counts them from the register nearest the mean over
every register of the unit, most of which are in the partitions, whose
registers the top's tree is aimed before (``clock_register_lead``). Launch
clock of the port, read from the reports of the c525728 layout at the slow
corner (ps):

.. list-table::
   :header-rows: 1

   * - Top
     - Mode
     - Flat timing
     - Top's own sign-off
     - Gap
   * - ``eou``
     - functional
     - 369.0
     - 389.4
     - 20.4
   * - ``eou``
     - shift
     - 362.8
     - 389.2
     - 26.4
   * - ``eou64``
     - functional
     - 393.7
     - 399.8
     - 6.1
   * - ``eou64``
     - shift
     - 388.2
     - 397.1
     - 8.9

At the fast corner the references lay within 1.2 ps (244.2 and 245.8 against
243.0 ps in the 32-row top). The top's routed repair, with its margin of
10 ps in the top's own view, therefore left the path at +2.8 ps (functional)
and -3.4 ps (shift) in flat timing, while the top's own sign-off had it at
about +23 ps.

Fix
---

Commit b495241: the top's ECO stage holds the memory and gradient inputs
(245 ports) as arriving ``port_hold_lead`` before the top's reference while it
repairs hold on the extracted wires (``hold_inputs_to_unit_mean`` in
``flow/eou/budgets.tcl``). The lead is the largest gap above, rounded up:
27 ps in the 32-row top and 9 ps in the derivative. Nothing else in the flow
changed, and sign-off and flat timing read the constraints as they are.

Layout runs
-----------

``make layout-eou layout-eou64 LAYOUT_THREADS=6`` in the main tree. The
stages before the ECO gave byte-identical databases to those of c525728 (the
32-row top's stages 1 to 4 compared by SHA-256), since the flow repeats
exactly at this thread count. In the ECO stage's own view (900 MHz
constraints, partitions at their budgets):

- ``eou``: 358 ends missed hold with the lead; the first round (307 hold cells)
  was undone because it cost setup, the second was kept at setup +1.9 ps and
  hold +0.2 ps, and the stage ended short of its 10 ps hold target. Setup
  after the finishing stage: +0.3 ps in that view.
- ``eou64``: 163 ends missed hold; rounds 1 and 3 were kept, at setup
  +11.2 ps and hold +10.2 ps.

Trial checks on these layouts before the whole runs: ``signoff run
signoff/eou_900.toml --only parasitics,slack`` gave setup +5.8 ps and hold
+9.5 ps, and ``eou64_900`` +21.4 and +8.7 ps; ``make check-flat-timing-900``,
``-800`` and ``check-flat-timing-eou64-900`` read those runs' netlists and
parasitics and passed.

Sign-off
--------

``make signoff-eou_900 signoff-eou signoff-eou64_900 signoff-eou64`` (``-j 8``
or ``-j 7``), two runs at a time, each in one whole run with ``--record``, with
nothing else large beside them::

   SIGNOFF PASS eou_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the six partition runs of c525728, all ten configurations have given
``SIGNOFF PASS`` on the layouts that now stand. ``make equiv-eou`` and ``make
equiv-eou64`` each gave ``Verdict: EQUIVALENT (exit 0)`` on the new routed
netlists.

.. list-table::
   :header-rows: 1

   * - Top
     - Setup 900 / 800 MHz
     - Hold
     - Power 900 / 800 MHz
     - IR drop 900 / 800 MHz
     - Placed cells, cell area
     - Mutants, all and control
   * - ``eou``
     - +5.8 / +54.8 ps (c525728: +22.6 / +71.6)
     - +9.5 ps (+7.8)
     - 128.85 / 114.83 mW
     - 1.00% / 0.89%
     - 13,029, 1,916.1 um2
     - 86.7%, 95%
   * - ``eou64``
     - +21.4 / +70.4 ps (not run / +68.3)
     - +8.7 ps (+4.4)
     - 173.37 / 154.50 mW
     - 0.91% / 0.82%
     - 13,255, 1,960.6 um2
     - 90.0%, 100%

The 32-row top paid for the lead in its own setup at 900 MHz: the routed
repair put a hold cell of 106 ps (``HB4xp67``) on ``m_axi_awready``'s path to
``u_axi_write.u_aw_queue.write_pointer_q``, whose setup and hold rest on the
same port, and that path is now the top's worst at +5.8 ps in its own view
(+26.1 ps in flat timing, which counts the port from the earlier reference).

Project checks
--------------

``make checks`` then ran alone on the same layouts: ``checks: 43 passed, 2
failed``. The misses are the lanes' utilization, as at c525728, and stay in
``signoff/pending``::

   layout_metrics utilization eou_lane: MISS
   layout_metrics utilization eou64_lane: MISS

Figures of the tops from that run (900 / 800 MHz where the grade matters):

.. list-table::
   :header-rows: 1

   * - Check
     - ``eou``
     - ``eou64``
   * - Flat setup, slow, functional
     - +19.2 / +73.4 ps
     - +19.2 / +71.1 ps
   * - Flat hold, worst of modes and corners
     - +9.5 ps (functional, fast)
     - +9.6 ps (functional, fast)
   * - Flat hold, shift mode, slow
     - +27.0 ps
     - +27.0 ps
   * - Flat hold of the top's own paths, shift mode, slow
     - +34.7 ps (-3.4 ps at c525728), ``m_axi_awready`` to
       ``u_axi_write.u_aw_queue.store_count_q[0]``
     - +35.6 ps (+13.5 ps at c525728)
   * - Clock skew, slow / fast
     - 97.0 / 71.5 ps
     - 77.7 / 69.7 ps
   * - Insertion, slow; through the divider
     - 475.7 ps; 434.9 ps
     - 469.7 ps; 444.6 ps
   * - Tap spread, slow / fast
     - 11.7 / 9.5 ps
     - 9.7 / 8.3 ps
   * - Spare cells
     - 220, 1.72% of 12,809 other cells
     - 220, 1.69% of 13,035
   * - SLVT share; hold-buffer area
     - 11.35%; 2.57%
     - 12.70%; 1.70%

Every partition pin kept both sides of its budget at both grades
(``check-budget-sides``).

Not run: ``signoff run --release``, ``make reports``, ``make handoff``, a
fresh-clone build, and CI at this commit.
