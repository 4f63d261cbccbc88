Clock tree
==========

The unit has one clock pin, ``clk``, at the centre of the top's south edge.
From it a scripted H-tree at the top brings the clock to the five partitions,
one tap each, and a second tree, built by the tree builder, clocks the top's own
registers. Inside each partition the tree builder runs from the partition's
clock pin. The control clock ``clk_ctrl`` is ``clk`` behind the clock gate of
the clock root (see Top level), so it rides on the top's register tree.

The script is ``flow/eou/clock_tree.tcl``, run at the end of the floorplan stage.
Every position in it is computed from the pins that the partitions' abstracts
and the pin placement give, so a change of partition size or pin moves the tree
with it. Its cells are placed ``FIRM`` and marked ``dont_touch``, and no repair
sizes or moves them.

.. figure:: images/eou_clock_tree.png

   The routed top with its clock wires: the trunk up the middle column, the bar
   across at mid-height and the legs to the lanes' pins, with the top's own
   register tree in the bands and channels.

The H-tree
----------

The lanes are mirror images of one another (R0, MY, MX and R180), and each
lane's clock pin sits at the middle of its pin edge, so the four lane pins are
the corners of a rectangle centred on the clock pin's column. The script checks
this and stops otherwise. The tree's centre is the centre of that rectangle.

.. list-table:: Levels of the H-tree, from the clock pin
   :header-rows: 1

   * - Level
     - Cell
     - Where
     - Drives
   * - Root
     - ``BUFx24_ASAP7_75t_L``
     - in the south band, beside the clock pin
     - the trunk
   * - Trunk
     - wire, M6 and M7
     - north up the middle column to the centre, then the bar east and west
     - six loads
   * - Branch, one per partition
     - ``BUFx16f_ASAP7_75t_L``
     - at the bar's ends (lanes) and where it crosses the channel (coalescer)
     - its leg
   * - Leg
     - wire, M6 and M7
     - from the branch buffer to the tap buffer
     - one tap buffer
   * - Tap, one per partition
     - ``BUFx12f_ASAP7_75t_L``
     - beside the partition's clock pin, just outside its halo
     - the partition's clock pin

The trunk also feeds the root of the top's register tree (``clock_registers``,
a ``BUFx12f_ASAP7_75t_L``), which stands beside the clock root.

The branch buffers of lanes 0 and 2 stand one row above and one row below the
bar at its west end, and those of lanes 1 and 3 are their mirror images at the
east end (the east cells are flipped, so their pins mirror too). Each leg runs
from its branch buffer north or south to the tap buffer beside the lane's pin.

The coalescer's clock pin is at the middle of its south edge, so its tap is
farther from the bar than a lane's: the leg from the channel crossing to the
coalescer's pin is longer than a lane's leg from the same point by the run along
the south band. Its branch buffer therefore leaves the bar where the bar
crosses the channel beside the coalescer, and the lanes' branch buffers stand
farther out along the bar, in the gap between the lane rows, by half that
difference. Every tap is then the same length of wire from the point where the
coalescer's branch leaves, and every tap has the same three cells behind it.

The trunk and legs are routed on M6 and M7 (``set_routing_layers -clock
M6-M7`` covers every clock net that reaches no register or macro pin), at the
least width. A rule of 0.16 um, one of the kit's widths on those layers, cut the
trunk's delay from 60 to 25 ps in the router's own extraction, but sign-off's
extraction reads such wires at the least width (3,995 against 1,189 ohm for the
trunk), so sign-off put the taps 40 ps later than the flow had timed them and
four paths from the scan inputs into the partitions missed hold there. The
tree is therefore built as sign-off reads it.

Numbers of the present layout, as the script prints them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock pin
     - 188.75, 0 um (M7)
   * - Tree centre
     - 188.73, 125.82 um
   * - Bar ends, from the centre
     - 78.85 um
   * - Lane legs
     - 94.79 um
   * - Coalescer leg
     - 119.07 um

Tap arrivals
------------

The finishing stage writes ``build/eou/final/eou_taps.rpt`` from the extracted
parasitics (``flow/eou/tap_report.tcl``); the floorplan, clock tree and routing
stages write the same report from their estimates. Arrivals are of the rising
edge of ``clk`` from the clock pin, with the 5% derates, as early:late.

