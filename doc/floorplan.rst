Floorplan of the partitions
===========================

The unit has two hardened partitions. The lane (``eou_lane``) is laid out once
and placed four times in the top, and the coalescer (``eou_coalescer``) once, in
the centre of the top's middle column. The 64-row product places its own lane
(``eou64_lane``, in its own section below) four times around the same
coalescer. Both are rectangles whose core stands
1.08 um (four rows) in from the die edge, so that the outer rails get their
vias to the straps. Utilization is counted as sign-off counts it: standard
cells, taps and macros over the core, fill and decaps left out. Both routing
and supplies stay on M1 to M5, and the supply pins are the M5 straps, which the
top's M6 straps cross.

Every figure below comes from the flow's logs (``build/LEVEL/layout``) and is
recorded in ``runs/``. The scripts are in ``flow/``, the settings of each
partition in ``flow/LEVEL/settings.tcl`` and its macro placement in
``flow/LEVEL/macros.tcl``.

Sizing the outline
------------------

We size each outline from the synthesized netlist so that the routed design
lands on its target. Scan flops are swapped in after the floorplan, and the
clock tree, hold buffers and repairs come later still, so the core is set for
the final cell area, not the netlist's:

.. list-table::
   :header-rows: 1

   * - Area (um2)
     - Lane
     - Coalescer
   * - Standard cells after synthesis
     - 3,515
     - 2,351
   * - Scan flops (0.073 um2 more each, 7,061 and 3,584 of them)
     - 515
     - 261
   * - Taps and end caps
     - 60
     - 68
   * - Port buffers, clock tree, hold buffers and repairs, to routing
     - 452
     - 237
   * - Macros, by their LEF outlines
     - 2,877
     - 3,277
   * - Total at the end of the flow
     - 7,419
     - 6,194
   * - Core at the target (54% and 52%)
     - 13,739
     - 11,912
   * - Core chosen (um)
     - 117.072 x 116.64
     - 95.04 x 125.28
   * - Utilization reached
     - 54.3%
     - 52.0%
   * - Die (um)
     - 119.232 x 118.8
     - 97.2 x 127.44

The port buffers, the tree and the repairs add 11% to the lane's cells after
scan and 9% to the coalescer's. The lane needs more: it has twice the
flip-flops and 105 clock gates, and its scan chains and SRAM inputs take 2,232
hold buffers (3.3% of its cell area; the coalescer 845, 1.9%). Widths are
multiples of 0.432 um and heights of 2.16 um, so that the site, the M3 and M5
tracks and the rows line up the same way in every mirrored copy.

The lane came out of synthesis 11% above its plan of 19,000 cells, and its
flip-flops alone take 2,059 um2, so its die is 119 um square instead of the
98 um that the plan assumed. The top's outline follows the partitions' LEFs.
The 64-row lane's outline is sized the same way in its own section.

Lane
----

The lane's pin edge is its east edge, which faces the middle column in every
copy (R0 north-west, MY north-east, MX south-west, R180 south-east). Its four
``fakeram_256x64`` banks form a two-by-two block on the west, outer edge:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - ``u_banks.g_pair[0].u_bank_low``
     - MY
     - 1.08, 17.28
   * - ``u_banks.g_pair[0].u_bank_high``
     - MY
     - 35.944, 17.28
   * - ``u_banks.g_pair[1].u_bank_low``
     - MY
     - 1.08, 61.44
   * - ``u_banks.g_pair[1].u_bank_high``
     - MY
     - 35.944, 61.44
   * - ``u_accumulators.u_store``
     - MY
     - 1.08, 106.512

All banks are MY, so every pin edge (the left edge in R0, on M4) faces east.
The west column's pins face an 18.1 um channel between the columns, which holds
their drivers and hold buffers, and the east column's pins face the datapath.
The channel's rows are 14.1 um wide inside the 2 um halos, which is the least
width at which a row piece gets its own taps. Pair ``k`` takes row ``k`` of the
block, low bank west and high bank east, so that every fill beat and every
update writes one bank in each column and no column is the far one for a whole
operation. The block is centred vertically, with 16.2 um and 14.3 um of rows
above and below it. The accumulator store sits flush with the west and north
edges above the west column, its pins east, close to the update and the fill
that use it.

The pins are all on M4 on the east edge, grouped by where their other end lies
in the north-west copy. Mirroring by MX turns this order over for the south
lanes, whose links then again face the coalescer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Span from the south end (um)
     - Faces
   * - ``hint_*``, ``row_*``
     - 6 to 50
     - the coalescer
   * - ``stat_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 51 to 57.9
     - the channel to the south band
   * - ``clk``
     - 59.4 (the middle)
     - the H-tree's branch
   * - ``cfg_*``
     - 60.9 to 80
     - the channel to the south band
   * - ``rd_*``, ``wr_*``
     - 82 to 114.8
     - the top's north band

Coalescer
---------

