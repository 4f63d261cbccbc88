First synthesis of the coalescer, and the merge columns
=======================================================

The coalescer was synthesized alone from commit 3032c07 at both values of
``MERGE_COLUMNS`` that the plan allows, 4 (its default) and 2, to choose the
value that brings the unit nearest the statement of work's 110,000 cells.
Both runs keep every RTL register by name and meet 1,250 ps in synthesis's
estimate. The netlist at 4 columns is proved equal to its RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 columns
     - 2 columns
   * - Standard cells
     - 17,098
     - 13,891
   * - SRAM macros
     - 6
     - 6
   * - Flip-flops
     - 3,584
     - 2,974
   * - Cell area, macros excluded
     - 2,351 um2
     - 1,923 um2
   * - SLVT share of cells
     - 5.7%
     - 5.8%
   * - Estimated setup slack
     - +7 ps
     - +2 ps
   * - Unit total, top and four lanes included
     - 108,995
     - 105,788
   * - Distance from 110,000
     - 1,005
     - 4,212

The unit's total uses the top at 7,689 cells and the lane at 21,052 from the
runs of the same day. Four columns come nearest 110,000, and they also keep
the throughput target at one row per 17 cycles. ``MERGE_COLUMNS`` stays at 4.

A synthesis of the coalescer's RTL earlier that day warned that
``eou_coalescer_slots.sv`` could read ``next_slot`` past the end of its 60
entries, where simulation gives x and the netlist any value. Synthesis of
the RTL at 3032c07 gives no such warning.

The log lines are in ``tools/logs/2026-12-21-synth.txt``.
