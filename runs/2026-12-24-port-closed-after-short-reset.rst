The register port after a control reset shorter than a clk_ctrl period
=======================================================================

After a ``ctrl_rst_n`` pulse low across one ``clk`` edge that is not a
``clk_ctrl`` edge, the register port took the released master's first access
and the control domain's reset then dropped it. With E0 to E4 consecutive
``clk_ctrl`` edges and the pulse between E0 and E1, a master that drove from E1
had its AW and W, or its AR, taken at E2, where the readies were still high.
The synchronized reset asserted only after E2, so at E3 it cleared the write's
B, the read's R or a held AW. A write got no B, a read no R, and a write whose
W came later was paired with the next write's AW. This record covers the mend,
the new test, the new layouts of both tops and the sign-off runs of every
configuration that the change reaches.

Cause and fix
-------------

Each clocked synchronizer (``u_ctrl_reset_sync`` for ``ctrl_rst_n`` and
``u_core_reset_ctrl_sync`` for ``rst_n``) had its capture flip-flop and both
stages on ``clk_ctrl``. Its first stage sampled the pulse at E1 and its second
at E2, so the port was closed only from E3, one edge after the master could be
taken. With two stages on ``clk_ctrl`` edges the pulse cannot be known before
E2; closing the port at E2 from the first stage alone would feed a stage that
can still be settling into the handshake logic.

Commit d80cf21 moves the capture flip-flop and the sampling stage to ``clk``
and keeps the output stage on ``clk_ctrl``. The sampling stage reads the pulse
at the ``clk`` edge inside it, and the output stage takes that at E1, one
``clk`` cycle later, so the synchronizer still has a full ``clk`` cycle for the
first stage to settle and its output still changes only at ``clk_ctrl`` edges.
The readies are then low at E2, the port's state is cleared there, and the
readies rise again at E2, so the first access is taken at E3 and answered. The synchronized reset asserts at the first ``clk_ctrl`` edge after
the first ``clk`` edge at which the reset reads low: for a reset that falls
in the first ``clk`` cycle after a ``clk_ctrl`` edge that is one
``clk_ctrl`` edge earlier than before, also for a long reset, and the reset
table gives the new edge. The
valid synchronizer has three stages, one edge after the response registers are
cleared. A pulse that is low across no ``clk`` edge can go unseen by the
sampling stage, so the interface now gives a least reset length of one ``clk``
cycle and 0.2 ns; that margin is reasoned from the setup and removal times of
the flip-flops, not measured. The same mend applies to ``rst_n``'s clocked
synchronizer, which closes the port one edge earlier under a core reset.

A directed simulation of the clock root alone (outside the tree) gave these
edges for pulses of one ``clk`` cycle: falling 0.625 ns after a ``clk_ctrl``
edge E0, the synchronized reset is low from E1 to E2 and the valids are let
through after E3; falling 1.5 ns after E0, it is low from E2 to E3 and the
valids after E4. ``check-reset-edges`` passes at both tops (no ready or gate
enable changes off a ``clk_ctrl`` edge, 34 resets).

Test
----

Commit 1c185fb adds three pulses to the ``control_reset`` run, each followed
by an access that the register master offers from E1, as AXI allows: a write
of ``RATE`` with AW and W together, a read of ``RATE``, and a write of
``RATE`` whose W comes three edges after its AW, followed by a write of
``EPSILON`` offered while the first B is owed. The test was written from the
interface and the fault's description, not from the RTL. On the RTL before
the mend it fails with 8 errors at both tops with both simulators; in the
simulator at the 32-row top::

   BENCH FAIL cycle 390: write of RATE at the first clk_ctrl edge after a one-cycle control reset: no B response
   BENCH FAIL cycle 550: read of RATE at the first clk_ctrl edge after a one-cycle control reset: no R response
   BENCH FAIL cycle 710: writes of RATE and EPSILON from the first clk_ctrl edge after a one-cycle control reset: 1 of 2 B responses
   BENCH FAIL cycle 722: writes of RATE and EPSILON from the first clk_ctrl edge after a one-cycle control reset: register 0c reads 3d0dc360, written 3456bf95

With the mend the run passes at both tops in both simulators, with seeds 1 to
4 and at the 900 MHz period; every access is taken at E3.

Layout
------

The partitions read none of the changed RTL, so their layouts are those of
c525728. The benches of the coalescer's and the derivative lane's sign-off
configurations simulate the whole unit, so those four configurations were run
again; the 32-row lane's own port bench reads none of the changed files, and
its runs of 4664c3f stand. Both tops were synthesized and laid out again with
``make layout-eou layout-eou64 LAYOUT_THREADS=6`` (22 minutes side by side).
The tops' ECO stage found no feed-through buffer to take out in either.
Trial sign-off timing runs (``--only parasitics,slack``) at 900 MHz gave
setup +7.8 ps and hold +7.2 ps in the 32-row top and +17.9 ps and +5.8 ps in
the derivative.

Sign-off
--------

Each configuration in one whole run with ``--record``: the four partition
runs at once with ``-j 3``, then the tops two at a time with ``-j 7``::

   SIGNOFF PASS eou_coalescer_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tops' ``levels`` check read the 32-row lane's runs of 4664c3f and
passed. The partitions' figures are within the recorded tolerance and did not
change in ``runs/signoff.csv``. At the tops (before: 4664c3f):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup 900 / 800 MHz
     - Hold
     - Power 900 / 800 MHz
     - Cell area
     - Mutants, all and control
   * - ``eou``
     - +7.8 / +56.8 ps (+7.8 / +55.6)
     - +7.2 ps (+10.5)
     - 129.15 / 115.10 mW (129.12 / 115.07)
     - 1,923.6 um2 (1,982.4)
     - 26 and 19 of 30 and 20 (the same)
   * - ``eou64``
     - +17.9 / +60.7 ps (+4.2 / +62.7)
     - +5.8 ps (+1.7)
     - 173.39 / 154.52 mW (173.35 / 154.48)
     - 1,905.7 um2 (1,906.1)
     - 27 and 20 of 30 and 20 (the same)

The 32-row top's worst setup path runs from ``m_axi_wready`` into the W
queue, and its worst hold is on the shift mode's fast corner. The
derivative's worst setup path is still ``scan_in[6]`` into the coalescer, and
its worst hold runs from ``u_regs`` into ``u_regs_core`` at the fast corner.
``make equiv-eou`` and ``make equiv-eou64`` gave ``Verdict: EQUIVALENT (exit
0)``. ``make checks``, run beside the tops' 800 MHz runs, passed 43 of 45; the
misses are the lanes' utilization (59.73% and 57.45%), as before. Flat timing:
the 32-row top +15.6 / +64.6 ps of setup and +8.1 ps of hold, the derivative
+19.2 / +60.7 ps and +5.8 ps (both holds in the functional mode at the fast
corner). The clock skew of the 32-row top, flat at the slow corner, is
96.5 ps against the limit of 100. ``make sim`` passed all 48 runs at 1c185fb,
and ``.ci/run`` passed 24 of 24 in a fresh clone of 1c185fb with no home
folder, in 958 s beside two top runs.

Not done here: release 3.0 itself, the hand-off and ``make reports``, and a
new measure of the tops' port-hold lead on these layouts.
