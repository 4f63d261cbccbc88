Coalescer to routing
====================

The coalescer was taken from its first placement to GDS in five runs. Each one
stopped on, or showed, one fault of the flow, which the next run had fixed.

Macros off the tracks
---------------------

The first detailed route stopped before it began::

   [ERROR DRT-0073] No access point for u_staging.g_bank\[0\].u_bank.u_macro/rd_out[0] (fakeram_256x64).
   764 pins have none ... 764 pins of blocks lie on no track of their layer

The macros had been placed at exact positions that put their M4 pins between
M4 tracks (0.048 um pitch). Every macro pin lies 0.012 um above a multiple of
0.048 um from the macro's origin, and the tracks start at 0.012 um, so the
origins now lie on a 2.16 um grid, which is a whole number of tracks and of
rows (0.27 um).

Abutted macros
--------------

On the grid, the route ended with two violations, both at the seam between two
stacked staging banks::

   violation type: Metal Spacing
   srcs: net:_03649_ inst:u_staging.g_bank\[0\].u_bank.u_macro
   bbox = (46.0080, 65.7600) - (46.0320, 65.8080) on Layer M4
   [WARNING DRT-9934] 2 pins can be entered only through a routing blockage or too near one

The first pin above the seam sits right against the lower bank's obstruction.
Stacked macros now stand one grid step (2.16 um) apart, and the next route had
no violation.

Timing without the extraction
-----------------------------

The final stage then reported a hold miss of 17 ps at a scan input and, in the
next run, 22 ps at the staging banks' data inputs at the fast corner, while the
router's own repair had ended at +10 ps. The router annotates timing with an
extraction only through a SPEF that is written and read back
(``LPN-0014 Timing and power see no wires until write_spef and read_spef bring
them this extraction``), so the final stage had timed with no wires at all, and
the constraints had picked their reference register for the port budgets from
that timing. The final stage and the routed repair now read the SPEF back
before the constraints.

Size
----

Timed correctly, the coalescer met timing at 98.1 x 129.6 um, but at 50.6%
against its target of 52%. The outline came down to 97.2 x 127.44 um, and the
staging block moved 2.16 um east to widen the strip that holds the merge and
round logic, which global routing had shown as the most crowded place.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router violations
     - Utilization
   * - Macros off the tracks
     - not reached
     - not reached
     - stopped
     -
   * - Abutted macros (global route)
     - +11
     - +10
     - 2
     -
   * - No extraction in the final timing
     - +103
     - -17
     - 0
     - 50.6%
   * - SPEF read back
     - +9
     - +10
     - 0
     - 50.6%
   * - 97.2 x 127.44 um
     - +50
     - +10
     - 0
     - 51.9%

Global routing still finds 7% of the die above capacity, at most 139%, around
the staging block, because each lane's reader takes words from both columns and
the data cross round the block's ends. Detailed routing closes with no
violation, so the floorplan stands.
