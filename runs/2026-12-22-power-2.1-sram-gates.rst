Release 2.1: SRAM clock gates, from the clock-tree estimate to the partitions' sign-off
=======================================================================================

These runs judged the first lever of the power plan (Power, "Recovery plan for
release 2.1"): a clock gate at each SRAM clock pin, opened by that port's
enable. They were made in a working copy with its own build folder, at the
pinned layout thread count (6), from the RTL of commit bc79b39 with the
clock-tree stage in two versions. Power is sign-off's at the typical corner on
the bench's workload, 900 MHz; the estimates are ``make power-estimate-LEVEL
STAGE=3_cts`` with the activity of release 2.0's 900 MHz sign-off run.

The estimate against sign-off
-----------------------------

On release 2.0's own clock-tree databases the estimate gave 18.50 mW for the
lane and 28.50 mW for the coalescer, against sign-off's 18.57 and 28.82 mW of
logic power on the routed layouts, so it was taken as good enough to judge
the lever before routing.

First layout: synthesis's x1 gate at the pin
--------------------------------------------

The clock-tree stage moved each gate beside its SRAM pin and fed it from the
net that feeds the nearest register leaf, as the leaf buffer had been fed. The
coalescer's hold repair at the clock tree then took 915 buffers, against 280 in
release 2.0 (the lane 1,037 against 478), and its routed stage read -201 ps of
setup before the ECO stage. A timing report at the clock tree showed why::

   ^ u_staging.g_bank[1].u_bank.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)  load 25.4 fF, slew 384.1, delay 194.1 (SS)
   ^ u_staging.g_bank[1].u_bank.u_macro/clk (fakeram_256x64)        slew 288.1 (SS)
   ^ u_merge.g_store[0].u_store.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)  slew 162.7, delay 79.6 (FF)
     source latency u_merge.g_store[0].u_store.u_macro/rclk  387.05
     target latency u_merge.partial_2[3]$_DFF_P_/CLK          187.85

The x1 gate cannot drive the SRAM's 25 fF clock pin: the macro was clocked
about 200 ps after the registers, and every SRAM input needed hold buffers.
The same report with the gate swapped for each of the kit's larger gates of the
same kind, at SS:

.. list-table::
   :header-rows: 1

   * - Gate
     - Gate's delay (ps)
     - Slew at the SRAM pin (ps)
   * - ICGx1 (synthesis)
     - 194
     - 288
   * - ICGx3
     - 69
     - 81
   * - ICGx5
     - 57
     - 52
   * - ICGx4DC
     - 55
     - 61
   * - ICGx8DC
     - 40
     - 33

Second layout: the x8 gate
--------------------------

The clock-tree stage now swaps each SRAM gate for ICGx8DC. The staging bank's
pin then comes at 227 ps at SS, inside the registers' 208 to 229 ps, and hold
repair at the clock tree took 238 buffers in the coalescer and 514 in the
lane. The estimate at the clock tree, by group (mW):

.. list-table::
   :header-rows: 1

   * - Level, database
     - Sequential
     - Combinational
     - Clock
     - Macro (SRAM views)
     - Total
   * - Lane, release 2.0
     - 2.72
     - 1.28
     - 1.59
     - 12.90
     - 18.50
   * - Lane, SRAM gates
     - 2.72
     - 1.41
     - 1.45
     - 4.43
     - 10.00
   * - Coalescer, release 2.0
     - 4.17
     - 2.01
     - 1.85
     - 20.50
     - 28.50
   * - Coalescer, SRAM gates
     - 4.16
     - 2.15
     - 1.72
     - 4.88
     - 12.90

Both partitions were routed and signed off at 900 MHz (whole runs)::

   SIGNOFF PASS eou_lane_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 2.0
     - SRAM gates
   * - ``eou_lane_900`` power, setup, hold
     - 30.75 mW, +38.1 ps, +9.9 ps
     - 22.12 mW, +44.5 ps, +10.2 ps
   * - ``eou_coalescer_900`` power, setup, hold
     - 42.80 mW, +42.6 ps, +10.0 ps
     - 26.92 mW, +19.2 ps, +9.7 ps

The coalescer's setup fell by 23 ps. Its worst path in the flow's last report
runs from ``u_round.word_index[0]`` to a staging bank's address through three
hold buffers that its shorter branches into the SRAM's 50 ps hold need; the
layout is otherwise as chaotic a change from release 2.0 as any new netlist.
Sign-off's mutants, run alone on the new RTL, passed at the coalescer and the
top (as in the lane's whole run) with the same draws as in release 2.0.

The top on these views
----------------------

The top was laid out on the new partitions' views and timed by sign-off alone
(``--only slack,electrical,clocks``, 900 MHz): setup +19.3 ps, hold +1.9 ps.
The worst hold ends were the top's own input ports into ``u_grad_slice``
(``grad_data[29]`` and ``[14]``), where the routed repair had seen 4.7 ps and
stopped at its 5 ps margin. With the top's routed hold margin at 10 ps, as in
the partitions (commit 19a50fa), the same run gave setup +10.1 ps and hold
+8.1 ps (release 2.0: +8.6 and +7.3). Release 2.1 was then built from a clean
checkout of that commit (record ``2026-12-23-release-2.1.rst``).
