900 MHz speed grade
===================

Release 2.0 adds a faster part. Each level is built once, at 900 MHz (a core
period of 1.111 ns and ``clk_ctrl`` at 2.222 ns), in release 1.1's outlines and
at its utilization, and the same layout is signed off at both grades: against
``signoff/LEVEL_900.toml`` at 900 MHz and against ``signoff/LEVEL.toml`` at
800 MHz. Every unit and macro keeps its size, ``MERGE_COLUMNS`` stays 4, and
the throughput stays 17 cycles a row at four merge columns, so the unit moves
52.9 million rows a second at 900 MHz against 47.1 million at 800 MHz.

This page is the plan for the grade: where the 800 MHz layouts would miss the
shorter period, what closes each gap at its cause, and what it costs. The
figures of the trial layouts come from the flow's own timing at the routed
stage (``make layout layout-eou``, commit 5973250 and before); sign-off's
figures are in the run records.

What stays and what changes
---------------------------

The grade's limits are the 800 MHz part's with the period scaled: uncertainty,
derates, corners, IR shares (1% in a partition, 2% at the top), layers, cell
ceilings, throughput and outlines are the same. The specification's port
budgets are the 800 MHz budgets times 800/900, rounded up (memory 722 ps,
gradient 498 ps, AXI4-Lite 889 ps), and SRAM power for the drop analysis grows
with the clock (2.82 mW for a ``fakeram_256x64``, 1.35 mW for a
``fakeregfile_64x64`` and 0.9 mW for a ``fakeram_32x46``). Scan shift stays at
10 ns. The project's own targets hold unchanged: utilization 54% in a lane and
52% in the coalescer within one point, channels of at most 12 um, SLVT at most
32% of the cells of each level, clock taps within 20 ps, insertion at most
595 ps (714 ps through the divider), skew at most 100 ps, and hold buffers under
10% of the cell area.

The 900 MHz constraints are written by ``scripts/grade.py`` from the 800 MHz
ones: the period becomes 1111 ps, and every functional port budget and the
bound on the asynchronous resets are multiplied by 800/900 and rounded up
(Budgets, Speed grades). Synthesis and every layout stage read the 900 MHz
constraints. Sign-off and the project's timing checks read each grade's own.

The gaps at 1.111 ns
--------------------

Each level's own sign-off report of release 1.2 gives the endpoints closest to
the period. With the same cells they lose 139 ps of period, and a path into or
out of a budgeted port gets back its budget's cut (90 ps on the memory port,
69 ps on a 625 ps budget).

.. list-table:: Closest endpoints of release 1.2's sign-off, and the same paths at 1.111 ns
   :header-rows: 1

   * - Level
     - Path
     - Slack at 1.25 ns
     - Same cells at 1.111 ns
   * - ``eou_lane``
     - ``u_hint_queue`` entry to ``u_tags.pin``, the tag lookup
     - +82.2 ps
     - -56.8 ps
   * - ``eou_lane``
     - FP32 adder of the step unit, stage 2 to stage 3
     - +63.6 ps
     - -75.4 ps
   * - ``eou_coalescer``
     - merge adder, stage 2 to stage 3
     - +97.9 ps
     - -41.1 ps
   * - ``eou``
     - ``m_axi_wready`` to ``u_axi_write.aw_ahead_q[2]``
     - +29.1 ps
     - -19.9 ps
   * - ``eou``
     - ``m_axi_wready`` to the write queue's ``store_count_q[1]``
     - +33.6 ps
     - -15.4 ps
   * - ``eou``
     - ``scan_in[11]`` to ``u_lane0/scan_in[3]``, functional mode
     - +55.1 ps
     - -14.9 ps
   * - ``eou``
     - ``rst_n`` to ``s_axil_awready``, port to port
     - +28.2 ps (+55.3 ps in release 1.1)
     - +27.3 ps from release 1.1's logic

In all, 113 endpoints of the lane (-2.42 ns in total), 21 of the coalescer and
seven of the top fall below zero with release 1.2's cells. Release 1.1's flat
timing read the ``m_axi_wready`` path at +37.4 ps, because flat timing counts a
top port from the mean clock of every register of the unit, while the top's
own sign-off, which binds here, counts it from the top's registers alone.