The coalescer sits in the centre of the middle column. Its links to lanes 0 and
2 leave its west side and those to lanes 1 and 3 its east side, each level with
its lane, and the gradient input enters the west side at the middle. Clock,
reset, scan and status pins are at the middle of the south side, toward the
top's clock root and register block.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - ``u_merge.g_store[0].u_store``
     - MY
     - 16.2, 34.56
   * - ``u_merge.g_store[1].u_store``
     - MY
     - 16.2, 64.8
   * - ``u_staging.g_bank[0].u_bank``
     - R0
     - 48.168, 21.6
   * - ``u_staging.g_bank[1].u_bank``
     - R0
     - 48.168, 65.76
   * - ``u_staging.g_bank[2].u_bank``
     - MY
     - 64.888, 21.6
   * - ``u_staging.g_bank[3].u_bank``
     - MY
     - 64.888, 65.76

The two ``fakeregfile_64x64`` of the merge store stand one above the other at
the west middle, 15.1 um inside the core edge, so the skid buffer and issue
stage get rows between them and the gradient pins. Their pins face east, toward
the adders and the rounding stage, which fill the 23.6 um strip between them and
the staging buffer. The four ``fakeram_256x64`` of the staging buffer form two
columns back to back, the west column's pins facing the merge logic and the
west lanes' readers, the east column's the east lanes' readers. Each lane's
reader takes words from all four banks, so the data of each column crosses to
the other side round the ends of the block, which is where global routing is
busiest (7% of the die over capacity, at most 136%). Detailed routing closes
with no violation.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Span (um)
   * - West
     - lane 0 links
     - 87.44 to 123.44 from the south end
   * - West
     - ``grad_*``
     - 45.72 to 81.72
   * - West
     - lane 2 links
     - 4 to 40
   * - East
     - lane 1 links, lane 3 links
     - as lanes 0 and 2
   * - South
     - ``clk``
     - 48.6 (the middle)
   * - South
     - ``rst_n``, ``scan_*``, ``stat_idle``
     - 36.6 to 60.6

64-row lane
-----------

The 64-row product has a lane of its own, ``eou64_lane``, which wraps the same
lane core with a 64-row cache. It keeps the 32-row lane's ports, pin order,
layers, grid, halos, scan chains, spare-cell mix, clock buffers and skew bound,
and is laid out by the same scripts with its settings in
``flow/eou64_lane/settings.tcl`` and ``flow/eou64_lane/macros.tcl``. Its
macros are four ``fakeram_256x128`` banks of 16.72 by 84 um, one for each
word of a beat (word ``w`` in bank ``w mod 4``), and two ``fakeram_32x46``
accumulator stores of 6.08 by 11.2 um. One layout serves both grades, and it
is built at 900 MHz.

Outline
~~~~~~~

We sized the outline as the 32-row lane's, from the synthesized netlist to the
area at the end of the flow:

.. list-table::
   :header-rows: 1

   * - Area (um2)
     - 64-row lane
   * - Standard cells after synthesis (25,673 cells)
     - 4,270.6
   * - Scan flops (0.073 um2 more each, 8,216 of them)
     - 598.9
   * - Taps and end caps
     - 93.1
   * - Spare cells (25 clusters of 20)
     - 59.8
   * - Port buffers, clock tree, hold buffers and repairs, to routing
     - 450.6
   * - Macros, by their LEF outlines
     - 5,754.1
   * - Total at the end of the flow
     - 11,227.1
   * - Core at the target (54%)
     - 20,791
   * - Core chosen (um)
     - 153.792 x 136.08
   * - Utilization reached
     - 53.65%
   * - Die (um)
     - 155.952 x 138.24

The plan's first estimate, a lane of about 147 by 133 um, would have held
4,480 um2 of standard cells at 54%, while the netlist ends the flow with
5,473 um2, so the outline grew by 10%. Its proportions come from the top. The
top is a 3:2 rectangle whose height is two lanes, one 12 um channel and two
1.08 um margins, and its width must hold two lanes, the reused coalescer
(97.2 um) and two channels of at most 12 um. A lane of height H is then at
most 1.5 H - 51.15 um wide. We took the height as a whole number of 2.16 um
steps and the width as a multiple of 0.432 um, and checked the result at the
end of the flow, so the top comes to about 435.8 by 290.5 um with 1.34 um
between each lane and the nearest die edge.

At the RTL freeze the outline becomes the ``die_area_um2`` goal of the two
sign-off configurations of ``eou64_lane``: at most 21,600 um2, against the
die's 21,558.8 um2.

Banks and accumulator stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank is 84 um tall and the core 136 um, so the banks cannot stack as the
32-row lane's did. They stand in one row on the west, outer edge as two pairs,
each pair facing one channel: the west bank MY with its pins east, the east
bank R0 with its pins west. Every pin edge then faces rows that hold its
drivers and hold buffers, and the two pairs stand back to back.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - ``u_core.u_banks.g_bank[0].u_bank.u_macro``
     - MY
     - 1.08, 28.08
   * - ``u_core.u_banks.g_bank[1].u_bank.u_macro``
     - R0
     - 39.4, 28.08
   * - ``u_core.u_banks.g_bank[2].u_bank.u_macro``
     - MY
     - 60.44, 28.08
   * - ``u_core.u_banks.g_bank[3].u_bank.u_macro``
     - R0
     - 98.76, 28.08
   * - ``u_core.u_accumulators.g_store[1].u_store.u_macro``
     - R0
     - 134.784, 32.4
   * - ``u_core.u_accumulators.u_store.u_macro``
     - R0
     - 134.784, 47.52

