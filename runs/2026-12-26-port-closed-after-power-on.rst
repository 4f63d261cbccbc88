The register port's first access after power-on
=================================================

After power-on the register port took an access at the second ``clk_ctrl``
edge (C2), while ``RATE``, ``EPSILON`` and the table bases were still in reset
and the response valids were still held low. With both resets released before
``clk_ctrl`` starts, a master that drove a write of ``RATE`` from C1 had it
taken at C2, where ``u_config_reset_sync`` loaded ``RATE``'s reset value over
it, and its B was set at C2 and cleared at C3 without being shown, since
``u_ctrl_valid_reset_sync`` held ``s_axil_bvalid`` low through C3. A read lost
its R the same way, and the port then took the next access while the first
response was still owed. This record covers the mend, the new test, the new
layouts of both tops and the sign-off runs, all made from an empty build
folder.

Cause and fix
-------------

Since d80cf21 the sampling stages of the clocked synchronizers run on
``clk``. At power-on ``clk_ctrl`` is stopped while the resets rise, so those
stages read released before its first edge, and the output stages of
``u_ctrl_reset_sync`` and ``u_core_reset_ctrl_sync`` released at C1. The port
opened there, one edge before ``u_config_reset_sync`` (two stages on
``clk_ctrl`` from ``rst_n | ctrl_rst_n``) and two before
``u_ctrl_valid_reset_sync`` (three stages from ``ctrl_rst_n``).

Commit 2fe5ab6 adds ``config_reset_n`` to the term that opens the port in
``eou_regs``. It asserts at once only while both resets are low, when every
AXI4-Lite ready and valid is low anyway, and releases at a ``clk_ctrl`` edge,
so the readies still change only at ``clk_ctrl`` edges while the master is out
of reset. With both resets rising before C1 the readies rise at C2 and the
first access is taken at C3, where the valid synchronizer releases and the
configuration registers are out of reset. A reset that rises after
``clk_ctrl`` has started, and every reset of one domain alone, gives the
edges that it gave before. ``check-reset-edges`` and ``check-fourstate``
pass at both tops on the new RTL.

The new term lengthens the test-mode bypass path from ``rst_n`` and
``ctrl_rst_n`` to the readies by the OR gate of the power-on condition.
Synthesis estimated it 22 ps short of the 222 ps that the reset bound leaves
before the readies' output budget, without wires. The routed tops meet it:
+62.7 ps in the 32-row top's routed stage, and +33.6 ps in the derivative's
flat timing at 900 MHz.

Test
----

