Lane placement
==============

The lane's RTL was still landing when its floorplan was laid out, so its first
runs used a netlist that we synthesized from the landing sources with the
project's synthesis script (21,012 cells, 7,061 flip-flops). The released
netlist that followed has 21,057 cells and the same flip-flops.

Outline
-------

The plan assumed a lane of about 98 um square. The netlist's standard cells
take 3,515 um2, of which the flip-flops alone take 2,059 um2, and the scan swap
adds 515 um2. Through the whole flow the trial netlist ended at 7,384 um2 with
its macros, 54.5% of a 116.2 x 116.6 um core, so the outline was widened by
0.864 um to 119.232 x 118.8 um.

Placement
---------

The released netlist placed at 52.0% with 99 ps of setup slack at the slow
corner (5% derates, 38 ps of uncertainty, ideal clocks). The worst path runs
inside the weight update's FP32 adder, from its subtract flag
(``u_update.u_weight_update.u_add.s2_subtract``) through the significand
subtraction to the leading-zero count (``s3_lead_zeros``), which stage 3 does
in the same cycle. It meets timing, so no RTL change is asked for.

The CI part of the flow, through placement, the floorplan check and sign-off's
early checks, took 2 min 45 s, of which the early checks took 2 min 17 s::

   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 136 s
   PASS  constrained  19 of 19 items passed, 136 s
   PASS  sdc          20 of 20 items passed, 137 s

Failing on bad inputs
---------------------

Each fault that CI must stop on was put in once by hand:

.. list-table::
   :header-rows: 1

   * - Input
     - Where it stopped
     - Lines
   * - A constraint that names ``scan_enable`` instead of ``scan_en``
     - floorplan stage, exit 1
     - ``[WARNING STA-0366] port 'scan_enable' not found.`` and
       ``constraints ...: every command must match and run cleanly``
   * - The status outputs' delays taken out of the SDC
     - placement stage, exit 1
     - ``Warning: There are 6 unconstrained endpoints.`` and
       ``placement: unconstrained endpoints``
   * - One bank turned to R270 in the placed DEF
     - floorplan check, exit 1
     - ``FAIL macro_orientation``, ``FAIL macro_overlap``,
       ``FAIL keep_out 157 cells inside a 2.0 um macro halo``

An unconnected supply was not put in by hand. The placement stage stops on it
through ``check_power_grid`` and its own count of supply pins on no net.
