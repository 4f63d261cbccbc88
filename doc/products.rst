Comparison of the two products
==============================

.. This file is written by scripts/compare_products.py from the build's sign-off reports and checks, not by hand.

Figures of the trial build of release 3.0 at commit 18ecdbc (record runs/2026-12-23-trial-3.0.rst): sign-off's reports of the ten configurations and the
project's checks of the same run (42 passed, 1 failed). Each level's
setup and hold are those of its own sign-off run; flat figures are those of the
project's flat timing and clock checks of each top with its partitions. Power is
sign-off's, at the typical corner on the workload that it simulates from the bench.
A partition's power holds the limits' fixed SRAM figures, and its logic power is
that power less them. The coalescer is one layout, the 32-row unit's, judged in
each product's build by its own sign-off runs.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - ``eou_lane``
     - ``eou_coalescer`` in ``eou``
     - ``eou``, whole unit
     - ``eou64_lane``
     - ``eou_coalescer`` in ``eou64``
     - ``eou64``, whole unit
   * - Cells from synthesis
     - 21,195 each
     - 17,214
     - 7,702 own; 109,612 in all
     - 25,673 each
     - 17,214
     - 7,692 own; 127,514 in all
   * - Placed cells, routed layout
     - 25,571
     - 20,758
     - 12,489
     - 31,016
     - 20,758
     - 12,223
   * - SRAM macros
     - 4 ``fakeram_256x64``, 1 ``fakeram_32x46``
     - 2 ``fakeregfile_64x64``, 4 ``fakeram_256x64``
     - 26
     - 4 ``fakeram_256x128``, 2 ``fakeram_32x46``
     - 2 ``fakeregfile_64x64``, 4 ``fakeram_256x64``
     - 30
   * - Outline
     - 119.232 x 118.800 um, 14,165 um2
     - 97.200 x 127.440 um, 12,387 um2
     - 377.460 x 251.640 um, 94,984 um2
     - 155.952 x 138.240 um, 21,559 um2
     - 97.200 x 127.440 um, 12,387 um2
     - 435.780 x 290.520 um, 126,603 um2
   * - Utilization, spare cells included
     - 54.27%
     - 52.73%
     -
     - 53.65%
     - 52.73%
     -
   * - Setup slack, 900 / 800 MHz, at the level's own sign-off
     - +44.5 / +94.8 ps
     - +19.2 / +129.3 ps
     - +10.1 / +59.1 ps
     - +52.8 / +111.0 ps
     - +19.2 / +129.3 ps
     - +16.9 / +65.9 ps
   * - Hold slack, 900 / 800 MHz, at the level's own sign-off
     - +10.2 / +10.2 ps
     - +9.8 / +9.8 ps
     - +8.1 / +8.1 ps
     - +11.8 / +11.8 ps
     - +9.8 / +9.8 ps
     - +4.3 / +4.3 ps
   * - Flat setup, 900 / 800 MHz (worst of both modes and corners)
     -
     -
     - +19.2 / +69.1 ps
     -
     -
     - +19.2 / +66.5 ps
   * - Flat hold, 900 / 800 MHz
     -
     -
     - +8.1 / +8.1 ps
     -
     -
     - +1.0 / +1.0 ps
   * - Static IR drop, 900 / 800 MHz
     - 0.31% / 0.27%
     - 0.35% / 0.31%
     - 0.92% / 0.82%
     - 0.36% / 0.32%
     - 0.35% / 0.31%
     - 0.85% / 0.76%
   * - Power at 900 MHz, typical corner, workload (groups in mW)
     - 22.12 mW (clock 1.51, sequential 2.69, combinational 1.35, macro 16.57)
     - 26.92 mW (clock 1.68, sequential 4.14, combinational 2.18, macro 18.92)
     - 119.31 mW (clock 0.97, sequential 1.32, combinational 1.63, macro 115.40)
     - 32.81 mW (clock 1.84, sequential 2.89, combinational 1.27, macro 26.82)
     - 26.92 mW (clock 1.68, sequential 4.14, combinational 2.18, macro 18.92)
     - 161.81 mW (clock 0.93, sequential 1.18, combinational 1.52, macro 158.17)
   * - Power at 800 MHz (groups in mW)
     - 19.72 mW (clock 1.35, sequential 2.39, combinational 1.20, macro 14.78)
     - 24.00 mW (clock 1.49, sequential 3.68, combinational 1.94, macro 16.88)
     - 106.35 mW (clock 0.86, sequential 1.17, combinational 1.45, macro 102.86)
     - 29.24 mW (clock 1.64, sequential 2.57, combinational 1.13, macro 23.91)
     - 24.00 mW (clock 1.49, sequential 3.68, combinational 1.94, macro 16.88)
     - 144.21 mW (clock 0.83, sequential 1.05, combinational 1.36, macro 140.97)
   * - Logic power at 900 MHz (less the limits' fixed SRAM figures)
     - 9.94 mW
     - 12.94 mW
     - 56.61 mW
     - 8.49 mW
     - 12.94 mW
     - 50.55 mW
   * - Logic power at 800 MHz
     - 8.92 mW
     - 11.60 mW
     - 50.75 mW
     - 7.64 mW
     - 11.60 mW
     - 45.41 mW
   * - Energy per row at 900 MHz (17 cycles)
     -
     -
     - 2254 pJ, logic 1069 pJ
     -
     -
     - 3056 pJ, logic 955 pJ
   * - Energy per row at 800 MHz
     -
     -
     - 2260 pJ, logic 1078 pJ
     -
     -
     - 3064 pJ, logic 965 pJ
   * - Clock taps and their spread
     -
     -
     - 5 taps, 11.0 ps (slow), 8.7 ps (fast)
     -
     -
     - 5 taps, 9.7 ps (slow), 8.4 ps (fast)
   * - Clock insertion, latest flip-flop
     - 224.9 ps from the partition's pin
     - 218.6 ps from the partition's pin
     - 446.4 ps (flat, slow)
     - 245.2 ps from the partition's pin
     - 218.6 ps from the partition's pin
     - 450.4 ps (flat, slow)
   * - Clock skew
     - 61.4 ps
     - 47.8 ps
     - 73.3 ps (flat, slow)
     - 41.2 ps
     - 47.8 ps
     - 63.4 ps (flat, slow)
   * - Hold buffers, share of cell area
     - 1.53%
     - 2.27%
     - 1.56%
     - 1.10%
     - 2.27%
     - 1.52%
   * - SLVT share of cells
     - 6.54%
     - 5.54%
     - 7.04%
     - 3.98%
     - 5.54%
     - 12.46%
   * - Spare cells
     - 420 in 21 clusters (1.67%)
     - 320 in 16 clusters (1.57%)
     - 240 in 12 clusters (1.96%)
     - 500 in 25 clusters (1.64%)
     - 320 in 16 clusters (1.57%)
     - 240 in 12 clusters (2.00%)
   * - Throughput, bench workload and random ids, 900 MHz
     -
     -
     - 17.00 cycles a row; random ids 17.87
     -
     -
     - 17.00 cycles a row; random ids 17.42
   * - Working-set case (256 ids twice, bench counters run)
     -
     -
     - 512 misses, 0 hits
     -
     -
     - 256 misses, then 256 hits
   * - Sign-off verdict, 900 / 800 MHz
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