.. list-table:: Tap arrivals, extracted (ps)
   :header-rows: 1

   * - Tap
     - Slow, early:late
     - Fast, early:late
   * - ``u_coalescer/clk``
     - 164.0 : 190.9
     - 123.2 : 143.2
   * - ``u_lane0/clk``
     - 153.7 : 179.3
     - 114.9 : 133.9
   * - ``u_lane1/clk``
     - 158.1 : 184.5
     - 118.2 : 138.0
   * - ``u_lane2/clk``
     - 152.5 : 178.0
     - 114.1 : 133.0
   * - ``u_lane3/clk``
     - 153.0 : 178.9
     - 114.8 : 134.1
   * - Spread of the late arrivals
     - 12.9
     - 10.2

The project's flat clock check (``make check-clock-tree``) reads the same taps
from the sign-off netlists and parasitics of every level, without OCV, at the
first cell inside each partition. It also gives the insertion from the clock
pin to every flip-flop and its spread (skew) for each clock. ``make reports``
writes the tables below from its two reports. The flip-flop counts include
those inside the partitions.

.. tap table begin

.. written by scripts/timing_tables.py (make reports), not by hand

Figures from the flat reports of commit ``19a50fa``, made on 2026-12-23, in ps.

.. list-table::
   :header-rows: 1

   * - Tap
     - Slow
     - Fast
   * - ``u_coalescer/clk``
     - 178.6
     - 134.3
   * - ``u_lane0/clk``
     - 173.3
     - 130.0
   * - ``u_lane1/clk``
     - 179.8
     - 135.4
   * - ``u_lane2/clk``
     - 169.6
     - 127.3
   * - ``u_lane3/clk``
     - 168.8
     - 126.7
   * - Spread
     - 11.0
     - 8.7

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Insertion, slow / fast
     - Skew, slow / fast
   * - ``clk``
     - 34534
     - 446.4 / 301.3
     - 73.3 / 62.7
   * - ``clk_ctrl``
     - 243
     - 415.3 / 240.2
     - 8.3 / 3.8

.. tap table end

The specification allows 20 ps. The coalescer's tap is the latest, about 10 ps
after the lanes' mean at the slow corner, since its single long leg is slower
than a lane's shorter one even with the same wire behind the branch point. The
spread was 6 to 13 ps over the runs recorded in ``runs/``. Moving the
coalescer's clock pin to the west end of its south edge would give it a leg as
long as a lane's.

The top's register tree
-----------------------

The top's 2,723 registers and its 37 clock gates hang on the register root.
While their tree is built, a clock of its own is defined at the register root's output, so that the tree builder
builds one tree from there, balances the gated branches against the rest, and
leaves the H-tree above it as it is. Given a list of nets instead, the tree
builder did not balance the gated branches, and the registers spread over
228 ps.

The register tree is then balanced to the partitions' own registers. For each
partition the script takes its tap arrival and adds the middle of the earliest
and latest register of its timing view (``min_clock_tree_path`` and
``max_clock_tree_path`` at the tap's slew). Delay cells
(``BUFx12f_ASAP7_75t_L``) go right after the register root until the mean
arrival of the top's registers reaches the mean of the five partitions' plus a
lead (``clock_register_lead``, 28 ps), and a cell that overshoots by more than
it closed comes out again. The arrivals come from a global route, which comes
nearer the routed tree than the placement estimate, but still not near enough:
in the release 1.1 candidate (commit 9322495, no lead) the global route put the
two means at 416.3 and 422.8 ps, and extracted, in flat timing at the slow
corner, the top's registers came to 387.8 ps and the partitions' to 422.2 ps.
The top's registers then took 34 ps from every path out of a partition and
from the top's ports, which flat timing counts from the mean over every
register of the unit. The lead is what routing took off the top's tree there.

In the release 1.1 build (commit 53d21d0) the global route put the partitions'
registers at 426.5 ps and the top's at 396.4 ps; three delay cells brought the
top's to 448.6 ps against the aim of 454.5 ps. Extracted, in flat timing at the
slow corner, the top's 2,747 registers come to 436.4 ps on the mean and the
partitions' 32,054 to 426.3 ps (the lanes 421.7 to 434.3 ps, the coalescer
408.4 ps): 10 ps apart, against 34 ps the other way before.

