Integration notes
=================

The unit is delivered as one hardened block, ``eou``, with its five partitions
inside it. This page lists what the chip around it must provide and what the
hand-off views contain. The port and register behaviour is in the Interface
specification.

Hand-off views
--------------

``make handoff`` gathers the views of every level into ``build/handoff/LEVEL/``
from the last ``make signoff`` in the same checkout. It builds nothing, and it
stops if any view is missing. In release 1.2 the top's views were those of the
top after its metal-only change; from release 2.0 on every level's views come
from its own layout, built from the RTL. From release 2.0 on each level has one
layout, built at 900 MHz and signed off at both speed grades, so one set of
views serves both parts and only the functional constraints differ. Beside
the views it writes the commit they come from and every tracked file that
differs from that commit (``commit``), the sign-off verdict of each level at
each grade, named by its configuration (``verdicts``), and a
checksum of every file (``SHA256SUMS``). After ``make signoff`` the only
changed file is expected to be ``runs/signoff.csv``, into which each sign-off
run writes its figures.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - What it is
     - Corner and mode
   * - Layout
     - ``LEVEL.gds``
     - The routed layout with the kit's cells merged in. The top's GDS holds
       the partitions' GDS.
     - All
   * - Abstract
     - ``LEVEL.lef``
     - Outline, pins and obstructions of the routed level
     - All
   * - Timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Liberty of the routed level with its extracted wires. Each is written
       in a session with only its own corner loaded, from the functional
       constraints without their driving cells. The top's model is written on
       the partitions' models of the same corner.
     - SS (0.63 V), TT (0.7 V) and FF (0.77 V), func mode
   * - Netlist
     - ``LEVEL.v``
     - Routed Verilog netlist; the top's holds the partitions as cells
     - All
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - The extraction that sign-off made for each timing corner. The kit's
       extraction rules have one RC corner, so both files hold the same
       values.
     - Slow and fast timing corners
   * - Constraints
     - ``LEVEL_900_func.sdc``, ``LEVEL_800_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional mode at 900 MHz (1.111 ns) and at
       800 MHz (1.25 ns), and of the scan shift mode, which is the same for
       both grades, in ps and fF. The 900 MHz budgets are the 800 MHz ones
       times 800/900, rounded up.
     - func at each grade, shift

Every timing figure of a path that starts or ends at an SRAM macro, and every
arc of a timing model that passes through one, rests on the SRAMs' typical
view, derated by 10% in the constraints. Such figures are estimates. Inside the
lane these are the weight banks' and accumulator store's read and write
pins, and inside the coalescer the staging macros' pins, so the lane's and
coalescer's register-to-register figures near those macros and the top's
timing models are estimates in the same way.

The SRAMs are the kit's ``fakeram_256x64``, ``fakeram_32x46`` and
``fakeregfile_64x64``, which have an abstract and a typical Liberty view but no
layout. The GDS therefore holds an empty cell for each of them, and every timing
figure that crosses an SRAM rests on the typical view derated by 10%, so it is
an estimate. A chip build must replace these with the foundry memories and
re-time the block.

Clocks
------

``clk`` enters at the centre of the south edge. The H-tree inside the block
balances the five partition taps and the top's own registers, so the chip's
tree should deliver ``clk`` to the pin and balance its own registers to the
block's mean register arrival, which the clock tree report gives (Clock tree).
The port budgets count from that mean arrival. ``clk_ctrl`` is made inside; a
register master on ``clk`` drives the AXI4-Lite port on the cycles that
``ctrl_phase`` marks.

In scan, ``test_mode`` is held high for the whole test, ``scan_en`` selects
shift, and ``clk`` runs at up to 100 MHz. Every flip-flop is on one of the 24
chains except the 21 with an asynchronous reset: the flip-flops of the eight
reset synchronizers and the two registers that enable the control clock's gate. The ``ctrl_phase`` register has no reset and is on a chain. It follows the
divider, so ``ctrl_phase`` is low from the first ``clk`` edge after both resets
are asserted. The chains invert, because the kit's scan flip-flop has only an
inverted output, so a pattern comes out of ``scan_out`` complemented where a
chain has an odd number of flops.

