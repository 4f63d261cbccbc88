A control reset between two clk_ctrl edges
==========================================

A ``ctrl_rst_n`` pulse that fell and rose between two ``clk_ctrl`` edges did
not reset the control domain. The register master, reset by the pulse, dropped
a write whose AW had been taken, while the slave kept it: the W of the next
write was taken at once, a B came before that write's AW, and ``EPSILON`` read
the ``RATE`` data. With ``FLUSH_DONE`` set the same pulse left ``STATUS`` at
0x3. This record covers the mend, the new layouts of both tops and the
sign-off runs of every configuration that the change reaches.

Cause and fix
-------------

Each clocked synchronizer (``u_ctrl_reset_sync`` for ``ctrl_rst_n`` and
``u_core_reset_ctrl_sync`` for ``rst_n``) sampled its raw reset at the first
stage on ``clk_ctrl`` edges only, which come on every second ``clk`` edge, so
a pulse between two of them was never sampled low. The asynchronous
synchronizer of the valids and the master did see it.

Commit 21d9aee puts a capture flip-flop in front of each clocked synchronizer.
The reset clears it at once and the first clock edge after the reset rises sets
it again, and the two stages behind it still change only at ``clk_ctrl``
edges. A pulse of any length therefore asserts the synchronized reset at the
second ``clk_ctrl`` edge after it falls, the same edge as before for a long
reset. The capture stage adds one edge to the release, so the AXI4-Lite ready
registers are now set during a reset: the readies still rise at the edge
where the synchronized reset releases, and a transfer is still taken at the
fourth ``clk_ctrl`` edge after the reset input rises. The valid synchronizer
gets four stages, so that a B left waiting by a short pulse is cleared before
the valids are let through again; with two it would have reappeared for one
``clk_ctrl`` cycle after the pulse. The edge at which the readies fall is
unchanged, so the reset table keeps its wording, and the interface now says
that a reset acts whatever its length.

Commit fc956c6 adds three one-cycle pulses to the ``control_reset`` run: a
write cut between its AW and W, then a write of ``RATE`` and reads of both
registers, a pulse with ``FLUSH_DONE`` set, and a pulse while a B waits. On the
RTL before the mend the run fails with 11 errors at both tops and with both
simulators, among them::

   BENCH FAIL cycle 55: register write to 08: B response before the write was taken (AW open, W taken)
   BENCH FAIL cycle 186: after a one-cycle control reset that cut a write to EPSILON: register 0c reads 3bfe0964, expected 322bcc77
   BENCH FAIL cycle 278: STATUS 00000003 after a one-cycle control reset from idle, expected 00000001
   BENCH FAIL cycle 311: after a one-cycle control reset that dropped a waiting B: bvalid 1 rvalid 0 with no register transfer open

With the mend all twelve runs of each top pass in Verilator and in the
simulator, and
``check-reset-edges`` passes at both tops.

Layout
------

The partitions read none of the changed RTL, so their layouts are those of the
attempted release build of c0eb78b (identical to c525728's). Their sign-off
benches simulate the whole unit, so all six partition configurations were run
again. Both tops were synthesized and laid out again with ``make layout-eou
layout-eou64 LAYOUT_THREADS=6``.

The 32-row top finished at setup +2.4 ps and hold +9.0 ps in the flow's
900 MHz view. The derivative finished at -4.0 ps, and a trial sign-off timing
run (``--only parasitics,slack``) gave -7.0 ps on one path, ``scan_in[6]`` to
``u_coalescer/scan_in[2]``. Against the layout of c0eb78b the path had lost
32 ps: 17 ps in the data path, where the routed repair had put a second buffer
(``rebuffer751``) behind the port buffer, 11 ps at the launch reference (the
top's register that the input delay counts from) and 4 ps at the capture
(the coalescer's tap 8 ps earlier, its setup 4 ps shorter). Slow corner, ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Port wire
     - Port buffer
     - Repair buffer
     - Wire to the pin
     - Slack
   * - c0eb78b
     - 21.2
     - 25.3
     -
     - 5.7
     - +24.9
   * - 21d9aee
     - 26.4
     - 21.6
     - 17.1
     - 4.0
     - -7.0

Commit 4664c3f adds a step to the tops' ECO stage: an input that feeds a
partition pin through buffers alone and still misses setup after the routed
repair keeps only its port buffer, and the changed nets are routed and
extracted again. In the derivative it took out ``rebuffer751``; the stage's
own view went from -0.52 to +9.68 ps, and the finished layout stood at
+6.3 ps of setup and +9.7 ps of hold. The trial timing run then gave setup
+4.2 ps and hold +1.7 ps. In the 32-row top the step found nothing, and its
ECO database was byte-identical to the one before the step.

Sign-off
--------

Each configuration in one whole run with ``--record``, two at a time with
``-j 7``, the partitions first::

   SIGNOFF PASS eou_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 32-row lane's runs read none of the changed files and were run again only
because the merge of its GDS was remade, which changes the file's bytes; its
figures were the same. The partitions' figures in ``runs/signoff.csv`` did not
change. At the tops (before: b495241):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup 900 / 800 MHz
     - Hold
     - Power 900 / 800 MHz
     - Cell area
     - Mutants, all and control
   * - ``eou``
     - +7.8 / +55.6 ps (+5.8 / +54.8)
     - +10.5 ps (+9.5)
     - 129.12 / 115.07 mW (128.85 / 114.83)
     - 1,982.4 um2 (1,916.1)
     - 26 and 19 of 30 and 20 (the same)
   * - ``eou64``
     - +4.2 / +62.7 ps (+21.4 / +70.4)
     - +1.7 ps (+8.7)
     - 173.35 / 154.48 mW (173.37 / 154.50)
     - 1,906.1 um2 (1,960.6)
     - 27 and 20 of 30 and 20 (the same)

The derivative's worst setup path is still ``scan_in[6]`` into the
coalescer, and its worst hold path runs from the coalescer into link stage 0.
``make equiv-eou`` and ``make equiv-eou64`` gave ``Verdict: EQUIVALENT (exit
0)``. ``make checks``, run beside the derivative's 800 MHz run, passed 43 of
45; the misses are the lanes' utilization (59.73% and 57.45%), as before.
Flat timing: the 32-row top +19.2 / +55.6 ps of setup and +9.8 ps of hold,
the derivative +19.2 / +79.3 ps and +0.9 ps (functional mode, slow corner,
from a partition into the top; +9.6 ps before). ``.ci/run`` passed 24 of 24
in a fresh clone of 4664c3f with no home folder, in 37 minutes beside two
top runs.

Not done here: release 3.0 itself, the hand-off and ``make reports``, and a
new measure of the tops' port-hold lead on these layouts.