.. figure:: images/eou64_lane_placed.png

   The placed 64-row lane: the banks on the west, the channels between the
   facing banks, the stores east of the block and the logic in the bands and
   the east part.

.. figure:: images/eou64_lane_routed.png

   The routed 64-row lane with its signal and clock wires.

The channels are 21.6 um between the facing banks, 17.6 um of rows inside the
halos, for 534 bank pins each where the 32-row lane's channel served 278. A
bank's read data leaves its lower half and its write data and address enter
its upper half, so the channel's nets spread over both of its ends. The block
is centred vertically, with 25 um and 23 um of rows below and above it, and
the logic fills the east part of the lane and both bands. A block on the
south edge gave the tree 40 to 50 ps less insertion, but all 944 nets of the
east channel then had to leave through its north end, which global routing
could not fit (the floorplan run record). The backs of the two pairs stand
4.32 um apart, within their halos, so no row piece lies between them.

The accumulator stores stand one above the other in the row channel between
the bank block and the east edge, at least the tap span from both, with their
pins west toward the step unit. The step unit reads each row's accumulator,
adds the mean squared gradient and writes it back, and a first placement put
its registers around y = 45 um, so the stores are centred there.

Power grid
~~~~~~~~~~

The grid is the 32-row lane's: rails on M1 and M2, VDD and VSS straps on M5
every 5.4 um, the partition's supply pins. Only the first pair's offset
differs, 2.928 um from the core's west edge. With the 32-row lane's 18.1 um
channels two bank pin edges fell under a strap, whose vias to the supply bars
came out (218 warnings in the floorplan). The channel width and the offset
put every bank pin edge's bar end 2.36 um from the nearest strap pair, close
to the 2.45 um that the 5.4 um pitch allows at most, and ``macros.tcl`` places the
stores where their pin edge stands farthest from a pair. The script stops
when any macro comes within 0.27 um.

Pins
~~~~

The pins keep the 32-row lane's order on the east edge, on M4, with the spans
stretched to the taller edge:

.. list-table::
   :header-rows: 1

   * - Ports
     - Span from the south end (um)
     - Faces
   * - ``hint_*``, ``row_*``
     - 6 to 59.1
     - the coalescer
   * - ``stat_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 60.1 to 67.6
     - the channel to the south band
   * - ``clk``
     - 69.12 (the middle)
     - the H-tree's branch
   * - ``cfg_*``
     - 70.6 to 89.1
     - the channel to the south band
   * - ``rd_*``, ``wr_*``
     - 91.1 to 134.2
     - the top's north band

Clock tree
~~~~~~~~~~

The tree has the 32-row lane's buffers, skew bound, leaf diameter and sink
slew. Two settings differ, because the deepest gated branch sets the whole
tree's insertion. The registers behind one clock gate spread further here: the
update's word registers capture read data of all four banks and lie along the
bank channel, over 45 by 111 um in one placement, and below their gate the
tree needed four buffer levels. Placement is therefore denser (0.90 against
0.60), and the stage gives every gate that clocks registers
``ICGx4_ASAP7_75t_L`` in place of synthesis's x1 gate
(``register_gate_master``), which took 41 to 47 ps into its own subtree at the
slow corner. The tree builder's estimate of the tree went from 325 to 340 ps
at density 0.60 with x1 gates to 239 to 268 ps, against the 32-row lane's 229
to 254 ps. On the final layout's extraction at the slow corner the registers
come 247 to 281 ps after the clock pin (mean 266 ps), and the 32-row lane's
228 to 290 ps (mean 246 ps). The SRAM clock gates are handled as in the
32-row lane.

Spare cells
~~~~~~~~~~~

Clusters stand on a 5 by 4 grid over the core (31 by 34 um) and beside the
registers of the tag array (two), the fill (one) and the eviction (two), 25
clusters and 500 cells, 1.64% of the other standard cells. Every logic cell
lies within 23.5 um of a cluster.

Macro placement rules
---------------------

These hold in both partitions, and the floorplan check tests them:

* Macros are R0 or MY only. A rotated bank would put its M4 pins on a
  horizontal edge.
* Macro origins lie on a 2.16 um grid, a whole number of rows and of M4 tracks
  (0.048 um), so that every macro pin lies on a track. Off the grid the router
  found no access point to 764 pins.
* Stacked macros stand one grid step (2.16 um) apart. Abutted, the router left
  two spacing violations at the first pins above the seam.
* A macro is flush with the core edge or at least 14 um from it, and channels
  between macros are at least 14 um wide inside the halos, because narrower row
  pieces get no tap.
* Every macro has a 2 um halo in which no standard cell is placed.

Power grid
----------

