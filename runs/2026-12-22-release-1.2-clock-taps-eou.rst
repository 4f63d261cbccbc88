.. written by scripts/timing_tables.py (make reports), not by hand

Clock taps and insertion, commit 8425e68
========================================

``make check-clock-tree`` read the routed top flat with its partitions at
commit ``8425e68``, on 2026-12-22, in the functional mode without OCV. Arrivals
are of the rising edge of ``clk`` from the clock pin, in ps. A tap is the first
cell on the clock net inside its partition.

.. list-table::
   :header-rows: 1

   * - Tap
     - Slow
     - Fast
   * - ``u_coalescer/clk``
     - 181.4
     - 136.7
   * - ``u_lane0/clk``
     - 174.5
     - 130.9
   * - ``u_lane1/clk``
     - 182.1
     - 137.3
   * - ``u_lane2/clk``
     - 170.4
     - 127.9
   * - ``u_lane3/clk``
     - 180.0
     - 135.4
   * - Spread
     - 11.7
     - 9.4

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Insertion, slow / fast
     - Skew, slow / fast
   * - ``clk``
     - 34532
     - 462.5 / 312.0
     - 89.2 / 66.5
   * - ``clk_ctrl``
     - 243
     - 422.4 / 258.8
     - 6.8 / 6.1

Lines from the reports::

   slow: CLOCK sinks clock clk flops 34532 insertion_max_ps 462.5 insertion_min_ps 373.3 skew_ps 89.2
   slow: CLOCK sinks clock clk_ctrl flops 243 insertion_max_ps 422.4 insertion_min_ps 415.5 skew_ps 6.8
   slow: CLOCK tap instance u_lane0 master eou_lane arrival_ps 174.5 pin u_lane0/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane1 master eou_lane arrival_ps 182.1 pin u_lane1/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane2 master eou_lane arrival_ps 170.4 pin u_lane2/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane3 master eou_lane arrival_ps 180.0 pin u_lane3/clkbuf_0_clk/A
   slow: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 181.4 pin u_coalescer/clkbuf_0_clk/A
   fast: CLOCK sinks clock clk flops 34532 insertion_max_ps 312.0 insertion_min_ps 245.5 skew_ps 66.5
   fast: CLOCK sinks clock clk_ctrl flops 243 insertion_max_ps 258.8 insertion_min_ps 252.7 skew_ps 6.1
   fast: CLOCK tap instance u_lane0 master eou_lane arrival_ps 130.9 pin u_lane0/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane1 master eou_lane arrival_ps 137.3 pin u_lane1/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane2 master eou_lane arrival_ps 127.9 pin u_lane2/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane3 master eou_lane arrival_ps 135.4 pin u_lane3/clkbuf_0_clk/A
   fast: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 136.7 pin u_coalescer/clkbuf_0_clk/A
