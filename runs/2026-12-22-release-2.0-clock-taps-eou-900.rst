.. written by scripts/timing_tables.py (make reports), not by hand

Clock taps and insertion at 900 MHz, commit de1f9e7
===================================================

``make check-clock-tree`` read the routed top flat with its partitions at
commit ``de1f9e7``, on 2026-12-22, in the functional mode without OCV. Arrivals
are of the rising edge of ``clk`` from the clock pin, in ps. A tap is the first
cell on the clock net inside its partition.

.. list-table::
   :header-rows: 1

   * - Tap
     - Slow
     - Fast
   * - ``u_coalescer/clk``
     - 179.8
     - 135.4
   * - ``u_lane0/clk``
     - 173.3
     - 130.3
   * - ``u_lane1/clk``
     - 179.0
     - 134.7
   * - ``u_lane2/clk``
     - 170.4
     - 128.1
   * - ``u_lane3/clk``
     - 169.3
     - 127.4
   * - Spread
     - 10.5
     - 8.0

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Insertion, slow / fast
     - Skew, slow / fast
   * - ``clk``
     - 34534
     - 442.0 / 297.7
     - 65.5 / 61.8
   * - ``clk_ctrl``
     - 243
     - 410.3 / 244.6
     - 7.4 / 7.2

Lines from the reports::

   slow: CLOCK sinks clock clk flops 34534 insertion_max_ps 442.0 insertion_min_ps 376.5 skew_ps 65.5
   slow: CLOCK sinks clock clk_ctrl flops 243 insertion_max_ps 410.3 insertion_min_ps 402.8 skew_ps 7.4
   slow: CLOCK tap instance u_lane0 master eou_lane arrival_ps 173.3 pin u_lane0/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane1 master eou_lane arrival_ps 179.0 pin u_lane1/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane2 master eou_lane arrival_ps 170.4 pin u_lane2/clkbuf_0_clk/A
   slow: CLOCK tap instance u_lane3 master eou_lane arrival_ps 169.3 pin u_lane3/clkbuf_0_clk/A
   slow: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 179.8 pin u_coalescer/clkbuf_0_clk/A
   fast: CLOCK sinks clock clk flops 34534 insertion_max_ps 297.7 insertion_min_ps 235.8 skew_ps 61.8
   fast: CLOCK sinks clock clk_ctrl flops 243 insertion_max_ps 244.6 insertion_min_ps 237.4 skew_ps 7.2
   fast: CLOCK tap instance u_lane0 master eou_lane arrival_ps 130.3 pin u_lane0/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane1 master eou_lane arrival_ps 134.7 pin u_lane1/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane2 master eou_lane arrival_ps 128.1 pin u_lane2/clkbuf_0_clk/A
   fast: CLOCK tap instance u_lane3 master eou_lane arrival_ps 127.4 pin u_lane3/clkbuf_0_clk/A
   fast: CLOCK tap instance u_coalescer master eou_coalescer arrival_ps 135.4 pin u_coalescer/clkbuf_0_clk/A