Insertion, skew and hold
------------------------

The latest insertion to a register is inside a lane, 478 ps at the slow corner
with the lane's own tree, against the specification's 595 ps. The flat figures
of insertion and skew across all levels come from the project's flat clock
check (``make check-clock-tree``), which reads each level's sign-off
parasitics.

Short paths between the top and a partition end on branches of the tree that
the two registers do not share, so the 5% derates on those branches set their
hold: the coalescer's outputs into the link stages are the shortest, at about
11 ps short before repair at the fast corner. Hold is repaired on the top's
side, first on global-route wires and then on extracted wires after detailed
routing, and only the ends that miss the 5 ps margin get hold cells. In the
release 1.1 build the top has 312 hold cells (24.9 um2, 1.3% of its cell
area), and its worst hold slack at its sign-off is +5.0 ps (release 1.0:
+4.8 ps).

The derivative's tree
---------------------

The derivative's top ``eou64`` runs the same script, so its H-tree has the same
levels and cells as the 32-row top's, and the script checks the same symmetry of
the lanes' clock pins. Its lengths follow from the larger lanes (Floorplan of
the partitions, Derivative top):

.. list-table:: H-tree of the derivative, as the script prints it
   :header-rows: 1

   * - Figure
     - ``eou64``
     - ``eou``
   * - Clock pin (um)
     - 217.87, 0
     - 188.75, 0
   * - Tree centre (um)
     - 217.89, 145.26
     - 188.73, 125.82
   * - Bar ends, from the centre (um)
     - 74.01
     - 78.85
   * - Lane legs (um)
     - 99.68
     - 94.79
   * - Coalescer leg (um)
     - 119.03
     - 119.07

The trunk is 19 um longer and the lane legs 5 um longer than in the 32-row top.
In the routed layout of commit d15e96b, on an earlier lane, the taps arrive 189.3 to 200.2 ps
after the clock pin at the slow corner, 11.0 ps apart, and 143.1 to 152.9 ps at
the fast corner, 9.8 ps apart (the finishing stage's tap report, with the 5%
derates, late arrivals). The coalescer's tap is again the latest. In the trial build of release 3.0
(commit 18ecdbc, on the final lane) the flat clock check read taps 9.7 ps
apart at the slow corner and 8.4 ps at the fast one, 450.4 ps of insertion and
63.4 ps of skew at the slow corner, and the scan inputs into the coalescer and
the lanes' scan outputs ended at +39.2 and +54.0 ps in the flow's timing.

The 64-row lane's own tree is deeper than the 32-row lane's: from its clock pin
to the middle of its registers it takes 289 ps at the slow corner by its view,
against 230 ps, while the reused coalescer keeps its 218 ps. The balance below
the register root aims the top's registers at the mean of the five partitions'
registers, which the four lanes now pull about 60 ps past the coalescer's. The
paths that feel this are the scan ports, whose functional budgets give half the
period to the top's pin and half to the partition's pin (Partition port
budgets, Scan ports). The scan inputs into the coalescer start from the top's
mean arrival and end on the early coalescer, so they want the top's registers
early. The lanes' scan outputs start on the late lanes and end on the top's
mean arrival, so they want them late, the more since the 64-row lane's scan
outputs leave its pins about 100 ps later than the 32-row lane's (616 to
624 ps after its clock pin at the slow corner by its view, where its chains end
on late registers behind small port buffers).

Moving the top's registers shifts slack from one group to the other, so the
lead only sets the split. On the routed trials the two worst paths summed to
20 to 40 ps: with the 32-row top's lead of 28 ps the coalescer's scan inputs
missed by 12.1 ps and the lanes' outputs by 12.5 ps, before the west lanes'
scan ports moved nearer those lanes (Floorplan of the partitions, Pins). The
derivative's top sets a lead of 34 ps with a ``BUFx6f`` delay cell, whose
steps are finer than the 15 ps of a ``BUFx12f``, and repairs to a setup margin
of 10 ps (``flow/eou64/settings.tcl``). In the layout of commit d15e96b the
tree stage put the partitions' registers at 486.2 ps and the top's at
513.4 ps after three delay cells, on the global route's estimate.
