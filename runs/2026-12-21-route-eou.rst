Top to GDS on the partitions' views
===================================

These runs took the top from floorplan to GDS on the partitions' own views
(lane 119.232 x 118.8 um, coalescer 97.2 x 127.44 um), each with
``make layout-eou`` at four threads, about four minutes from floorplan to GDS.
Timing is the finishing stage's, on extracted parasitics at both corners.

Pins off their tracks
---------------------

The first detailed route stopped before it began::

   [ERROR DRT-0073] No access point for u_coalescer/row_data[8] (eou_coalescer). 264 pins have none

The partitions had been placed with ``place_macro -exact`` at the computed
corners, which left the coalescer's pins off the M4 and M5 tracks. Without
``-exact`` the command snaps each partition so that its pins land on tracks, and
the script now reads the partitions' positions back. The snap moved the west
lanes and the coalescer apart, to a 12.018 um channel, so the lanes are now
placed by the channel width measured after the snap (11.964 and 11.904 um).

The route then closed, but for one M5 spacing violation between a strap of the
top and the edge of lane 2; the partitions' macro grid now has a halo of
0.54 um, which keeps the top's M5 straps off them.

Timing read without wires
-------------------------

The first final report gave every tap 74.6 ps and a hold slack of -41.9 ps.
``extract_parasitics`` does not give timing its result until the SPEF is read
back, so the report saw no wires; the finishing stage now reads it back at each
corner. The same holds for the partitions' finishing script.

The trunk's width
-----------------

A non-default rule of twice the least width on M6 and M7 was written back at the
least width (DRT-9973: the kit has no 0.064 um width on those layers), and the
trunk took 60 ps. A rule of 0.16 um, one of the kit's widths, was kept by the
router and cut the trunk to 25 ps in the flow's extraction::

   before: clock_root/Y 36.20, clock_branch_lane0/A 96.58 (late, slow)
   after:  clock_root/Y 44.00, clock_branch_lane0/A 69.75

Sign-off's extraction, however, reads the rule's wires at the least width
(clock_trunk: 3,995 ohm and 35.6 fF there, 1,189 ohm and 62.4 fF in the flow), so
it put the taps about 40 ps later than the flow had timed them, and four paths
from ``scan_in`` pins into the partitions' scan inputs missed hold by up to
11 ps at the fast corner. The rule was taken out again (980002b), so that the
flow times the tree as sign-off reads it.

Balance of the register tree
----------------------------

On placement estimates the taps arrived 45 ps later than once extracted, so the
register tree, balanced on them, came out 46 ps after the partitions' registers
(433 against 387 ps). Its balance now reads a global route, and a delay cell
that overshoots comes out again: 385.6 against 377 ps, extracted.

Buffers
-------

The routed top had 10,697 buffers and delay cells that synthesis did not make,
38% of its cell area. They came from three places:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Why
   * - Timing-driven placement
     - 3,800
     - repeaters on long nets over the partitions
   * - ``repair_design`` on global routes
     - 4,671
     - "nets into or over blocks that need sharper edges" (RSZ-9972), no limit broken
   * - Hold repair at the tree and routing stages
     - about 2,300
     - every end near the margin padded, 1,872 cells in one call for 102 ends that missed

Placement without timing drive was tried once and lost: 2,610 buffers from
``repair_design`` and -130 ps of setup at placement, so the placement repeaters
stay. ``repair_design`` on global routes was left out, and the final slew, load
and fanout report stayed empty without it. Hold is now repaired only on global
routes and on extracted wires after routing, and only at the ends that miss the
margin (``-hold_missed_only``). On placement estimates the taps arrive late,
which made the tree stage pad paths into the partitions that meet hold once
routed.

A margin of 5 ps on global routes alone left the gradient inputs 10 ps short
once extracted: the slice's gated clock is routed 20 ps later than the global
route's estimate puts it. The repair on extracted wires after routing closes
these.

Results
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Setup (ps)
     - Hold (ps)
     - Tap spread, slow (ps)
     - Hold cells
     - Note
   * - 45723a4
     - 22.1
     - 7.8
     - 10.9
     - 
     - first clean route
   * - 8fcb0b6
     - 42.6
     - 5.2
     - 10.8
     - 
     - channels at most 12 um, M5 halo
   * - e41855c
     - 71.9
     - 9.7
     - 8.7
     - 
     - 0.16 um trunk
   * - cfc329b
     - 79.4
     - 8.1
     - 8.7
     - about 2,300
     - balance on global routes
   * - ff867f8
     - 4.1
     - 3.9
     - 9.3
     - 623
     - hold only where missed
   * - 4c990fa
     - 31.6
     - 5.4
     - 7.1
     - 290
     - port buffers, bump pins, GDS streamed as for the partitions
   * - e4a170e
     - 22.5
     - 6.1
     - 12.9
     - 204
     - trunk at the least width, M7 straps 5.4 um apart

The worst setup path of ff867f8 was lane 2's ``scan_out[3]`` to the top's
``scan_out[19]`` pin, in the functional mode. After the rule was taken out and
the M7 pitch halved (e4a170e, see the sign-off record), the final run reads:
setup 22.5 ps, hold 6.1 ps, taps 12.9 ps apart, 204 hold cells. The final layout has 12,553 cells
(1,883 um2) beside the five partitions, no routing violation, and global-route
usage of 5.7% with no overflow (the tightest gcell at 108%, over the
coalescer).
