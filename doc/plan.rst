Embedding optimizer unit
========================

The embedding optimizer unit (EOU) applies row-wise Adagrad to embedding tables
held in HBM. It takes a stream of BF16 gradient rows, sorted by row id, from the
sorter, sums the duplicates of each row in FP32, rounds the sum to BF16, and
updates that row's 64 FP32 weights and its FP32 accumulator. A chip carries
eight units, one per HBM channel group. This is one unit, built in ASAP7 at
800 MHz as a top level that holds five hardened partitions.

This document is the specification of the unit's structure. What is seen at
the ports and registers is in the Interface specification, the derivation of
every partition budget in Partition port budgets, and each unit's
microarchitecture in its own document (Coalescer, Lane, Lane datapath, Top).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Macros
     - Cells after synthesis
   * - ``eou`` (top)
     - 1
     - none of its own
     - see Sizes below
   * - ``eou_coalescer``
     - 1 (``u_coalescer``)
     - 2 ``fakeregfile_64x64``, 4 ``fakeram_256x64``
     -
   * - ``eou_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 4 ``fakeram_256x64``, 1 ``fakeram_32x46``
     -

That is 26 macros. A derivative with 64-row lane caches, ``eou64``, is built
from the same sources and reuses the hardened coalescer (Derivative with 64-row
lane caches). The lane is hardened once and placed four times, so it has
no parameter and no lane index inside. The coalescer has one parameter,
``MERGE_COLUMNS``, the number of FP32 merge adders. It may be 2 or 4, because a
beat and a merge-store word both hold four elements and three adders would
take two cycles a beat like two. It is set to the value that brings the whole
unit nearest 110,000 cells.

The macros are the kit's. Their Liberty is a single typical view, which timing
derates by 10%, so every timing figure that crosses a macro is an estimate.
Their Verilog models in the kit are incomplete (the register file's has the
wrong ports, and the single-port model ORs writes into the array), so the
project uses models of its own, in ``rtl/macros/``, behind wrappers. The models
give an unknown value on read data after any clock edge without a read. Each
wrapper gates the macro's clock with the macro's enable (each port's, for the
register file), since the macro's view charges its clock energy on every edge,
so on the gated design the read data holds through idle cycles. A project check
runs the bench with the gates held open, so that a design that relies on held
read data still fails in simulation (Project checks).

Data flow
---------

A gradient beat enters on the west edge, is registered in the top's two-entry
slice at the pins, and reaches the coalescer's skid buffer. On the first beat of
a new row the coalescer sends the row id as a prefetch hint to the lane that
owns it (``row[1:0]``), so the lane can look the row up and fetch it from
memory while the duplicates are still arriving. The coalescer widens each BF16
value, adds it into the merge store, and when the last duplicate ends rounds
the sums to BF16, forms the sum of squares and writes the row into a staging
slot. The row then goes to its lane as a header and 16 data beats over a
credit-based link with one register stage in the top's channel.

A lane keeps 32 rows of weights in a four-way, eight-set cache of four SRAM
banks, with each row's accumulator in a fifth macro. A hint looks the row up in
one cycle. A miss picks a way in round-robin order among the ways not in use,
writes the old row back if it is dirty, and fetches the new row's 16 weight
beats and its accumulator beat. Once the row's gradient has arrived and its
fill is complete, the step unit forms the new accumulator and the step
``lr / (sqrt(acc) + eps)``, and the update engine applies it to one weight a
cycle. The next row's step overlaps the current update, so a lane takes 64
cycles a row in steady state.

The top's AXI4 master arbitrates the lanes' fetches and write bursts
round-robin, captures read data at the north pins, and routes it by ID to the
lanes through one more register stage. The register block runs on the 400 MHz
control clock, and the counters count on ``clk``.

Throughput
----------

With every row missing, each row moves 17 read beats and 17 write beats. The R
and W channels each carry one beat a cycle, so they set the rate at one row per
17 cycles. The coalescer takes a unique row in 16 cycles at four merge columns.
Each lane must finish a row in 68 cycles (four lanes at 17), and its update
takes 64, so a lane has 4 cycles a row in hand. Because the bank schedule gives
the fill first priority and the update a fixed share, neither ever waits, and
eviction uses the bank slots that are left (Lane, Bank schedule).

The workload run of the testbench measures this with consecutive row ids, so
that each lane gets every fourth row, over at least 256 rows after row 160,
when every cache is full of dirty rows and every miss also writes back. With
random sorted ids the lanes' shares of any window differ, and four lanes with
6% in hand cannot absorb the spread, so that rate is reported without a bound.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - Port ``clk``, south edge centre
     - 1.25 ns in ``func``, 10 ns in ``shift``
     - Core logic in every partition and the top
   * - ``clk_ctrl``
     - Clock gate on ``clk`` in the top's clock root, passing every second
       pulse
     - 2.5 ns in ``func``, equal to ``clk`` in ``shift``
     - AXI4-Lite port and control registers