M1 and M2 carry the rails under every row. VDD and VSS straps on M5, 0.216 um
wide (0.12 um until release 2.0) with 0.072 um between the two, repeat every 5.4 um across the whole
partition, macros included, and are the partition's supply pins. A 5.4 um pitch
puts at least one whole pair over the narrowest macro (``fakeram_32x46``, whose
supply bars span 5.98 um), where the straps join the macro's M4 bars. The
first pair stands 2.7 um in from the core's west edge in the coalescer and
2.16 um in the lane. No pair may end just short of the bars' end at a macro's
pin edge: the bars stop 24 nm from the pins there, and an M4 to M5 via at the
bars' end comes closer than the 40 nm of rule M4.S.2 to the router's wire on
the pin. At 2.7 um the lane's VDD strap ended 20 nm short of the bars' end in
the banks' east column and gave 18 such markers; at 2.16 um every pair in
either partition stays at least 0.27 um from the bars' end at each pin edge.
The
straps block 12.4% of the M5 tracks (8.9% at 0.12 um). The rails are fed every 2.7 um at most, so the
drop along a rail is well under a millivolt, and the partition's drop is set by
the vias and the straps between the top's M6 straps, within the 1% that a
partition has of the 3% per rail.

Clock tree
----------

The tree starts at the partition's clock pin and is built of LVT buffers
(``BUFx4``, ``BUFx8``, ``BUFx12f``) with at most 30 ps of skew. Leaf clusters
are at most 20 um across and aim at 50 ps of slew at the registers at the slow
corner: a leaf of the step unit's gated clock that spanned 26 um came to 82 ps
at the typical corner after routing, where sign-off allows 60 ps. Clock wires
are estimated on M5 and routed on M4 and M5. Built, the lane's tree reaches its
registers 226 to 249 ps after the clock pin at the slow corner, and the
coalescer's 213 to 232 ps. The 64-row lane's tree differs in two settings,
given in its own section.

Each SRAM clock pin is driven by a clock gate of its own, in the SRAM's
wrapper, that opens only on the cycles on which the macro is enabled (a
register file has one for each port). The gates are taken off the clock net
while the tree is built, because the tree builder would otherwise give the
SRAMs a macro tree of their own that arrives well before the registers.
Afterwards each gate is moved beside its SRAM's clock pin and driven from the
net that feeds the nearest register leaf, so the macro is clocked like the
registers around it. Synthesis gives an x1 gate, which drove the 25 fF pin
with 290 ps of slew and 194 ps of delay at SS, so the stage swaps it for the
x8 gate of the same kind (33 ps of slew, 40 ps of delay). Until release 2.0
each SRAM had a plain leaf buffer in the gate's place. An earlier version hung the clock pins on the nearest leaf net itself, and one leaf in the
lane then carried three macros, two of them 39 and 54 um away: its 55 registers
saw 156 ps of slew and arrived 72 ps after the mean, which failed sign-off's
clock slew and port skew.

The coalescer's trunks, the clock nets that drive only the tree's own buffers,
are routed before the signal nets and held to 1.5 times their pins' bounding
box and 5 um (``clock_trunk_detour`` in its settings, ``flow/route.tcl``). The
staging banks stand as one block in the middle of the coalescer, with a 2.16 um
seam between their rows, and the trunk from the tree's centre to its east side
crosses it. Without the limit, global routing planned that trunk through the
seam, but detailed routing found the seam full of signal wires and went round
the banks over the top of the core, about 250 um for a 90 um box: the east
lanes' link registers came about 58 ps late at the slow corner, and the skew
over the port registers was 60.7 ps against 55.5 ps at 1.111 ns (first release
attempt of 2.0, at e85a2ce). Routed first, the trunk keeps to the seam, and
the same check reads 20.4 ps (trial run at the commit that brings the limit).
The lane's trunks come to at most 1.9 times their boxes without the limit, so
the lane keeps its routing as it was.

Scan
----

Every flip-flop of a partition is a scan flop. The flow swaps each
``DFFHQNx<n>`` for ``SDFHx<n>`` of the same Vt after the floorplan, keeping its
name, and stitches four chains after a first global placement: the flops are
taken in a serpentine over 8.64 um bands of rows and the sequence is cut into
four equal chains from ``scan_in[k]`` to ``scan_out[k]``. ``SDFH`` has only
``QN``, so each chain inverts at every flop. The lane's chains hold 1,765 or
1,766 flops, the coalescer's 896.

Spare cells
-----------

Every level carries spare cells in its base layers, so that a late change can
be made in metal alone. They come from the layout flow, not from synthesis:
``flow/spares.tcl`` places them on free sites before the first global
placement and fixes them there, and placement, the tree and the repairs work
around them. The synthesized netlists and their cell counts are those of the
RTL. Release 1.2 is the first change made with them: 13 of the top's spares in
the clusters beside the clock root and the register block (ECO document).

What a change needs
~~~~~~~~~~~~~~~~~~~

The mix follows the changes that this design is likely to need after the base
layers are fixed:

* a register bit or a counter step, in the lane's tag, fill and evict control,
  the coalescer's merge and staging control or the top's register block: one
  or two flip-flops with a few gates in front of them (an increment bit is an
  XOR2 and a NAND2 or NOR2);
* a changed compare or decode: NAND2, NOR2, NAND3 and the complex gates
  AOI21 and OAI21;
* a gate or a multiplexer on a control or datapath bit. The kit has no
  two-input multiplexer, so a multiplexer is an AO22 with an inverter on its
  select;