Not every gap may take a pipeline stage. The specification fixes the tag
lookup to one cycle, and the write queue's ``m_axi_wready`` paths sit behind
the port's handshake, where a stage would change what the port does. The
functional-mode scan paths from the top's south pins to the north lanes are
wire, and are closed by buffering. Only the FP32 adders could take a stage,
at the cost of a cycle of latency in a loop that the throughput figure
already counts.

The last path lost 27 ps in release 1.2 because the metal-only change tapped
the ``s_axil_awready`` driver for the AW handshake. With the change built from
the RTL that tap is gone, so the path starts from release 1.1's +55.3 ps.

Cell mix
--------

Synthesis has always been given every Vt at the slow corner and mixes them by
need. At 1.25 ns it had little need, so releases 1.0 to 1.2 came out at 3 to 7%
SLVT after layout, almost all RVT. At 1.111 ns the same script spends more of
the faster cells on the long paths: the lane's netlist takes 998 LVT and 680
SLVT cells (812 and 587 at 1.25 ns) for 33 more cells in all, and its estimate
meets 1111 ps. The layout's repairs then choose sizes and Vt on the extracted
wires. We expect the SLVT share to stay under 10% at every level, far inside the
32% target, so no Vt cap is set in the flow. The flip-flops come out almost
all RVT, but nothing forces it: synthesis may take an LVT or SLVT flop for a
long path, and the scan swap keeps its Vt. The grade's routed netlists hold 68
LVT and 15 SLVT flops of 7,103 in a lane, 102 and 31 of 3,616 in the
coalescer and 2 and 1 of 2,749 at the top (release 1.2: 42 and 4, 103 and 15,
0 and 1). Barring them would cost setup on the tag lookup, which starts from
some of them, so they stay allowed, and flat hold at the fast corner and the
hold-buffer share are measured with the flops that synthesis picks.

The cost is leakage and fast-corner hold. Leakage is a small part of the
workload's power at the typical corner (0.66 mW of the lane's 27.4 mW at
800 MHz), and grows with the LVT and SLVT count. Faster cells on short paths
need more hold buffers, which the next sections bound.

No RTL change
-------------

The trial layouts close at 1.111 ns without a new pipeline stage. On the routed
lane the worst setup path is no longer the adder but the request output
``rd_req_row`` against its 800 ps budget (+19 to +32 ps over four trials), the
coalescer's worst lies in the sum-of-squares and merge adders (+15 to +45 ps),
and the top's at +19 ps, with hold at +5 ps. An RTL stage is added only if a
sign-off report shows a path that repair can't close; the locked testbench
must pass unchanged, and the throughput stays at 17 cycles a row.

Port budgets
------------

Every budget scales with the period (Budgets, Speed grades). The 38 ps of
setup uncertainty, clock-to-output and wire do not scale, so a side does not
keep its share of the cycle. What does hold is that a side that meets its
900 MHz budget meets its 800 MHz one. For an output budget ``D`` at 800 MHz
and ``d`` at 900 MHz, the partition's window grows from ``1073 - d`` to
``1212 - D`` ps, by ``139 - (D - d)``, at least 39 ps for every budget here,
and the top's grows by ``D - d``. Inputs work the same way.