Resets
------

Both resets are asynchronous, active low, and synchronized inside. At power-on
both must be asserted together for at least 20 ``clk`` cycles with ``clk``
running. They may then be released in either order. The two reset pins feed an
OR gate for the power-on condition, so they must not change in opposite
directions within 1 ns of each other. A reset of one domain alone must be low
for at least one ``clk`` cycle and 0.2 ns, or the control domain may not see it
(Interface specification, Clocks and resets).

The memory fabric's side of the AXI4 port must be reset with ``rst_n``. A core
reset abandons the port's outstanding transactions, and the fabric must drop
them too, or their responses would be taken for later ones. Memory contents
are kept. A core reset drops dirty rows and cuts off write-backs, so every row
sent since the last flush that was done from idle may be lost, partly written
or already in memory. Software restores those rows to their state at that
flush and sends them again.

Software
--------

At start-up, software writes ``RATE``, ``EPSILON``, ``WEIGHT_BASE`` and
``ACCUM_BASE`` while ``STATUS.IDLE`` reads 1, then starts the gradient stream.
To switch to another table, or to change the table in memory, software stops
the stream, waits for ``IDLE``, writes ``CONTROL`` bit 0 to flush, waits for
``FLUSH_DONE``, and only then writes the new bases. Rows cached before the flush
are written back to the old table and invalidated, so every later row is
fetched from the new one. A change of ``RATE`` or ``EPSILON`` in traffic applies
to rows whose step starts 8 cycles or more after the write's response.

The fabric must accept at least 16 outstanding fetches and 4 outstanding
write-backs per lane, return read data of one ID in order, and may interleave
read data of different IDs. ``m_axi_rready`` is held high whenever the core is
out of reset, so the fabric never needs to buffer read data for the block.

Power
-----

The block is fed from bumps on M9, at the positions that ``flow/eou/bumps.tcl``
derives and the power grid document lists. Static IR drop is within 2% at the
top and 1% inside each partition at the workload's activity. The SRAM powers
used for the drop analysis are those of the specification: 2.5 mW for a
``fakeram_256x64``, 1.2 mW for a ``fakeregfile_64x64`` and 0.8 mW for a
``fakeram_32x46``.

Placement in the chip
---------------------

The outline is a 3:2 rectangle. The memory port's pins are on the north edge,
toward the fabric router, the gradient input on the west edge, toward the
sorter, and control, clock, reset and test pins on the south edge. Signals use
M1 to M7 and the power mesh M8 and M9, so the chip may route over the block only
above M9.

Spare cells
-----------

Every level carries spare cells in its base layers for metal-only changes
(Floorplan of the partitions, Spare cells): 21 clusters of 20 cells in each
lane, 16 in the coalescer and 12 in the top, 2,240 cells in the four lanes, the
coalescer and the top together. Each cluster holds inverters and buffers in
two strengths, NAND2, NOR2, NAND3, AOI21, OAI21, XOR2, two AO22 multiplexers,
two scan flip-flops and tie cells. Their instances are named
``spare_<cluster>_<cell>_<n>`` (``u_lane0/spare_tags0_nand2x1_1`` in the flat
netlist), are fixed, and stand on a grid over each core and beside the control
logic where changes are most likely. All their inputs are tied low through a
tie cell of the cluster and their outputs are open; the spare flip-flops are
clocked by the level's working clock and are on no scan chain. A change
detaches the inputs it needs from the tie net, wires the cells in metal and
routes only the touched nets again; a flip-flop used in the top's ``clk_ctrl``
domain must be moved to that clock's net. Release 1.2 used 13 of the top's 240
spares in this way (ECO document); release 2.0 builds that logic from the RTL
and places a full set of spares again. The hand-off netlists, LEF and
Liberty views include the spares; they have no timing arcs to any port.
