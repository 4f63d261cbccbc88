.. written by scripts/timing_tables.py (make reports), not by hand

Clock taps and insertion at 800 MHz, commit 19a50fa
===================================================

``make check-clock-tree`` read the routed top flat with its partitions at
commit ``19a50fa``, on 2026-12-23, in the functional mode without OCV. Arrivals
are of the rising edge of ``clk`` from the clock pin, in ps. A tap is the first
cell on the clock net inside its partition.

.. list-table::
   :header-rows: 1

   * - Tap
     - Slow
     - Fast
   * - ``u_coalescer/clk``
     - 178.6
     - 134.3
   * - ``u_lane0/clk``
     - 173.3
     - 130.0
   * - ``u_lane1/clk``
     - 179.8
     - 135.4
   * - ``u_lane2/clk``
     - 169.6
     - 127.3
   * - ``u_lane3/clk``
     - 168.8
     - 126.7
   * - Spread
     - 11.0
     - 8.7

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Insertion, slow / fast
     - Skew, slow / fast
   * - ``clk``
     - 34534
     - 446.4 / 301.3
     - 73.3 / 62.7
   * - ``clk_ctrl``
     - 243
     - 415.3 / 240.2
     - 8.3 / 3.8

Lines from the reports::

   slow: CLOCK sinks clock clk flops 34534 insertion_max_ps 446.4 insertion_min_ps 373.1 skew_ps 73.3
   slow: CLOCK sinks clock clk_ctrl flops 243 insertion_max_ps 415.3 insertion_min_ps 406.9 skew_ps 8.3
   slow: CLOCK tap instance u_lane0 master eou_lane arrival_ps 173.3 pin u_lane0/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane1 master eou_lane arrival_ps 179.8 pin u_lane1/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane2 master eou_lane arrival_ps 169.6 pin u_lane2/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane3 master eou_lane arrival_ps 168.8 pin u_lane3/clkbuf_0_clk/A
   slow: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 178.6 pin u_coalescer/clkbuf_0_clk/A
   fast: CLOCK sinks clock clk flops 34534 insertion_max_ps 301.3 insertion_min_ps 238.6 skew_ps 62.7
   fast: CLOCK sinks clock clk_ctrl flops 243 insertion_max_ps 240.2 insertion_min_ps 236.4 skew_ps 3.8
   fast: CLOCK tap instance u_lane0 master eou_lane arrival_ps 130.0 pin u_lane0/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane1 master eou_lane arrival_ps 135.4 pin u_lane1/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane2 master eou_lane arrival_ps 127.3 pin u_lane2/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane3 master eou_lane arrival_ps 126.7 pin u_lane3/clkbuf_0_clk/A
   fast: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 134.3 pin u_coalescer/clkbuf_0_clk/A
