First synthesis of the lane
===========================

The lane was synthesized alone from commit 3032c07 with the functional
constraints (``constraints/eou_lane_func.sdc``), slow-corner Liberty of the
three Vt flavours and every RTL register kept by name. Synthesis estimates
that it meets 1,250 ps with 9 ps to spare. Its latest path runs from the
update engine's gradient element register through the FP32 by BF16
multiplier's second stage, which is where repair after placement will have
to work first. Equivalence checking proves the netlist equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 21,052
   * - SRAM macros
     - 5 (4 ``fakeram_256x64``, 1 ``fakeram_32x46``)
   * - Flip-flops
     - 7,061
   * - Clock gates
     - 105
   * - Cell area, macros excluded
     - 3,515 um2
   * - Macro area
     - 2,814 um2
   * - SLVT share of cells
     - 2.8% (limit 32%)
   * - Estimated setup slack
     - +9 ps

The count is 11% above the plan of 19,000 cells. A third of the cells are
flip-flops, most of them in the row buffer and the hint queue. Early sign-off
checks of the constraints on this netlist pass in both modes.

Not checked here: hold, which synthesis does not time, and every figure
that needs a layout. The log lines are in ``tools/logs/2026-12-21-synth.txt``.