* a hold or setup fix on a port path: a buffer or an inverter pair of a weak or
  a strong drive.

One cluster therefore holds 20 cells:

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Count
     - Use
   * - ``INVx1``, ``INVx4``
     - 2, 1
     - inversions, multiplexer selects, a strong driver
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - hold delay and setup repeaters in two strengths
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - enables, decodes, increment carries
   * - ``NAND3x1``, ``AOI21x1``, ``OAI21x1``
     - 1, 1, 1
     - wider compares and gated conditions
   * - ``XOR2x1``
     - 1
     - a counter bit or a parity
   * - ``AO22x1``
     - 2
     - two multiplexers, with the inverters
   * - ``SDFHx1``
     - 2
     - register bits
   * - ``TIEHIx1``
     - 1
     - a constant one for a changed input
   * - ``TIELOx1``
     - 2
     - ties for the cluster's own inputs, one for the gates and one for the
       flip-flops; either may be freed for a constant zero

The cluster is 8.9 um of cells wide, about 2.4 um2, and the flow stacks it
into a block of about 2 by 2.5 um.

How many
~~~~~~~~

A cluster serves a change of up to two register bits and about a dozen gates.
We plan one cluster per grid cell of about 30 um, since a spare more than about
30 um from the logic it joins adds a wire whose delay (about 15 to 20 ps at the
slow corner on M2 to M4) eats a port path's or a long path's margin. On top of
that grid come two clusters for each unit where changes are most likely, so
that two independent changes there do not compete for one cluster. That gives
1.5 to 2% of a level's standard cells, within the 1 to 2% that a chip team
usually sets aside:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters beside control logic
     - Clusters
     - Spare cells
     - Share of the level's other cells
   * - ``eou_lane``
     - 4 x 4 (29 um)
     - tags 2, fill 1, evict 2
     - 21
     - 420
     - 1.6% of 26,100
   * - ``eou_coalescer``
     - 3 x 4 (32 x 31 um)
     - merge 2, staging 2
     - 16
     - 320
     - 1.6% of 20,000
   * - ``eou``
     - 6 x 4, of which 4 fall outside the partitions
     - register block 1, clock root and reset synchronizers 1, AXI4 request
       stages and write queue 2, link stages in the channels 2, gradient input
       in the gap between the west lanes 1
     - 11
     - 220
     - 1.7% of 12,600

The shares are of the other standard cells of release 1.0's final layouts;
the floorplan check gives the share of each new layout.

Where
~~~~~

Grid clusters stand at the centres of a regular grid over the core. In a
partition a centre that falls on a macro takes the nearest free sites, which
puts a cluster in the channel between the lane's bank columns and beside the
coalescer's stores. In the top the partitions carry their own spares, so a
centre on a partition gets no cluster, and only the four centres in the middle
column's north and south bands remain.

