.. written by scripts/timing_tables.py (make reports), not by hand

Clock taps and insertion, commit 62c2677
========================================

``make check-clock-tree`` read the routed top flat with its partitions at
commit ``62c2677``, on 2026-12-21, in the functional mode without OCV. Arrivals
are of the rising edge of ``clk`` from the clock pin, in ps. A tap is the first
cell on the clock net inside its partition.

.. list-table::
   :header-rows: 1

   * - Tap
     - Slow
     - Fast
   * - ``u_coalescer/clk``
     - 185.9
     - 140.3
   * - ``u_lane0/clk``
     - 174.3
     - 130.9
   * - ``u_lane1/clk``
     - 179.5
     - 135.2
   * - ``u_lane2/clk``
     - 172.1
     - 129.3
   * - ``u_lane3/clk``
     - 172.7
     - 130.1
   * - Spread
     - 13.8
     - 11.0

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Insertion, slow / fast
     - Skew, slow / fast
   * - ``clk``
     - 34310
     - 451.6 / 308.7
     - 72.8 / 83.6
   * - ``clk_ctrl``
     - 241
     - 390.2 / 233.8
     - 4.7 / 5.4

Lines from the reports::

   slow: CLOCK sinks clock clk flops 34310 insertion_max_ps 451.6 insertion_min_ps 378.8 skew_ps 72.8
   slow: CLOCK sinks clock clk_ctrl flops 241 insertion_max_ps 390.2 insertion_min_ps 385.5 skew_ps 4.7
   slow: CLOCK tap instance u_lane0 master eou_lane arrival_ps 174.3 pin u_lane0/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane1 master eou_lane arrival_ps 179.5 pin u_lane1/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane2 master eou_lane arrival_ps 172.1 pin u_lane2/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane3 master eou_lane arrival_ps 172.7 pin u_lane3/clkbuf_0_clk/A
   slow: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 185.9 pin u_coalescer/clkbuf_0_clk/A
   fast: CLOCK sinks clock clk flops 34310 insertion_max_ps 308.7 insertion_min_ps 225.0 skew_ps 83.6
   fast: CLOCK sinks clock clk_ctrl flops 241 insertion_max_ps 233.8 insertion_min_ps 228.4 skew_ps 5.4
   fast: CLOCK tap instance u_lane0 master eou_lane arrival_ps 130.9 pin u_lane0/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane1 master eou_lane arrival_ps 135.2 pin u_lane1/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane2 master eou_lane arrival_ps 129.3 pin u_lane2/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane3 master eou_lane arrival_ps 130.1 pin u_lane3/clkbuf_0_clk/A
   fast: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 140.3 pin u_coalescer/clkbuf_0_clk/A
