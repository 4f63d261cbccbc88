Floorplan of the 64-row lane
============================

The 64-row lane (``eou64_lane``) was laid out from its first netlist: 25,675
cells with 8,216 flip-flops, and after the RTL's change of the flush walk
25,679 cells with the same flip-flops (4,270.6 um2 of standard cells by their
LEF outlines). Each idea was judged at placement and at the clock tree, which
take under half a minute together, and the chosen one through routing. The
layout flow's shared scripts now also serve this level. Their DEFs of the
32-row lane at floorplan, placement and clock tree are byte for byte those of
the scripts before the change.

Supply straps over the bank edges
---------------------------------

With 18.144 um channels, as in the 32-row lane, a floorplan of the macros
alone left 218 M4 to M5 vias out::

   [WARNING PDN-0110] No via inserted between M4 and M5 at (73.6200, 104.6400) - (73.6560, 104.7360) on VDD

The VDD strap ended exactly at the supply bars' end on the pin edges of two
banks (x = 35.99 and 73.62 um), which is the case that broke rule M4.S.2 in
the 32-row lane. The channel width and the straps' first offset now put every
pin edge's bar end midway between two strap pairs (21.6 um and 2.928 um, 2.36
um clear), and the macro script stops on a macro that comes within 0.27 um of
a pair.

Outline
-------

The trial outline came from the top's proportions: the top's height is two
lanes, one 12 um channel and two 1.08 um margins, its width is 1.5 times that,
and two lanes, the 97.2 um coalescer and two 12 um channels must fill it. A
lane of height H is then at most 1.5 H - 51.15 um wide. At 155.952 by
138.24 um the first run to the end of the flow used 54.11% of the core, and
the final layout 53.65%, so the trial outline stands.

Clock insertion
---------------

The first tree reached the registers 295 to 312 ps after the clock pin at the
slow corner, and 325 to 340 ps on the netlist with the new flush walk, where
the 32-row lane's takes 229 to 254 ps. The latest branches are those of clock
gates whose registers lie far apart. The update's two word registers (203
flip-flops each) capture read data of all four banks and lie along the bank
channel over 45 by 111 um, and the step unit's 573 gated registers took 69
by 93 um. Below their x1 gates the tree needed four to six buffer levels
(190 to 203 ps), and the tree builder brought every other register to that
time.

.. list-table:: Tree estimates at the slow corner, each from its own placement
   :header-rows: 1

   * - Trial
     - Insertion (ps)
     - Setup after the tree (ps)
     - Global route
   * - Banks centred, 19.44 um channels, density 0.60
     - 325.2 to 339.8
     - +10.4
     - 7 overflows, cleared
   * - The same, register gates ICGx4
     - 296.8 to 319.3
     - +42.4
     -
   * - Density 0.80
     - 290.3 to 312.7
     - +19.7
     -
   * - Density 0.80, register gates ICGx4
     - 273.4 to 303.8
     - +22.7
     -
   * - Banks on the south edge, density 0.60
     - 266.0 to 284.6
     - +38.5
     - fails: 944 nets over 977 tracks at the east channel's mouth
   * - The same, channels kept free of logic by soft blockages
     - 267.4 to 288.7
     - +11.4
     - fails: 13% of the die over capacity in the south-east
   * - Banks 16 um above the south edge, 21.6 um channels, ICGx4
     - 279.9 to 307.4
     - +19.9
     - routes
   * - Banks centred, 21.6 um channels, density 0.80, ICGx4 (chosen)
     - 271.4 to 290.4
     - +25.4
     - routes
   * - The chosen floorplan with the accumulator stores 14 um inside the
       east edge (final)
     - 276.1 to 302.0
     - +17.4
     - routes
   * - The final floorplan with each register gate moved to the middle of
       its registers before the tree
     - 264.3 to 298.0
     - +27.9
     -
   * - Banks on the south edge, 21.6 um channels, density 0.80, ICGx4
     - 250.5 to 282.4
     - +32.4
     - fails: up to 156% at the east channel's north end
   * - The final floorplan at density 0.90
     - 238.6 to 268.4
     - +32.0
     - routes
   * - The same, with the gates moved to the middle of their registers
     - 250.9 to 274.3
     - +26.9
     -

Copies of the widest clock gates, one for each part of their registers, made
the tree later (342 to 362 ps) and left the copies' test enables 216 ps short
of setup, so they were dropped. The tree builder's own option to copy clock
gates made no copy here. The chosen floorplan keeps the banks centred, since
the south-edge block routes only through the channels' north mouths.
Density 0.90 then brought the tree to 238.6 to 268.4 ps, 14 ps over the 32-row
lane's at its latest register, and the layout routed with more setup slack
than at 0.80, so it is the final one.

The router ends each run with one violation, a short between the clock net's
M4 taper on its pin and the obstruction that caps the pin's inner end. The
32-row lane's layout has the same one at the same place relative to its pin.
The cap is an abstract's obstruction, not metal, and sign-off's routing and
DRC checks pass.

.. list-table:: Layouts to the end of the flow, 900 MHz constraints, flow's extraction
   :header-rows: 1

   * - Figure
     - First layout (c4e7de8)
     - Density 0.80 (6c55f36)
     - Final, density 0.90 (f0b4c4c)
   * - Utilization
     - 54.11%
     - 53.80%
     - 53.65%
   * - Setup, hold (ps)
     - +16.6, +10.3
     - +12.7, +10.3
     - +35.1, +11.6
   * - Tree estimate, slow (ps)
     - 294.6 to 311.5
     - 276.1 to 302.0
     - 238.6 to 268.4
   * - Registers after the pin, extracted, slow (ps)
     -
     - 294 to 347 (mean 323)
     - 247 to 281 (mean 266)
   * - Hold buffers (share of cell area)
     - 1,766 (2.08%)
     - 1,283 (1.48%)
     - 939 (1.10%)
   * - SLVT share of cells
     - 4.23%
     - 4.64%
     - 3.98%
   * - Spare cells (share)
     - 500 (1.58%)
     - 500 (1.61%)
     - 500 (1.64%)

Both checks that the macro script and the floorplan check add for this level
were seen to fail on a bad input: a store placed 14 um from the east edge
without regard to the straps stopped the floorplan stage
(``macros: u_core.u_accumulators.g_store\[1\].u_store.u_macro has its pin
edge's bar end at 140.824 um, 0.136 um into the strap period``), and with the
21.6 um channels the stores' first place was 12.82 um from the east edge,
which the floorplan check failed (``FAIL macro_edge_gap``).

Not settled: whether the top's flat skew holds 100 ps with this lane beside
the reused coalescer. Timed by the flow on the final layout's extraction at the
slow corner, the lane's registers come 247 to 281 ps after its pin (mean
266 ps), where the 32-row lane's come 228 to 290 ps (mean 246 ps) in the same
measure, so the latest register is no later than in the 32-row lane, as
review finding DV-10 asks, and the mean is 20 ps later. The top's flat clock
check decides.
