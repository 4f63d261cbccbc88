Top floorplan and H-tree on the planned outlines
================================================

Before the partitions' views existed, we ran the top's floorplan, H-tree,
placement, tree and routing on abstracts of the planned outlines that we made in
the build folder only: first lanes of 98 um square, then the lane's outline of
119.232 x 118.8 um once its settings landed, each with its pins where its pin
plan puts them, and the coalescer at 98.064 x 129.6 um with the pins of its
floorplan. None of these abstracts is part of the flow. The tap arrivals below
are the floorplan stage's estimates at the slow corner.

H-tree topology
---------------

The first tree shared one branch buffer between the two lanes of each side, and
hung the coalescer's branch buffer on the trunk at its foot, one leg length west
of the coalescer's clock pin. With 98 um lanes the taps came 3.5 ps apart.

With 119 um lanes the coalescer's branch buffer had to stand at the far west
end of the south band, and the trunk's Steiner tree then ran from the clock
root west along the band and up the channel instead of up the middle::

   clock_branch_lane0/A           67.89:79.99
   clock_branch_lane1/A           73.64:86.98
   clock_branch_coalescer/A       59.43:69.83
   slow   taps: earliest 133.84, latest 157.16, mean 148.87, spread 23.32 ps (limit 20)

The H holds only while the trunk net's loads stand on the H. The coalescer's
branch buffer moved to the bar, where the bar crosses the channel, and each lane
got a branch buffer of its own at the bar's ends. The coalescer's leg is then
longer than a lane's by the run along the south band (120 against 70 um), and
its tap came 10.5 ps late. Moving the lanes' branch buffers out along the bar by
half that difference, so that every tap has the same length of wire from where
the coalescer's branch leaves, brought the spread to 6.7 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Spread of the taps, slow, estimate (ps)
   * - Shared branches, coalescer off the trunk's foot (98 um lanes)
     - 3.5
   * - The same with 119 um lanes
     - 23.3
   * - Branch per lane, coalescer off the bar, equal buffers
     - 10.5
   * - Lanes' branches out along the bar, equal wire
     - 6.7

Register tree
-------------

Built on the list of the register root's net and every gated net, the tree
builder left the gated branches unbalanced::

   [WARNING CTS-0928] By the timer the registers of clk lie 227.7 ps apart

Under a clock of its own at the register root it built one tree and balanced
them (skew 13.4 ps). With the register root on the coalescer's leg the top's
registers came 55 ps after the partitions' (estimated); on the trunk beside the
clock root they came early enough for delay cells to balance them.

Routing on the abstracts
------------------------

Detailed routing left 2,559 violations, 1,738 of them on M5 at the coalescer's
west and east edges, where its link pins lie two tracks apart. The real views
routed clean (see the routing record), so nothing followed from it but the
check.