The other clusters stand beside the logic where changes land, at the places
where the registers of those units lay in release 1.0 (``flow/LEVEL/settings.tcl``
gives them in the level's own coordinates): the lane's tag array control
(north-east), its fill (north of the bank block) and its evict control (east);
the coalescer's merge beside its stores and its staging control at the north;
the top's register block and clock root in the south band, the AXI4 master's
request stages and write queue in the north band, the link stages in the west
and east channels beside the coalescer, and the gradient input's port buffers
and repeaters in the gap between the west lanes. The top's south band also
holds two grid clusters, so four clusters stand within 40 um of the register
block. The gradient clusters were added after a first layout
with spares, in which the check found the gradient input's buffers on the west
edge 133 um from the nearest cluster; a port path's hold or setup fix is one of
the changes the spares are for. The gap first had two clusters. The layout of
commit c525728 has 11,823 other standard cells in the top, and twelve clusters
were 2.03% of them, over the bound of 2%, so the gap now has one cluster 54 um
from the west edge, as in the derivative's top.

How they are tied
~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` finds free sites by query: it marks the sites of every row
that taps, macros (with their halo) and hard blockages take, and puts each cell
of a cluster on the free place nearest the cluster's centre. Every cell is
named ``spare_<cluster>_<cell>_<n>``, such as ``spare_tags0_nand2x1_1``.

* All gate inputs are tied low through the cluster's first ``TIELOx1``, and
  the outputs are left open, so a spare gate draws only leakage. A change
  disconnects the inputs it needs from the tie net.
* The flip-flops' data, scan input and scan enable are tied low through the
  second ``TIELOx1``. With the scan enable low and the data low the flop holds
  a constant, and it stays off the scan chains: a spare flop on a chain would
  be a test path through a cell that a change may later take over.
* The flip-flops' clock pins are on the level's working clock (``clk`` in a
  partition, the top's register tree in the top), so the tree builder includes
  them among its sinks and balances them. A flop that a change brings into use
  is then already clocked at the tree's arrival, and the change needs no new
  clock wire, which a metal-only change could not buffer. The cost is the clock
  pin's load and internal power on 42, 32 and 24 flops. A spare flop that a
  change puts in the top's ``clk_ctrl`` domain must be moved to that clock's
  net by the change.
* Gates, ties and their tie nets are dont_touch, so no repair resizes or
  removes them. The flops are left free, because the tree builder stops on a
  dont_touch sink; they have no timing path, so no repair changes them.

Checks of the spares
~~~~~~~~~~~~~~~~~~~~

``checks/spares.py`` reads a level's DEF and holds the plan: the number of
clusters, a share of 1 to 2% of the other standard cells, the exact mix of
every cluster, every spare fixed and each cluster within 10 um, every input
but a flop's clock on a spare tie net and every other output open, the flops
on a working clock, the grid clusters, every other logic cell within a
distance of a cluster (25 um in the partitions, 60 um in the top, whose own
cells also fill the channels), and clusters inside the area of the registers
of each named unit. The partitions' floorplan check runs it on the placed
layout, in CI too, and ``make checks`` runs it on every level's final layout.
The layout flow counts the spares into utilization; the utilization check
prints the figure without them beside it.

Ports
-----

Every input and output gets a buffer beside its pin after the scan chains are
stitched, so that no port meets logic directly (sign-off's port-buffer rule)
and the scan inputs get theirs too. The clock input is left to the tree.

Signal pins are 0.084 um deep, the clock pin 0.288 um, and a routing
obstruction caps the clock pin's inner end: from 0.024 um inside the pin to
0.144 um beyond it, 0.24 um to each side (``flow/pins.tcl``). Inside the
partition the clock net lands on its pin by a via, which left the pin's inner
end bare in the abstract, and sign-off's routing check takes the pin with the
top's wire on it as one shape. The inner end of that shape is then a line end,
whose keep-out (0.048 um on M4 and M5) met the corners of the internal landing,
in every lane and in the coalescer, at a depth of 0.084 um and again at
0.288 um; the router's own check saw neither. The abstract carries the cap,
which covers those corners; on the routed top, adding the cap to the lane's
abstract removed both markers at lane 0's clock pin. A pin 0.12 um wide, which
has no line end under the rule, was tried too, but the top's 0.024 um wire on
it broke the rule that M4 and M5 shapes be rectangles.

Utilization with the row store
------------------------------

The outlines above were fixed at RTL freeze, and the die-area goals of the
specification hold them (14,200 um2 for the lane, 21,600 um2 for the 64-row
lane). The eviction's row store, which keeps the read-out of a victim off the
write channel (Lane, Eviction path), adds about 1,700 flip-flops and their
output multiplexer to each lane: synthesis now gives 23,322 cells for the lane
(8,768 registers) and 27,830 for the 64-row lane, against 21,195 and 25,673
before. In the same outlines the routed lanes reach 59.73% and 57.45%, against
the specification's 54%. The layout flow's ``target_utilization`` is set to
60% and 58%, so that the floorplan check holds each layout to what the flow
now aims at, while ``make checks`` still holds both to 54% and misses. The miss
is listed in ``signoff/pending``. Both lanes route without overflow and close
timing at 900 MHz at these figures.

Checks
------

``flow/check_floorplan.tcl`` reads a placed or final DEF and holds it to these
settings: utilization (within 1 point of the target at the end, and at most the
target after placement), macro orientation, overlap and edge gaps, the halos,
the side and span of every pin, supply pins on M5, every flop but the spares a
scan flop on one of the chains, balanced chains, and no wiring above M5, and it
runs the spare-cell check. CI runs it on both partitions' placements.

Top level
---------

The top's outline follows the partitions' abstracts. Its height is two lanes
and one channel, and its width follows from the 3:2 ratio, so the die is
377.46 by 251.64 um. The lanes sit in the corners, mirrored so that every lane's
pin edge faces the middle column, and the coalescer sits in the centre of that
column. ``flow/eou/floorplan.tcl`` places the partitions by query from their
abstracts and measures the channels after ``place_macro`` has snapped them to
their tracks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
   * - ``u_lane0`` (north-west)
     - R0
     - (8.964, 131.76)
   * - ``u_lane1`` (north-east)
     - MY
     - (249.264, 131.76)
   * - ``u_lane2`` (south-west)
     - MX
     - (8.964, 1.08)
   * - ``u_lane3`` (south-east)
     - R180
     - (249.264, 1.08)
   * - ``u_coalescer``
     - R0
     - (140.16, 62.112)

The gap between the lane rows is 11.88 um, and the channels beside the
coalescer are 11.964 um (west) and 11.904 um (east), within the specification's
12 um. The coalescer is narrower than the middle column, so the lanes stand
7.884 um in from the west and east edges to keep both channels at 12 um or less.
The middle column holds a north band of 61 um above the coalescer for the AXI4
master and its read-data capture registers under the memory pins, and a south
band of 61 um for the register block, the clock root and the reset
synchronizers, with the clock pin at the centre of the south edge. The gradient
input enters on the west edge at mid-height and runs along the channel between
the west lanes to the coalescer's west side. The power grid and the bumps are
described in Power grid of the top, and the H-tree in Clock tree.

The top reaches some partition pins with a via from the layer across (M5 onto
an M4 pin, M4 onto an M5 pin) where its channel is crowded. In a trial, such a
via's M5 landing on two lane pins stood too close to the lane's own M5 wiring
along its edge, in every call of the router. Each partition is therefore routed
with the layer across from its pins kept out of a 0.3 um strip along every edge
that holds pins (``flow/route.tcl``); the strips come out in the ECO stage
before the layout is filled and saved, so the abstract shows only real metal. While the top is routed, the cut
layers V3 to V5 are blocked over each partition's outline, and M2 to M5 beyond
a rim of 0.2 um along its edges, through which the pins are reached
(``flow/eou/route.tcl``); the blockages come out once the ECO stage has routed
its changed nets.
With the cut layers blocked alone, the router did not close over the coalescer
(1,941 violations left), since the strips, free in the abstracts, drew the
top's wires into the partitions' free tracks; with M2 to M5 blocked beyond the
rim as well it closed to a few violations at partition pins. The top's
routing stage ends with a scripted repair of what the router leaves: when two
calls of the detailed router leave at most 20 violations, the nets named in
them lose their wires, get new guides from an incremental global route and are
routed again, at most three times (``flow/eou/detailed_route.tcl``).

Every level's routed database then goes through an ECO stage of its own
(``flow/eco.tcl``, ``flow/eou/eco.tcl``), which repairs the last setup and
hold misses on the extracted wires of the detailed routes: it extracts the
parasitics, repairs the cells of the missing paths against the stage's
margins (setup on the failing paths alone, hold only where an end misses the
margin), routes the changed nets again from new global routes and undoes a
round that loses, then fills. Until release 2.0 these steps ended the routing
stage; as a stage of their own they can run again on a routed database
without routing it again (``make eco-LEVEL``). The design rules
(slew, load, fanout) are repaired at placement with ``test_mode`` free, because
sign-off judges them on the nets that case analysis holds constant too; with it
held, an inverter of ``test_mode`` that drives ten test multiplexers from the
south band to the east channel reached 0.36 ns of slew at the slow corner,
over the 0.32 ns limit. That repair placed 74 buffers in the release 1.1
candidate (commit 9322495). The candidate's top nonetheless grew from 12,553
own cells to 15,916; the logs show where: the router's setup repair on global
routes ended, with setup already met, with a pass that sized 3,873 cells and
added 3,231 buffers against the coupling of neighbouring wires, which no limit
asks for. The release's flow gives that repair the cells of failing paths
alone (``tools/top_hooks.tcl``), and the top came back to 12,668 own cells.

Derivative top
--------------

The derivative's top ``eou64`` is laid out by the 32-row top's scripts
(``flow/eou/``) with its own settings (``flow/eou64/settings.tcl``), which start
from the 32-row top's and change only what the larger lanes move. It holds the
four 64-row lanes and the 32-row unit's coalescer, whose layout, views and
sign-off runs it takes as they are. The outline again follows the partitions'
abstracts by query, so it is derived here from the lane's outline of
155.952 by 138.24 um (Derivative lane) and the coalescer's 97.2 by 127.44 um.

.. list-table:: Outline of the derivative's top
   :header-rows: 1

   * - Step
     - Figure (um)
   * - Core height: two lanes and the channel between the lane rows (44 rows,
       the widest whole number of rows within 12 um)
     - 2 x 138.24 + 11.88 = 288.36
   * - Die height, with the core four rows in from the die edge
     - 288.36 + 2 x 1.08 = 290.52
   * - Die width at 3:2, on the site grid
     - 1.5 x 290.52 = 435.78
   * - Middle column: the core width less two lanes
     - 433.62 - 2 x 155.952 = 121.716
   * - Channels beside the coalescer, before the lanes move in
     - (121.716 - 97.2) / 2 = 12.258
   * - Lanes moved in from the west and east edges (five sites) to keep both
       channels within 12 um
     - 0.27
   * - Channels beside the coalescer, measured after the partitions are placed
       on their tracks
     - 11.994 (west), 11.982 (east)
   * - North and south bands above and below the coalescer
     - 80.448, 80.472
   * - Die area
     - 126,603 um2

The plan's estimate was a top of about 416 by 277 um on lanes of 147 by
133 um. The lane came out of its first synthesis at 155.952 by 138.24 um, and
the top follows it: it is 10% larger than the estimate and 33% larger than the
32-row top (377.46 by 251.64 um). The 3:2 rectangle is filled as the plan
intended: the wide lanes, the coalescer and the two channels take the width
with only 0.27 um to spare at the west and east edges, where square lanes of
the same area would have left a band of about 13 um on each side.

.. list-table:: Partitions of the derivative's top
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
   * - ``u_lane0`` (north-west)
     - R0
     - (1.35, 151.2)
   * - ``u_lane1`` (north-east)
     - MY
     - (278.478, 151.2)
   * - ``u_lane2`` (south-west)
     - MX
     - (1.35, 1.08)
   * - ``u_lane3`` (south-east)
     - R180
     - (278.478, 1.08)
   * - ``u_coalescer``
     - R0
     - (169.296, 81.552)

.. figure:: images/eou64_placed.png

   The derivative's top after placement: the lanes in the corners, mirrored
   toward the middle column, and the coalescer in its centre.

.. figure:: images/eou64_routed.png

   The routed derivative's top with its clock and signal wires: the gradient
   input along the gap between the west lanes, the memory port's wires in the
   north band and the register port's in the south band.

The reused coalescer
~~~~~~~~~~~~~~~~~~~~

The coalescer fits the new top without a change. Its width sets the channels
beside it, and those stay within the specification's 12 um once the lanes move
in by 0.27 um. Its links keep the 32-row unit's hop of three cycles each way
(its output register, the top's link stage in the channel and the lane's input
register), against the specification's four. The link pins still face each
other across one channel: a north lane's link pins span 157.2 to 210.3 um of
height and the coalescer's link pins for that lane 169.0 to 205.0 um, and
mirrored so in the south. In the routed top the worst path from the coalescer
into the top's registers has 547 ps to spare and the worst from the top's
registers into the coalescer 332 ps, in the flow's extracted timing at the
slow corner.

What does change is the clock. The 64-row lane's own tree is about 60 ps
deeper than the coalescer's (287 against 218 ps from the clock pin to the
middle of the registers, from their slow views), so the coalescer's registers
now run early against the rest of the unit. The paths that feel it are the
scan ports, whose budgets split the period evenly between the top's pin and the
partition's pin, so that little is left on either side. The clock tree document
(The derivative's tree) gives the balance and what it costs.

Pins
~~~~

The edges are those of the 32-row top: the memory port on the north edge of the
middle column, the gradient input on the west edge in the gap between the west
lanes (its 100 pins from 139.88 to 145.68 um), control and test on the south edge of the middle column, and the
clock pin at the centre of the south edge (217.872, 0 um). One thing moves. In
the 32-row top every scan port lies east of the clock pin, and from the
north-west lane's pins that end of the south edge is 283 um away; on the taller
derivative that lane's scan outputs missed their port budget by 12.5 ps in the
first routed trial. The scan ports of the two west lanes' chains
(``scan_in[19:16]``, ``scan_in[11:8]`` and their outputs) therefore stand west
of the clock pin, beside the register port (``west_scan_ports`` in the
settings), at about 158 um from the west edge, which takes the north-west
lane's scan wires from 283 to about 216 um.

Routing over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 32-row top keeps the rim of 0.2 um inside each partition open on M2 to M5
all round. On the derivative the router used that rim to run M3 and M5 wires
for up to 15 um along the lanes' pin edges, inside their outlines, and dropped
vias there onto the blocked cut layers: 30 violations were left at the lanes'
edges, and the extraction that follows found ten nets touching another net.
The derivative's top opens the rim only where a pin is reached across it, on
M4 along the partitions' west and east edges and on M5 along their south and
north edges, and blocks M2, M3 and the rest of M4 and M5 over the whole outline
(``partition_rims`` in the settings, ``flow/eou/route.tcl``).

Power estimate
~~~~~~~~~~~~~~

Each lane draws more than the 32-row lane, mostly in its banks: four
``fakeram_256x128`` at 5.63 mW and two ``fakeram_32x46`` at 0.9 mW are 24.3 mW
at 900 MHz, against 12.2 mW for the 32-row lane's SRAMs. The drop estimate
(``make ir-estimate-eou64``, ``flow/eou/ir_drop.tcl``) feeds the grid at the
bumps and takes each partition's power from the settings, 40 mW a lane and
35 mW for the coalescer, with the top's own cells at their activity. On the routed derivative it
reads 0.74% on VDD and 0.77% on VSS for 202 mW in all, against the
specification's 2% at the top. On the 32-row top the same estimate, at 30 and
35 mW, reads 1.22% for 162 mW, where sign-off read 0.92% at the 119.3 mW of the
routed unit, so the estimate errs on the safe side. The derivative's die is
larger and carries 96 bumps against 70, so its drop is lower for more power.

Spare cells
~~~~~~~~~~~

The derivative's top has eleven clusters: the 6 by 4 grid, of which again only
the four centres in the middle column's north and south bands fall outside the
partitions, and seven beside the units where changes land, placed where the
routed layouts of this outline put their registers. The gradient input's gap
has one cluster where the 32-row top has two: with two, the twelve clusters
were 240 spare cells, 2.00% of the top's 11,983 other standard cells in the
trial build of release 3.0 (commit 18ecdbc), and the spare check failed on its
bound of 1 to 2%. One cluster at 54 um from the west edge reaches the port
buffers on that edge within 54 um, and ``link0`` the east end of the gap. With
eleven the layout of 08d6e0b has 220 spare cells, 1.82%, and every other logic
cell lies within 56.4 um of a cluster (at most 60).

.. list-table::
   :header-rows: 1

   * - Clusters
     - Centre (um)
     - Beside
   * - ``regs0``, ``root0``
     - (201, 44), (216, 50)
     - the register block, the clock root and its reset synchronizers
   * - ``axi0``, ``axi1``
     - (208, 232), (216, 266)
     - the AXI4 request stages and the write queue
   * - ``link0``, ``link1``
     - (163, 145), (272, 145)
     - the link stages, in the channels beside the coalescer
   * - ``grad0``
     - (54, 145)
     - the gradient input's buffers, in the gap between the west lanes
