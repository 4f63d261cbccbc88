Row store in the lane's eviction, and control-domain resets at clk_ctrl edges
=============================================================================

Two faults of the RTL were mended together and every level was laid out
again: the 32-row unit missed one row per 17 cycles at many memory read
latencies, and the asynchronous assertion of either reset reached registers
and clock-gate enables of the control domain that the reset does not clear.

Throughput at every read latency
--------------------------------

The workload (every row missing, consecutive ids, a memory without bubbles,
write latency 64) had been measured at a read latency of 64 only. At other
fixed latencies the 32-row unit took up to 18.35 cycles a row (latencies 4, 6,
16, 24, 32 and 140 to 170), while ``eou64`` held 17.00.

Cause: a miss's reads wait in the fetch register until the eviction has read
all 17 words of the victim out of the banks (rule L5). The eviction read into a
four-beat write buffer and stopped while it was full, so the read-out advanced
only as the lane's own bursts left on W, where the top's round-robin gives the
lane one burst in four. The next lookup waited for the fetch register, so each
lane's row time was its victim's time on W plus the fetch, and when the lanes'
turns drifted apart this came to 72 to 74 cycles a row per lane instead of 68.

Fix (``rtl/eou_lane_evict.sv``): a row store of 17 entries, one per beat, with
an output register that drives ``wr_data``. The read-out no longer waits for
W, the way is free for its fetch about 20 cycles after the job starts, and the
next victim is read out while the previous row's bursts wait. The count of
granted beats widened to five bits, since up to five bursts can now be granted
before their beats leave (the first trial, with three bits, broke a W burst at
cycle 2210 of the workload).

Before and after, ``eou``, write-backs at the pins over 256 rows after row 160
(the first trial of the fix, before the bench measured a sweep):

.. list-table::
   :header-rows: 1

   * - Read latency
     - 4
     - 6
     - 16
     - 20
     - 32
     - 64
     - 144
     - 160
   * - Before (the fault's own figures)
     - 18.07
     - 17.96
     - 17.79
     - not given
     - 17.77
     - 17.00
     - 18.35
     - 18.02
   * - After
     - 17.00
     - 17.00
     - 17.00
     - 17.05
     - 17.02
     - 17.00
     - 17.00
     - 17.00

The 256-row figure moves with the phase of the window in a repeating pattern
of write-back spacings (29, 13, 13, 13 and 17 cycles at latency 20). Over
1,024 rows the rates at latencies 4, 20, 32 and 64 were 17.000, 17.000, 16.997
and 17.000. The bench's workload run now measures every fixed read latency from
1 to 64 and ten from 128 to 256, each over 256 rows with both ends taken as the
mean of four consecutive write-backs, and fails above 17.00 cycles a row at
four merge columns.

Resets in the control domain
----------------------------

``u_core_reset_ctrl_sync`` and ``u_ctrl_reset_sync`` asserted asynchronously,
and their outputs reached, through ``port_open`` and the AXI4-Lite readies,
the D inputs of the handshake registers, ``config_update`` and the enables of
``u_config_gate`` and ``u_read_gate``. Both are now ``eou_reset_sync_clocked``:
two stages that sample the raw reset, so that assertion and release both
follow clk_ctrl edges, cleared asynchronously only by ``rst_n | ctrl_rst_n``
at power-on, when the divider stops clk_ctrl. ``u_ctrl_valid_reset_sync`` (the
old kind) forces only ``s_axil_bvalid`` and ``s_axil_rvalid`` low at once.

Layout runs
-----------

All levels were laid out again in the main tree (``make -j2 synth layout
layout-eou layout-eou64``, LAYOUT_THREADS 6):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and next step
   * - First, at 5e0abaa
     - Partitions routed. The top stopped at placement: ``2 unconstrained
       endpoints``, the D inputs of the clocked synchronizers' first stages.
     - A D input is timed only from a port with an arrival. The resets got
       ``set_input_delay -clock clk 0`` (an arrival counted from the mean clock
       arrival added 456 ps and failed the reset-to-ready paths by 362 ps).
   * - Second
     - ``eou`` routed at +4.8 ps. ``eou64`` at -15.9 ps on three paths, lane
       scan outputs ``scan_out[11]``, ``[15]``, ``[19]``.
     - The new lanes' chain 3 ends 564 ps from the lane's clock pin (others
       410 to 475 ps), through a 1xp67 hold buffer and a BUFx3, and the top's
       wire to the south edge adds about 130 ps. A lane's ``scan_out`` now
       leaves 850 ps outside (625 before), so the lane closes that path itself.
   * - Third, at 9335680
     - ``eou`` setup +4.84 ps, hold +7.79 ps; ``eou64`` setup +13.04 ps, hold
       +0.70 ps at the end of the flow; lanes 59.73% and 57.45% utilization.
     - The lanes' utilization misses the specification's 54% in the outlines
       that the die-area goals hold (``signoff/pending``).

Sign-off's physical checks on that layout (``--only`` the logic, layout,
decks and timing groups, without ``--record``): ``eou_lane_900`` and
``eou64_lane_900`` 21 checks passed, ``eou_lane_900`` setup +40.8 ps, hold
+10.0 ps, 22.11 mW, IR drop 0.25%.

