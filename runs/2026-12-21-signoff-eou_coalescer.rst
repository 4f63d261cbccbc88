Coalescer sign-off
==================

The coalescer's first whole sign-off run (19 min on four threads) read the
layout of commit 8768486: 52.02% used, routed with no router violation. Every
layout, timing, power and equivalence check passed::

   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      6 of 24 items passed
   FAIL  mutants      fail pending/*: nothing fails under the pending row eou_coalescer:mutants: remove the row
   ERROR record       runs/signoff.csv has no row for eou_coalescer: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (SS), hold slack (FF)
     - +44.7 ps, +10.3 ps
   * - Clock latency, skew, slew
     - 206 ps, 30 ps, 24.6 ps
   * - Port register skew
     - 20.4 ps
   * - Utilization
     - 52.02%
   * - Static IR drop
     - 0.48% (3.4 mV)
   * - Power, typical corner (of which SRAMs)
     - 37.9 mW (30.7 mW)

Gate-level simulation
---------------------

The gate-level runs fail exactly as the lane's did, at the same cycles and with
the same values, although here the lanes are RTL and only the coalescer is a
netlist. Every lane's step differs from the reference while its accumulator
matches, and the register test reads ``RATE`` as ``878655d0`` after power-on
instead of its reset value ``3C23D70A``. A wrong rate gives exactly that
pattern, so the fault lies in the top's reset of ``RATE`` under the gate-level
run's random initial state, not in either partition's netlist. It is passed on
to the top's RTL.

The mutant item fails only because its pending row no longer covers a miss,
and the record row is written once a layout is signed off.

Second run: signed off
----------------------

The cause of the gate-level failures was the testbench's power-on, not the top.
Both resets started at 0 at time 0, so the reset synchronizers' asynchronous
clears saw no falling edge, and from one of the random starts their flops read
released while the control clock was still stopped. ``RATE`` then kept its
random start value. The bench now raises both resets at time 0 and drops them
0.1 ns later (commit cfa640a). With that, and the mutant row removed once the
bench caught 26 of 30, the second whole run on the same layout passed::

   PASS  gatesim      24 of 24 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 1098 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eou_coalescer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the first run, and they now stand in
``runs/signoff.csv``.