``clk_ctrl`` is a generated clock of ``clk``, so paths between the domains are
timed in one cycle of ``clk`` and need no synchronizer. We make it with a clock
gate rather than a divider register and a multiplexer, because a gated clock
rises on the same ``clk`` edge without the extra register delay, and in scan
the gate's test enable (``test_mode``) passes ``clk`` straight through. The
gate's enable toggles every cycle from a register that runs whenever at least
one reset is released. ``ctrl_phase`` marks the ``clk`` cycle that ends at a
``clk_ctrl`` rise, so a register master on ``clk`` uses it as its enable.

There are two modes, ``func`` and ``shift``, and no asynchronous clocks.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
are asynchronous and active low, and each is synchronized in the top's clock
root (two stages, bypassed in ``test_mode``). The synchronized core reset
reaches the partitions as a synchronous input. Every other register has a
synchronous reset or none, because the kit's scan flip-flop has no reset pin.
Only the reset synchronizers and the clock-gate enable register use
asynchronous resets, and none of them is on a scan chain. What each reset alone
does to the other domain, to rows in flight, to the cache and to the memory
port is given in the Interface specification, Clocks and resets.

Scan and clock gating
---------------------

Scan is full scan with muxed scan flip-flops. Every flip-flop is on a chain
except the reset synchronizers and the clock-gate enable register. Each level
has four chains of its own (``scan_in[3:0]``, ``scan_out[3:0]``), and the top's
24 chains are its own four and the partitions' twenty, passed through. The
flip-flops are swapped for scan flip-flops after the floorplan and stitched by
placement after a first global placement, so the RTL ties ``scan_out`` low.

Clock gates are the kit's integrated clock gate behind ``eou_clock_gate``, with
the test enable on ``scan_en``, placed where a register group has a natural
enable: the lane's row buffer, step unit and row store, the coalescer's
merge and staging registers, and the top's register and queue groups.

Physical plan
-------------

The floorplan, the power grid and the clock tree are derived in their own
documents (Floorplan, Power grid, Clock tree). In short: the top is a 3:2
rectangle whose height is two lanes and one 12 um channel. The lanes sit in the
four corners, mirrored so that every lane's pin edge faces the middle column,
and the coalescer sits in the centre of that column between a north band for
the AXI4 master under the memory pins and a south band for the registers and
the clock root. Partitions route on M1 to M5 with their supply pins on M5. The
top routes signals to M7, with the clock trunk on M6 and M7, and carries its
power mesh on M8 and M9. The static IR-drop limit of 3% per rail is split as 2%
for the top and 1% inside a partition, because the drops of the two levels add.

Sizes
-----

The sizes below come from the first synthesis of each level at the slow
corner; the runs record gives the run that made each figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (each)
     - Flip-flops
     - Cell area (um2)
     - Copies
     - Cells in the unit
   * - ``eou_lane``
     - 21,052
     - 7,061
     - 3,515
     - 4
     - 84,208
   * - ``eou_coalescer`` at 4 merge columns
     - 17,098
     - 3,584
     - 2,351
     - 1
     - 17,098
   * - ``eou`` (own cells)
     - 7,689
     - 2,723
     - 1,223
     - 1
     - 7,689
   * - Unit
     -
     -
     -
     -
     - 108,995

At two merge columns the coalescer has 13,891 cells and the unit 105,788, so
``MERGE_COLUMNS`` is 4, which is also the value the throughput target is set
for. The lane is 11% over its plan of 19,000 cells, mostly in the row buffer
(two rows of gradients in registers) and the tags (registers, so that the
lookup fits one cycle). The coalescer is 29% under its plan of 24,000, because
the staging headers live in the macros and the merge store in the register
files. The top is 23% under its plan of 10,000.

As built
~~~~~~~~

The layouts add the clock tree, scan, port and repair buffers, the hold cells
and, from release 1.1, the spare cells to the synthesized cells. The figures
below are those of the sign-off run of each level's routed layout in the
release 1.1 build (commit 53d21d0), whose record is in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um2)
     - Cells placed (each), spares included
     - Spare cells
     - Cell area (um2)
     - Utilization
   * - ``eou_lane``
     - 119.232 by 118.8
     - 14,165
     - 26,722
     - 420
     - 4,527
     - 54.7%
   * - ``eou_coalescer``
     - 97.2 by 127.44
     - 12,387
     - 20,143
     - 320
     - 2,868
     - 52.2%
   * - ``eou`` (own cells)
     - 377.46 by 251.64
     - 94,984
     - 12,668
     - 240
     - 1,924
     -

The unit holds 139,699 placed cells in all, 2,240 of them spares. Sign-off
counts 108,487 logic cells in the synthesized netlists. The top's own cells went
from 12,553 in release 1.0 to 12,668; the release 1.1 candidate (commit
9322495) had 15,916, most of the difference buffers that the router's setup
repair added on global routes with setup already met, which the release's flow
no longer lets it add. The top's outline is the 3:2 rectangle around two lanes
and an 11.88 um channel, larger than the first plan's 315 by 210 um because the
lane grew from 98 um to 119 um.