The project's checks on the same layouts then found the 32-row top's spare
cells at 2.03% of its 11,823 other cells, over the bound of 2%
(``FAIL  share    2.03% of the other standard cells, planned 1 to 2%``). The
gradient input's gap got one cluster in place of two, as in the derivative's
top, and the 32-row top was laid out again at 57b6f99: 220 spare cells, 1.70%,
reach 52.8 um; setup +4.87 ps and hold +8.91 ps at the end of the flow.

Sign-off
--------

``make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4
CHECK_THREADS=4`` ran in the main tree at c525728, with the layouts above
already built; the 32-row top's runs read its layout of 57b6f99. Each
partition run took about 25 minutes, against about 8 in the trial build: the
workload run now simulates 74 windows of 256 rows, and gate-level simulation
and the mutants repeat it (the bench notes 50 s for the derivative's twelve
runs, over the 40 s that it asks for).

Verdicts, each in one whole run with ``--record``::

   SIGNOFF PASS eou_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou64_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou64: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make[1]: *** [Makefile:182: signoff-eou64_900] Killed

``eou64_900``'s run was killed by the kernel when memory ran out, while the
project's flat-timing checks of the derivative ran beside it (``Out of
memory: Killed process ... (python3) ... anon-rss:6805352kB``). It wrote no
report and must run again, with no other large job beside it. ``make
equiv-eou`` and ``make equiv-eou64`` then each gave ``Verdict: EQUIVALENT
(exit 0)``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup 900 / 800 MHz
     - Hold
     - Power 900 / 800 MHz
     - IR drop 900 / 800 MHz
     - Mutants, all and control
   * - ``eou_lane``
     - +40.8 / +110.8 ps
     - +10.0 ps
     - 23.76 / 21.18 mW
     - 0.26% / 0.23%
     - 90.0%, 100%
   * - ``eou_coalescer``
     - +19.2 / +129.3 ps
     - +9.7 ps
     - 28.93 / 25.79 mW
     - 0.37% / 0.33%
     - 90.0%, 80%
   * - ``eou64_lane``
     - +39.3 / +87.3 ps
     - +12.1 ps
     - 34.87 / 31.07 mW
     - 0.37% / 0.33%
     - 96.7%, 90%
   * - ``eou``
     - +22.6 / +71.6 ps
     - +7.8 ps
     - 128.92 / 114.90 mW
     - 1.00% / 0.89%
     - 86.7%, 95%
   * - ``eou64``
     - not run / +68.3 ps
     - +4.4 ps
     - not run / 154.50 mW
     - not run / 0.82%
     - 90.0%, 100%

Power is on the new workload (the latency sweep) and is not comparable with
earlier builds. The throughput figure is 17.00 cycles a row at both tops.

The project's checks ran one at a time beside the sign-off runs, not through
``make checks``: 41 of 45 passed. Misses, in ``signoff/pending``::

   FIGURE eou_lane utilization_pct 59.73 target 54 +- 1
   FIGURE eou64_lane utilization_pct 57.45 target 54 +- 1
   timing_reports flat: hold in shift at slow: WNS -0.0034 ns, 1 endpoints   (check-flat-timing-900 and -800)

The flat hold miss is one path from ``m_axi_awready`` to
``u_axi_write.in_flight_q[1]`` in the shift mode at the slow corner, 3.4 ps,
which the top's own sign-off passes. The 32-row top's flat setup is +19.2 /
+73.4 ps and its functional hold +2.8 ps (slow) and +9.0 ps (fast); the
derivative's flat setup +19.2 / +68.6 ps and hold +9.7 ps. The 32-row top's
flat clock skew at the slow corner is 97.1 ps against 100 ps.

Not run: ``signoff run --release``, ``make reports``, ``make handoff``, and a
CI run on an unloaded machine. CI at c525728 ran at low priority beside the
sign-off runs: 21 of 24 steps passed in 18 minutes, and the three mutant and
coverage steps, which failed there on a folder that an interrupted earlier run
had left, passed when run again (54 minutes, loaded).