Commit c46849b adds five power-on resets to the start of the ``control_reset``
run: both resets released together, ``ctrl_rst_n`` two cycles ahead,
``rst_n`` two cycles ahead, and each one cycle ahead. Both resets are held
for 32 ``clk`` cycles and released half a cycle after a ``clk`` edge. The
register master offers a write and a read of ``RATE`` from the first
``clk_ctrl`` edge, with BREADY and RREADY high from the edge after each
handshake. Each transfer must be taken by the fourth ``clk_ctrl`` edge after
the later reset rises and answered, and ``RATE`` must then read back the
value written. The test was written from the interface and the fault's
description, not from the RTL. On the RTL before the mend the run fails with
20 errors (the bench's limit, reached after the fifth case) at both tops with
both simulators; in the simulator at the 32-row top::

   BENCH FAIL cycle 164: register write to 08 not finished after 64 control cycles (AW taken, W taken, no B)
   BENCH FAIL cycle 164: register read of 08 not finished after 64 control cycles (AR taken, no R)
   BENCH FAIL cycle 165: write and read of RATE at the first clk_ctrl edge after power-on, both resets released together: no B response to the write and no R response to the read
   BENCH FAIL cycle 171: write and read of RATE at the first clk_ctrl edge after power-on, both resets released together: register 08 reads 3c23d70a, written 3ceadf72

With the mend every transfer is taken at the third ``clk_ctrl`` edge after
the release and answered, and the run passes at both tops with both
simulators, with seeds 1 to 4 and at the 900 MHz period. ``make sim`` passed
48 of 48 runs at c46849b. In a trial on the old RTL, leads of three cycles or
more passed, so the case finds the fault only with the resets released
within about two ``clk`` cycles of each other, as its five orders are.

Layout
------

The build folder was empty, so every level was synthesized and laid out
again with ``make layout`` and ``make layout-eou layout-eou64`` at 6 layout
threads. The partitions read none of the changed RTL; their sign-off figures
came out as recorded for c525728, and ``runs/signoff.csv`` did not change for
them. Trial sign-off timing at 900 MHz on the new tops gave setup +5.2 ps and
hold +8.7 ps in the 32-row top, +15.4 ps and +6.4 ps in the derivative.

Sign-off
--------

Each of the ten configurations in one whole run with ``--record``: the
32-row lane's two with ``-j 4``, the other four partition runs at once with
``-j 3``, then the 32-row top's pair with ``-j 5`` and the derivative's with
``-j 3``::

   SIGNOFF PASS eou_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

At the tops (before: 1c185fb):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup 900 / 800 MHz
     - Hold
     - Power 900 / 800 MHz
     - Cells from synthesis, own
     - Mutants, all and control
   * - ``eou``
     - +5.2 / +54.2 ps (+7.8 / +56.8)
     - +8.7 ps (+7.2)
     - 129.12 / 115.07 mW (129.15 / 115.10)
     - 7,729 (7,740)
     - 26 and 19 of 30 and 20 (the same)
   * - ``eou64``
     - +15.4 / +61.6 ps (+17.9 / +60.7)
     - +6.4 ps (+5.8)
     - 173.36 / 154.49 mW (173.39 / 154.52)
     - 7,698 (7,915)
     - 27 and 20 of 30 and 20 (the same)

The 32-row top's worst setup path still runs from ``m_axi_wready`` into the W
queue; the derivative's runs from ``u_axi_write.b_error_q`` into the counters.
Both worst holds are at the fast corner, into link stages. ``make equiv-eou``
and ``make equiv-eou64`` gave ``Verdict: EQUIVALENT (exit 0)``.

Project checks
--------------

``make checks`` passed 42 of 45. Two misses are the lanes' utilization
(59.73% and 57.45%), as before. The third is new: the derivative's flat
timing at 900 MHz misses setup at the slow corner by 15.6 ps at seven
endpoints, all top registers of the AXI4 master fed from the memory port's
inputs (``m_axi_wready`` into ``u_axi_write.aw_ahead_q[1]`` the worst)::

   FIGURE flat_setup_wns_ns func slow -0.0156 tns -0.0526 violations 7
   FIGURE flat_group_slack_ns func slow top setup -0.0156

Flat timing counts the memory inputs from the mean clock arrival over every
register of the unit, 455.0 ps at the slow corner, while the top's sign-off
counts them from its own registers' mean, 419.2 ps, where the same path has
+20.2 ps. The clock tree stage had put the top's registers' mean at
465.9 ps on global-route wires, against 444.8 ps for the partitions' registers
(its aim is 34 ps later, for what routing takes off the top's tree); in the
routed layout the register that the top's constraints count from stands at
419.2 ps, so the top's registers now sit well before the unit's mean. Hold is met flat
(+6.8 ps), and the derivative's flat timing at 800 MHz passes (+33.4 ps). The
32-row top passes flat at both grades: +9.8 / +58.8 ps of setup and +8.7 ps
of hold. Its flat clock skew at the slow corner is 91.3 ps (96.5 before), the
derivative's 85.1 ps, against the limit of 100.

``.ci/run`` passed 24 of 24 in a fresh clone of c46849b with no home folder,
in 791 s.

ECO of the derivative's top
---------------------------

Commit fb6d084 lets the tops' ECO stage count the memory inputs' late arrival
from a reference later than the top's own, by a setting (``port_setup_lag``)
that is 36 ps for the derivative, the gap measured above, and 0 for the
32-row top. The stage reads the inputs' budget from the functional
constraints and moves it before the routed repair, as it already moved their
early arrival for hold. A trial of the stage on the routed database of
c46849b showed the cause and the reach::

   eco: memory inputs' late arrival counted 36 ps after the top's reference
   worst slack max -18.57
   worst slack min -1.56
   ...
   worst slack max 12.13
   worst slack min 4.07

``make layout-eou layout-eou64`` then ran again. The 32-row top's stages gave
the same databases, DEF, netlist and views byte for byte; its GDS was merged
again from the same DEF and differs from the signed-off one only in the time
stamps that the merge writes (two merges of one DEF differed in 1,830 bytes
of 107 MB, in six-byte groups), so its sign-off runs of c46849b stand. The derivative's stages up to routing repeated too,
and its ECO stage (12 minutes) gave the same figures as the trial. Its two
sign-off runs, with ``-j 7`` side by side (49 minutes)::

   SIGNOFF PASS eou64_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Derivative's top
     - c46849b
     - fb6d084
   * - Setup 900 / 800 MHz
     - +15.4 / +61.6 ps
     - +8.5 / +61.6 ps
   * - Hold
     - +6.4 ps
     - +6.8 ps
   * - Flat setup 900 / 800 MHz
     - -15.6 / +33.4 ps
     - +8.5 / +61.0 ps
   * - Flat hold
     - +6.8 ps
     - +7.2 ps
   * - Flat clock skew, slow
     - 85.1 ps
     - 84.8 ps
   * - Power 900 / 800 MHz
     - 173.36 / 154.49 mW
     - 173.36 / 154.49 mW
   * - SLVT share, hold-buffer area
     - 9.65%, 1.35%
     - 9.79%, 1.37%

The worst setup path at 900 MHz is now ``u_axi_write.b_error_q`` into the
counters, at +8.5 ps; the memory inputs' flat paths have the repair's margin.
``make equiv-eou64`` gave ``Verdict: EQUIVALENT (exit 0)``, and the
derivative's flat timing, clock tree and budget sides at both grades, and
its spares, SLVT, hold-buffer, channel and scan checks, passed. ``make
checks`` was not run whole again, and the lag is a figure measured on one
layout, which the flow does not measure itself.

Not done here: release 3.0, ``make reports`` and the hand-off, and a new
measure of the tops' port-hold lead on these layouts.
