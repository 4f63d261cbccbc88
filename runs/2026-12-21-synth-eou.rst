First synthesis of the top
==========================

The top was synthesized from commit 3032c07 with the coalescer and the lanes
as black boxes, since they are hardened apart. The first run missed 1,250 ps
by 43 ps on the memory port's outputs, on paths from the memory reset
synchronizer through the gates that hold ``m_axi_wvalid`` and the other valid
outputs low in reset.

The cause was the estimate, not the logic. With a real clock and no latency
given, synthesis counts port delays from the clock's source, so the 127 ps
that it expected of the clock tree came out of every output budget and the
812 ps budget left about 110 ps instead of 400. Sign-off counts port budgets
from the mean clock arrival at the registers, so the synthesis script now
gives every clock a latency of 0, and port budgets count from the registers'
edge in both. The same change applies to the partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Standard cells
     - 7,802
     - 7,689
   * - Flip-flops
     - 2,723
     - 2,723
   * - Cell area
     - 1,228 um2
     - 1,223 um2
   * - SLVT share of cells
     - 3.9%
     - 0.9%
   * - Estimated setup slack
     - -43 ps
     - +5 ps

The latest path is now from a lane's ``wr_valid`` pin, which the black box's
guessed timing places late in the cycle, to the write channel's ready
register. It will be timed properly once the lanes' views exist. The early
sign-off checks of the constraints pass on this netlist in both modes; paths
into and out of the partitions are not judged until their Liberty views
exist.

The log lines are in ``tools/logs/2026-12-21-synth.txt``.
