Lane sign-off
=============

The first whole sign-off run of the lane (26 min on four threads) read the
layout of commit 0614d0c: routed with no router violation, 54.35% used, 37 ps of
setup and 10 ps of hold slack by the flow's own extraction. Sign-off's own
timing agreed: ``setup_slack_ns=0.047607 hold_slack_ns=0.009417``. Placement,
grid, routing, LVS, DRC, IR drop, parasitics, corners, slack, equivalence of
the netlist with the RTL and the bench all passed. Five checks failed::

   FAIL  electrical   fail port_buffers: 58 ports meet logic with no buffer or pad between: cfg_eps[0], ...
   FAIL  clocks       fail port_skew/func/SS/clk: 0.071646 ns (at most 0.0625), u_update.gather_element[0]$_SDFFE_PP0P_/CLK at 0.2913, mean 0.2196; 4 of 1204 port registers over
                      fail slew/func/TT: 156.03 ps (at most 60), u_update.gather_element[0]$_SDFFE_PP0P_/CLK; 55 of 7061 pins over
   FAIL  gatesim      6 of 24 items passed
                      fail synth/test=workload,seed=1: ... 63 weights differ from the reference step's
   FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record       runs/signoff.csv has no row for eou_lane

Clock slew and port skew
------------------------

All 55 slow clock pins hang on one leaf net, ``clknet_leaf_29_clk``. The flow had
connected three SRAM clock pins to that net after the tree was built, the
accumulator store's 54 um and a bank's 39 um away from the leaf buffer, so the
leaf drove two long wires and three macro pins on top of its registers. Its
registers were clocked 72 ps after the mean, and four of them feed ports. Each
SRAM now gets a clock buffer of its own beside its clock pin, fed from the net
above the nearest register leaf, so the macro is clocked like a register and no
leaf carries more than its registers.

Port buffers
------------

Inputs such as ``cfg_eps`` feed the step unit's logic straight from the pin.
The flow now puts a buffer on every port after the scan stitching, so the scan
inputs get one as well.

Not the layout's
----------------

Gate-level simulation fails with the synthesized netlist as well as with the
routed one, in the same way: the step of a row differs from the reference in
its low bits (``element 0 expected 3d8f690f seen 3d8f5ec3``) while the
accumulator matches. The RTL passes the same bench. The sign-off RTL check
notes that 24 compare points in the weight update's multiplier
(``u_update.u_weight_update.u_mul.s2_sig[10]`` and others) rest on random
cycles, not a proof. The coalescer's sign-off later failed in the same way
with the lanes as RTL, and the register test reads ``RATE`` as ``878655d0``
after power-on, so the step is computed from a wrong rate: the cause is the
top's reset of ``RATE`` in the gate-level runs, not this netlist. It is passed
on. The mutant score (76.7% against 85%) belongs to the testbench, and
the record row is written once a layout is signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - This run
     - Limit
   * - Clock slew at the typical corner
     - 156 ps
     - 60 ps
   * - Port register skew at SS
     - 72 ps
     - 62.5 ps
   * - Ports without a buffer
     - 58
     - 0
   * - Setup slack, hold slack
     - +48 ps, +9 ps
     - 0
   * - Power, typical corner
     - 27.3 mW
     -

Second run
----------

The layout of commit 8768486 has both fixes and leaf clusters bounded to 20 um
and 50 ps of sink slew, after a ``--only clocks,electrical,slack`` run on the
layout between them still found one step-unit leaf at 82 ps (7 pins), whose
registers were spread over 26 um. The second whole run (25 min) passed every
layout, timing and power check::

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      6 of 24 items passed
   ERROR record       runs/signoff.csv has no row for eou_lane: run once with --record, and commit it
   SIGNOFF FAIL eou_lane (not signed off): 25 passed; failed: gatesim, record; open: mutants

Gate-level simulation fails as in the first run, with the synthesized netlist
as well as the routed one. The mutant score, now 83.3%, is open under its
pending row.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Clock slew (typical)
     - 156 ps
     - 26.6 ps
   * - Port register skew
     - 72 ps
     - 25.6 ps
   * - Clock skew, latency
     -
     - 64 ps, 221 ps
   * - Ports without a buffer
     - 58
     - 0
   * - Setup slack, hold slack
     - +48 ps, +9 ps
     - +49 ps, +8.8 ps
   * - Utilization
     - 54.35%
     - 54.33%
   * - Static IR drop
     -
     - 0.32% (2.2 mV)
   * - Power, typical corner
     - 27.3 mW
     - 27.3 mW

Third run: signed off
---------------------

The gate-level failures came from the testbench's power-on: with both resets at
0 from time 0, the reset synchronizers' asynchronous clears saw no falling edge,
and from one random start the control registers kept random values, ``RATE``
among them. The bench now drops both resets 0.1 ns after time 0 (commit
cfa640a), and the bench catches 26 of 30 mutants after the min-normal rows gained
an element that writes back the step itself. The third whole run, on the layout
of the second, passed::

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS eou_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures (setup +49.1 ps, hold +8.8 ps, 27.3 mW) stand in
``runs/signoff.csv``.
