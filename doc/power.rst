Power grid of the top
=====================

The unit is fed from bumps over its M9 straps. The top's mesh carries the
current down to two kinds of load: the top's own standard cells, in the channels
and bands, through rails on M1 and M2, and the five partitions, through their
supply pins, which are their M5 straps. The specification gives each rail 3% of
static drop, shared out as 2% for the top and 1% inside a partition, since the
two drops add. The script is ``flow/eou/pdn.tcl``, with the strap table in
``flow/eou/settings.tcl``.

Straps
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - the top's rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - the top's rows, kept a halo clear of the partitions
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - everywhere, over the partitions too
   * - M7
     - vertical
     - 0.544
     - 5.4
     - everywhere
   * - M8
     - horizontal
     - 2.0
     - 10.8
     - everywhere
   * - M9
     - vertical
     - 2.0
     - 10.8
     - everywhere

A partition's supply pins are its M5 straps, 0.216 um wide, one pair every
5.4 um across its whole width, so every M6 strap of the top crosses every one of
them. A macro grid over the partitions adds the vias at each crossing, three
V5 bars where a 0.288 um M6 strap meets a 0.216 um M5 strap (two with the
0.12 um straps of releases 1.0 to 1.2). Inside the partitions, pdngen's wide
M4 to M5 via rule is kept out of the straps' connections, since its 0.096 um
tall M4 landings break the kit's rule on M4 widths (M4.W.3). The top's own M5 straps
stop 0.54 um short of the partitions, where they once came within spacing of a
lane's edge shapes.

Straps of 1 um and wider on M8 and M9 need 1 um of spacing in the kit, and 2 um
is the widest allowed. Between M6 and M7 and between M8 and M9 the default via
arrays break the kit's cut spacing, so those connections have a cut pitch of
their own (0.34 by 0.08 um and 0.114 um).

Bumps
-----

The bumps form a square array 37.8 um apart, three and a half M9 pitches, with
VDD and VSS alternating like a checkerboard: 70 bumps in seven rows of ten on
the present die, 35 of each supply. With an odd number of rows, the middle row
runs through the die's centre, where the coalescer draws most of its current,
and puts a VSS and a VDD bump 18.9 um either side of the coalescer's centre. Each bump is centred on an M9 strap of its own supply.
``flow/eou/bumps.tcl`` computes them from the die and the straps, and
``flow/eou/pdn.tcl`` draws each bump's landing as a supply pin on M9: the piece
of strap under the 16 um pad. These are the only supply pins of the top, so
sign-off's drop analysis, which feeds a net over its pins, feeds the grid at the
bumps. pdngen also leaves pins at the straps' ends on the die edge, and the script
removes them, since nothing feeds the grid there, and with them the drop
analysis read 2.6% on each rail.

The drop estimate also writes the feed points as sign-off's power sources
(three points along each strap under a pad), in
``build/eou/layout/power_sources.toml``, for a configuration that names its
sources instead of taking the pins::

   sources.VDD = [["M9", 17.880, 12.487], ["M9", 17.880, 17.820], ...]

Drop
----

``flow/eou/ir_drop.tcl`` estimates the static drop of each rail at the typical
corner on the routed top, with every supply fed at its bumps. The partitions'
timing views carry no power, so their power is set by instance: 30 mW for a
lane and 35 mW for the coalescer, from a report of the placed coalescer at 20%
input activity and the SRAM powers of the specification. The lane's own
sign-off run since measured 27.3 mW. The top's own cells take their power from
the same activity. M8 and M9 get the extraction rules' resistance (8.4 and
8.9 ohm per um at the least width), since the kit's technology file gives them
none. The figures are estimates until sign-off runs the drop with the
workload's activity.

.. list-table:: Static drop at the typical corner, 0.7 V, 160 mW
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Share of the supply
     - Top's budget
   * - VDD
     - 7.2
     - 1.03%
     - 2%
   * - VSS
     - 6.4
     - 0.92%
     - 2%

The first grid had M5 straps every 10.8 um and M8 and M9 straps 1.6 um wide. On
the first placement, with the partitions at their planned outlines, it dropped
1.64% on VDD, and the worst place was a dense group of the memory port's cells
at the north edge, 11.7 mV down, where elsewhere the top's cells saw 2 to 5 mV.
More bumps (32.4 um apart) did not change that figure, so the drop was in the
rails and the lower straps, not in the mesh: the rails reach up to 5.4 um to a
strap. Halving the M5 pitch brought the drop to 1.04%, and widening M8 and M9 to
2 um to 0.94%.

Sign-off's drop analysis reads more than this estimate near the partitions.
With the M7 straps 10.8 um apart it read 1.85% on VDD and 2.38% on VSS, the worst
at the coalescer's centre (16.7 mV, against 6.4 mV in the estimate at the same
node), while the top's own cells read alike in both (at most 6.6 and 6.9 mV).
Its analysis draws each partition's current closer to one node of its supply
pins than the estimate does, so the path from there through the M5 to M6 vias
(two cuts at each crossing) and along the M6 strap to the next M7 strap sets
the figure. Halving the M7 pitch shortens that path, and sign-off then read
1.35% on VDD and 1.92% on VSS, the worst again at the coalescer (13.5 mV). That
meets the top's 2%, with little in hand on VSS. The lane's own run reads 0.32%
inside it, within its 1%.

.. list-table:: Sign-off's drop, typical corner, 151 mW
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Fed only at the straps' ends on the die edge
     - 2.65%
     - 2.58%
   * - Fed at the bumps, M7 every 10.8 um
     - 1.85%
     - 2.38%
   * - Fed at the bumps, M7 every 5.4 um
     - 1.35%
     - 1.92%

Halving the M6 pitch as well was tried and left two shorts at lanes' pins that
the router could not clear, so M6 stays at 5.4 um.

With the testbench's later workload, which carries more activity, the same
grid read 2.01% on VSS, again at the coalescer's centre, which then lay midway
between two bump rows, 21.6 um from each. The bumps went from 43.2 to 37.8 um
apart, which puts a row through the centre, and sign-off's drop analysis then
read 1.32% on VDD and 1.81% on VSS (12.7 mV) at 150.7 mW.

.. list-table:: Sign-off's drop with the later workload, typical corner, 150.7 mW
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
   * - 54, 43.2 um apart
     - 1.47%
     - 2.01%
   * - 70, 37.8 um apart
     - 1.32%
     - 1.81%

900 MHz grade
~~~~~~~~~~~~~

At 900 MHz every partition draws about 12.5% more current (the lane's own run
measured 30.8 mW against 27.4 mW, the coalescer's 43.0 mW against 37.9 mW), and
the SRAM figures of the specification grow with the clock. With release 1.2's
grid the coalescer's node would have reached about 2.04%, over the top's 2%.
Sign-off's analysis draws each partition's current into its M5 straps along
the partition's centre row, and about 12 of release 1.2's 12.7 mV lay between
there and the nearest top M6 strap: up to 0.8 um of 0.12 um strap and two V5
bars of 11.8 ohm each. The partitions' straps went to 0.216 um, a width of the
layer's width table, for three bars at each crossing and a little over half
the strap's resistance (900 MHz speed grade, Power grid). In the trial build
of commit 4396c12, sign-off read 0.43% (3.0 mV) at the top at 900 MHz, 0.33%
inside a lane and 0.41% inside the coalescer.