The loss falls unevenly. A lane's request outputs give up 39 ps on the lane's
side, where the time is a register and a buffer, and 100 ps on the top's side,
where it is 150 um of wire, arbitration and the address sum. With release
1.2's measured sides, six top sides would go negative at 900 MHz
(``stat_hit`` -34 ps, ``rd_req_row`` -24, ``wr_valid`` -17, ``stat_update``
-14, ``wr_req_row`` -11 and the lane's ``rst_n`` -11), while the lanes keep
48 to 161 ps on the same ports. The top's flow holds every partition pin at
its budget from the clock tree on (``flow/eou/budgets.tcl``), so its repair
closes these on its own side. ``make check-budget-sides-900`` judges both sides
of every port in flat timing. Where a side stays negative, that port's budget
is moved toward the side with room, from the measured sides, as at 800 MHz.

Power grid
----------

The top's drop in release 1.2 was 1.81% of the 2% share, on VSS at the
coalescer's centre. Sign-off's analysis draws each partition's current into
its M5 supply straps along the partition's centre row. From there it climbs to
the nearest crossing with a top M6 strap through two via bars (two V5 cuts,
11.8 ohm each) and through up to 0.8 um of a 0.12 um M5 strap. Each VSS strap
of the coalescer carried about 1.9 mA there, which accounts for about 12 of the
12.7 mV. At 900 MHz every partition draws about 12.5% more current, which puts
the same node at 2.04%, over the share.

The fix is at that crossing. The partitions' M5 straps go from 0.12 to
0.216 um, a width of the layer's width table, so that each crossing with a
0.288 um M6 strap takes three via bars instead of two, and the strap itself has
55% of the resistance. Counting the via bars alone bounds the coalescer's
node at about 1.5% at 900 MHz, and with the strap as well we expect about
1.34%. The wider straps lower the lanes' centres and each partition's own
drop too. A VDD and VSS pair of straps now blocks 14 of the 112 M5 tracks in
each 5.4 um period instead of 10 (12.4% of the layer against 8.9%). The trial
layouts with them routed without new router markers, and the lane's
utilization came to 54.26% and the coalescer's to 52.66%. A 0.312 um strap (four bars) was
tried as well and cut the coalescer's routed slack more, so it was not kept.

Utilization and hold buffers
----------------------------

The first trial lane came out at 55.15%, over 54% plus one point. Its logic
had 65 um2 more than release 1.2, and 54 um2 of that were hold buffers: 3,220
against 2,343. Of the 827 that the repair on extracted wires added, every one
on the row buffer's scan inputs sat where the chain stepped between two clock
gates' branches, whose skew the shift path then had to absorb. The scan stitch
now groups the flops by the clock net at their clock pin and takes each group
by location, so a chain crosses between branches about once per clock gate.
The next trial lane had 844 hold buffers (1.31% of its cell area) and 53.99%
utilization, and the coalescer 52.47%.

Clock tree
----------

The H-tree, its buffers and the partitions' tree settings are unchanged, and
none of the targets depends on the period. The trial top's taps were 8.9 ps
apart at the slow corner and 7.2 ps at the fast one. The top's register tree
keeps the 28 ps lead on the partitions' registers that release 1.1 measured,
and is measured again on the grade's build.

Hand-off
--------

Chip integration gets one set of views per level, from the one layout, with
the constraints of both grades: ``LEVEL_900_func.sdc`` for the 900 MHz part,
``LEVEL_800_func.sdc`` (the 800 MHz ``constraints/LEVEL_func.sdc``) and
``LEVEL_shift.sdc`` for both, and the sign-off verdicts of all six
configurations (Integration notes).

Hold at the top
---------------

The top's hold slack was +5.1 ps in release 1.2, the thinnest in the design,
on the gradient input into the input slice. The grade does not change the
clock tree or the flops, but LVT and SLVT cells on short paths lower the
minimum delays. The top keeps its hold margin of 5 ps in the flow, and flat
hold at the fast corner is judged in both modes at both grades. The trial top
routed at +4.8 to +5.2 ps by the flow's own timing.

Results
-------

Release 2.0's build (commit de1f9e7, record ``runs/2026-12-22-release-2.0.rst``)
closed every level at 1.111 ns without an RTL change: setup +38.1 ps in the
lane, +42.6 ps in the coalescer and +8.6 ps at the top (+14.0 ps flat, on
``m_axi_wready`` to ``u_axi_write.aw_ahead_q[3]``), hold +7.3 ps at the top and
+9.3 ps flat at the fast corner. The SLVT share stayed under 8% at every level
(2.68%, 2.71% and 7.46%), the hold buffers at 1.95%, 1.44% and 0.99% of cell
area, utilization at 54.31% and 52.46%, and the top's drop at 1.46% on VSS at
900 MHz. The clock taps lie 10.5 ps apart at the slow corner and 8.0 ps at the
fast one. Beyond this plan, the trial and release builds needed three
changes: the lane's supply straps start 2.16 um in from the core's edge, clear
of the banks' supply bars (Floorplan, Power grid); the coalescer's clock trunks
are routed first, so that the trunk to the east lanes keeps to the seam between
the staging banks (Floorplan, Clock tree); and the top's 800 MHz sign-off
configuration names its partitions' 800 MHz reports.
