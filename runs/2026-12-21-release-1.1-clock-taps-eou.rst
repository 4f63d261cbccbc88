.. written by scripts/timing_tables.py (make reports), not by hand

Clock taps and insertion, commit 9322495
========================================

``make check-clock-tree`` read the routed top flat with its partitions at
commit ``9322495``, on 2026-12-21, in the functional mode without OCV. Arrivals
are of the rising edge of ``clk`` from the clock pin, in ps. A tap is the first
cell on the clock net inside its partition.

.. list-table::
   :header-rows: 1

   * - Tap
     - Slow
     - Fast
   * - ``u_coalescer/clk``
     - 183.3
     - 138.3
   * - ``u_lane0/clk``
     - 172.1
     - 129.1
   * - ``u_lane1/clk``
     - 172.2
     - 129.4
   * - ``u_lane2/clk``
     - 170.3
     - 127.9
   * - ``u_lane3/clk``
     - 176.6
     - 132.8
   * - Spread
     - 13.0
     - 10.4

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Insertion, slow / fast
     - Skew, slow / fast
   * - ``clk``
     - 34534
     - 442.1 / 294.6
     - 94.3 / 84.2
   * - ``clk_ctrl``
     - 241
     - 370.0 / 219.2
     - 5.1 / 2.7

Lines from the reports::

   slow: CLOCK sinks clock clk flops 34534 insertion_max_ps 442.1 insertion_min_ps 347.8 skew_ps 94.3
   slow: CLOCK sinks clock clk_ctrl flops 241 insertion_max_ps 370.0 insertion_min_ps 364.9 skew_ps 5.1
   slow: CLOCK tap instance u_lane0 master eou_lane arrival_ps 172.1 pin u_lane0/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane1 master eou_lane arrival_ps 172.2 pin u_lane1/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane2 master eou_lane arrival_ps 170.3 pin u_lane2/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane3 master eou_lane arrival_ps 176.6 pin u_lane3/clkbuf_0_clk/A
   slow: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 183.3 pin u_coalescer/clkbuf_0_clk/A
   fast: CLOCK sinks clock clk flops 34534 insertion_max_ps 294.6 insertion_min_ps 210.3 skew_ps 84.2
   fast: CLOCK sinks clock clk_ctrl flops 241 insertion_max_ps 219.2 insertion_min_ps 216.5 skew_ps 2.7
   fast: CLOCK tap instance u_lane0 master eou_lane arrival_ps 129.1 pin u_lane0/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane1 master eou_lane arrival_ps 129.4 pin u_lane1/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane2 master eou_lane arrival_ps 127.9 pin u_lane2/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane3 master eou_lane arrival_ps 132.8 pin u_lane3/clkbuf_0_clk/A
   fast: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 138.3 pin u_coalescer/clkbuf_0_clk/A
