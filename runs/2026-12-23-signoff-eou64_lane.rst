Sign-off of the 64-row lane
===========================

Both grades judged the final layout of commit f0b4c4c (placement density
0.90), built at 900 MHz from the netlist with the 64-row flush walk and with
the 64-row unit's bench merged, and before it the layout of commit 6c55f36
(density 0.80). Each whole run took 21 to 24 minutes on four threads, while
other levels were being laid out on the same machine. Every check passed at
both grades and on both layouts but the record, since the runs were made
without ``--record``: the rows of ``runs/signoff.csv`` come from the release
build::

   PASS  slack        36 of 36 items passed, 252 s
   PASS  clocks       10 of 10 items passed, 644 s
   PASS  ir           2 of 2 items passed, 915 s
   PASS  drc          3 of 3 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1320 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL eou64_lane_900 (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eou64_lane_900``, final
     - ``eou64_lane``, final
     - ``eou64_lane_900``, density 0.80
     - ``eou64_lane``, density 0.80
   * - Setup slack (SS)
     - +52.8 ps
     - +111.0 ps
     - +50.1 ps
     - +89.1 ps
   * - Hold slack (FF)
     - +11.8 ps
     - +11.8 ps
     - +9.3 ps
     - +9.3 ps
   * - Mean clock arrival at the registers (SS), skew
     - 245.2 ps, 41.2 ps
     - 245.2 ps, 41.2 ps
     - 296.3 ps, 51.5 ps
     - 296.3 ps, 51.5 ps
   * - Port-register skew, clock slew (TT)
     - 17.1 ps, 28.1 ps
     - 17.1 ps, 28.1 ps
     - 22.4 ps, 29.7 ps
     - 22.4 ps, 29.7 ps
   * - Static IR drop
     - 0.359% (2.52 mV)
     - 0.320% (2.24 mV)
     - 0.216% (1.51 mV)
     - 0.192% (1.34 mV)
   * - Power, typical corner, workload (SRAMs by the limits' figures)
     - 32.81 mW (26.82 mW of it macros)
     - 29.24 mW (23.91 mW)
     - 33.02 mW (26.82 mW)
     - 29.43 mW (23.91 mW)
   * - Utilization
     - 53.65%
     - 53.65%
     - 53.80%
     - 53.80%
   * - Mutants caught, control mutants
     - 86.7%, 95%
     - 86.7%, 95%
     - 86.7%, 95%
     - 86.7%, 95%

The denser placement took 51 ps off the mean clock arrival, added 2.7 ps of
setup slack at 900 MHz and 22 ps at 800 MHz, and raised the drop from 0.22% to
0.36% of the supply at 900 MHz, within the partition's 1%. On the
final DEF the floorplan's checks give SLVT 3.98% of the cells, hold buffers
1.10% of the cell area (939) and 500 spare cells, 1.64% of the others.

A first whole run at 900 MHz, on the layout at the trial outline (commit
c4e7de8) before the 64-row bench was merged, passed every layout and timing
check (setup +33.0 ps, hold +10.0 ps), and failed bench, gatesim, mutants,
power and IR because the unit's bench did not yet instantiate
``eou64_lane``::

   fail dut: eou64_lane must stand as eou_tb.dut.u_lane0; found: none
   error run: the workload test=workload,seed=1 fails on the final netlist: it is not in the bench

Not judged here: the lane's own testbench (``tb/lane/eou64_lane_tb.sv``) is not
an ``[[extra_bench]]`` of the configurations, the ``die_area_um2`` goal waits
for the RTL freeze, and the top's flat skew with this lane's later tree is the
top's check.
