Derivative top: from the planned outline to a routed eou64
===========================================================

The derivative's top runs the 32-row top's scripts with its own settings. We
took it through the whole flow five times before its sign-off, each time on the
views that the lane's flow gave then, with the coalescer's views of the
32-row build. Timing below is the flow's own, on its extraction at the slow
corner, unless a line says otherwise.

Stand-in lane on the planned outline
------------------------------------

Before the 64-row RTL existed we built a stand-in lane in a scratch clone only:
the 32-row lane's netlist under the name ``eou64_lane``, laid out at the plan's
outline of 147.312 by 133.92 um with the 64-row lane's pin plan, and the
32-row top's netlist under the name ``eou64``. Nothing of it is part of the
flow. The scripts ran from floorplan to GDS unchanged, on a die of 422.82 by
281.88 um::

   floorplan: channels beside the coalescer 11.994 um, lanes 2.430 um in from the west and east edges
   slow   taps: earliest 182.82, latest 193.10, mean 186.77, spread 10.28 ps (limit 20)

It ended at +6.2 ps of setup and +11.1 ps of hold, and the drop estimate read
1.03% at 202 mW. A first spare check on the placed stand-in found one cluster
beside the register block where the plan asks two, so ``root0`` moved into the
block's area.

The trial lane
--------------

The lane's first netlist (25,675 cells) gave a trial outline of 155.952 by
138.24 um, and the top grew to 435.78 by 290.52 um. Placed, it had +11.6 ps of
setup (+31.9 ps on the trial global route). Routed with the 32-row top's
settings it ended at -12.5 ps. Every miss was on a scan port:

.. list-table::
   :header-rows: 1

   * - Worst path of the group, routed, slow corner (ps)
     - 32-row top
     - Trial, 32-row settings
     - West scan ports
     - Lead 10 ps, margin 10 ps
   * - Top's scan inputs into the coalescer
     - +46.5
     - -12.1
     - -5.7
     - +28.1
   * - Lanes' scan outputs to the top's pins
     - +39.2
     - -12.5
     - +15.3
     - +9.1
   * - Top's registers into the lanes
     - +248.5
     - +200.7
     - +197.1
     - +281.6
   * - Lanes into the top's registers
     - +100.0
     - +99.3
     - +131.1
     - +106.0
   * - Top's own registers
     - +36.1
     - +31.4
     - +52.5
     - +88.1

Two things moved these paths. The lane's own tree is about 60 ps deeper than
the coalescer's (287 against 218 ps by their slow views), and the top balances
its registers to the mean of all five partitions, so the top's mean arrival,
from which every port budget counts, stood 496 ps after the clock pin against
429 ps in the 32-row top. The scan inputs of the coalescer then start later
against its clock. And the north-west lane's scan outputs ran 283 um to the
south-east part of the south edge, with a lane side that took 624 ps from the
lane's clock pin (its scan chain ends on a late register 337 ps from the pin).

Moving the west lanes' scan ports west of the clock pin took those wires to
about 216 um. Lowering the register lead from 28 to 10 ps moves the top's mean
earlier, which the coalescer's inputs gain and the lanes' outputs lose, and a
setup margin of 10 ps makes the repairs work on the near paths. Together the
two scan groups came to +28.1 and +9.1 ps.

The lane's present layout
-------------------------

The lane's next layout (commit 6c55f36, the same outline) changed the lane's
edges, and the routed top was left with 30 router violations at the lanes' pin
edges. The ECO stage's extraction then stopped::

   [WARNING RCX-0572] Net _02795_ touches metal of another net.
   [ERROR RCX-0577] 10 faults of the layout; no parasitics are kept.

The violations were vias on V3 to V5 just inside the lanes' outlines, where
those cut layers are blocked. The router had run M3 and M5 wires for up to
15 um inside the 0.2 um rim that stays open along each partition's edges, for
instance ``wr_data[8]`` of lane 2 along x = 157.26 um from y = 16.7 down to
1.0 um. The derivative's top now opens that rim only on M4 along the west and
east edges and on M5 along the south and north edges, where the signal pins
lie (``partition_rims``). Four markers are left, at the same two pins in both
west lanes (``hint_row[10]`` and ``wr_data[110]``), where the router sees the
top's M4 wire on the pin too close to the lane's abstract obstruction beside
it; the east lanes, mirrored, show none. The 32-row top's flow also ends with
one router marker, which its sign-off's deck did not find.

.. list-table::
   :header-rows: 1

   * - Present lane, routed (ps)
     - Rim open all round
     - Rim on the pins' layers and edges
   * - Router violations left
     - 30
     - 4
   * - Setup, hold at the end of the flow
     - stopped at the ECO stage's extraction
     - +12.3, +10.1
   * - Top's scan inputs into the coalescer
     - 
     - +19.3
   * - Lanes' scan outputs to the top's pins
     - 
     - +12.3
   * - Taps, slow: spread
     - 
     - 7.6 ps (184.3 to 192.0)

The tree stage put the partitions' registers at 478.7 ps and the top's at
493.4 ps after two delay cells. The top has 100,724 um2 of instances over its
die, partitions included.

Spare clusters and the balance
------------------------------

On that layout the spare check found two clusters outside the register areas
that they serve, since the registers had moved a few microns from the trial's:
``root0`` 2 um below the register block's area and ``axi0`` 2 um below the AXI4
request stages'. They moved to (216, 50) and (208, 232), and the check passed
(1.92% of the other standard cells). The placement that followed moved the
scan groups again:

.. list-table::
   :header-rows: 1

   * - Routed, slow corner (ps)
     - Lead 10, ``BUFx12f`` steps
     - Lead 20, ``BUFx12f`` steps
     - Lead 34, ``BUFx6f`` steps
   * - Top's registers after the balance, global route's estimate
     - 497.9 (3 cells)
     - 497.9 (3 cells, the fourth overshot)
     - 513.4 (3 cells)
   * - Top's scan inputs into the coalescer
     - +33.6
     - +33.6
     - +35.6
   * - Lanes' scan outputs to the top's pins
     - -13.9
     - -13.9
     - -11.8
   * - Setup, hold at the end of the flow
     - -13.9, +7.5
     - -13.9, +7.5
     - -11.8, +6.6
   * - Router violations left
     - 6
     - 6
     - 5

The lead of 20 ps gave the same layout as 10 ps, since a fourth ``BUFx12f``
would have overshot the aim by more than it closed. With ``BUFx6f`` steps the
aim moved 15 ps, but the extracted scan groups moved only 2 ps, so the split
does not follow the global route's estimate closely. The two groups sum to
about 24 ps, and the lanes' scan outputs stay short by 11.8 ps in the flow's
timing: their lane side leaves the lane's pins 616 to 624 ps after its clock
pin, about 100 ps later than the 32-row lane's, where the chains end on late
registers behind the lane's small port buffers. That layout went to sign-off
as it stands, to see the deck's and the sign-off timing's view of both.
