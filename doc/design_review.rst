Design review
=============

The plan was reviewed before design work by readers who had only the statement
of work and the plan. Each finding below is a case that they worked through by
hand and that broke the plan as it then stood, with the fix now in the
specification and the test or run that covers it. A second reading of the plan
added the four cases at the end. "Bench" runs are the runs of the top-level
testbench (``tb/``), listed in the test plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With random sorted ids the busiest lane gets 18 or more of 64 rows in
       most windows, and 18 rows of 64 cycles do not fit 1,088 cycles, so a
       ring of staging slots freed in order runs at about 17.9 cycles a row.
     - High
     - Staging slots return to a free list in any order, the step overlaps the
       previous row's update, and each lane has a 16-entry hint queue. The
       stated rate is measured with consecutive ids.
     - Bench ``workload`` (``FIGURE cycles_per_row`` against the goal) and
       ``random`` (``FIGURE cycles_per_row_random``, reported without a bound).
   * - DR-2
     - Rows 96, 0, 32, 64, 96, 128 reach lane 0 (all set 0) while the first 96
       is in flight. With a pin bit, the first update unpins way 0, 128 takes
       it, and the second 96 updates row 128's weights.
     - High
     - A use count per way, raised by each hint that hits or allocates and
       lowered by each finished update. Only ways with a count of zero are
       victims.
     - Bench ``recurring`` with a read latency of 100 cycles. The message model
       lets a row recur while in flight.
   * - DR-3
     - Three merge columns take two cycles a beat like two, so the scaled goal
       reads 24 cycles a row.
     - Medium
     - ``MERGE_COLUMNS`` is 2 or 4.
     - Trial synthesis at both values in ``runs/``, and the workload run at
       the chosen value.
   * - DR-4
     - ``WEIGHT_BASE`` of ``0x4000_0080`` makes row 15's fetch cross
       ``0x4000_1000``.
     - Medium
     - ``WEIGHT_BASE[7:0]`` and ``ACCUM_BASE[3:0]`` read as zero and ignore
       writes.
     - Bench ``registers`` (all ones written to both bases) and the AXI4 assertion
       on 4 KB boundaries in every run.
   * - DR-5
     - A core reset in mid-burst leaves two W beats and a read open at the
       fabric, which then completes them with the next transactions.
     - High
     - ``rst_n`` is the memory port's AXI4 reset and the fabric is reset with
       it. The bench's memory model drops outstanding transactions and keeps
       its contents.
     - Bench ``core_reset``: reset in mid-burst with traffic on every lane, a
       gradient beat in the first cycle after reset, memory checked against
       the model.
   * - DR-6
     - No single reset suits the clock divider: unreset it stays unknown, on
       ``rst_n`` it stops ``clk_ctrl`` during a core reset, and on
       ``ctrl_rst_n`` it stops the clock that the control reset needs.
     - High
     - The divider is held only while both resets are asserted, through its
       own synchronizer. Ready and valid outputs are forced low by their own
       domain's synchronized reset.
     - Four-state reset simulation with both reset orders, bench
       ``core_reset`` (register read across a core reset) and ``control_reset``.
   * - DR-7
     - Counters on ``clk_ctrl`` miss events that last one ``clk`` cycle, and a
       command one ``clk_ctrl`` cycle long acts twice on ``clk``.
     - High
     - Counters count on ``clk`` and are read over timed synchronous paths.
       The counter clear reaches ``clk`` once, qualified by the phase.
     - Bench ``counters``, with events on both phases and a clear that must
       act once.
   * - DR-8
     - A flush writes row 8 back, row 8 recurs, is updated and evicted, and a
       table with one entry per row frees the entry at the first write-back's
       last B, so the fetch of row 8 overtakes the second write-back.
     - Medium
     - One write-back table entry per write-back, a fetch waits while any
       entry holds its row, and an eviction waits while the table is full.
     - Bench ``flush`` with a write latency of 300 cycles and this sequence,
       the ordering assertion on the memory port, and the flush action in
       both Murphi models.
   * - DR-9
     - Measured from the clock pin, memory-port outputs miss 812 ps by 340 ps.
     - None
     - Port budgets count from the mean clock arrival at the registers, as
       the chip's tree balances the fabric's registers to ours. The port
       registers stay within sign-off's port-skew window.
     - Sign-off's ``sdc`` and ``clocks`` checks at the top, and the flat
       timing report of ``m_axi_*`` and ``grad_ready``.
   * - DR-10
     - Header registers for every staging slot take 1,540 um2 of a 2,898 um2
       cell budget in a 95 by 125 um coalescer.
     - Medium
     - Each staging slot carries its header as a 17th word in the macros, and
       the outline is sized from synthesis with every register counted.
     - The utilization check on the coalescer after placement.
   * - DR-11
     - Two banks on the west edge and two rotated banks on the north edge
       need about 105 um in a 98 um lane, and rotation puts the M4 pins on a
       horizontal edge.
     - Medium
     - The banks form a two-by-two block on the outer edge, in R0 or MY only,
       with a pin-access channel between the columns.
     - The floorplan check (overlap, halo, orientation) and a lane detailed
       route with every bank pin reached.
   * - DR-12
     - Two lanes of 98 um in a 210 um die leave a 14 um channel, and the west
       channel needs about 540 vertical nets against 578 tracks.
     - Medium
     - The die height is two lanes and one 12 um channel. The south lanes'
       read and write buses run on M6 and M7 over the partitions, with only
       their pipeline registers in the channel.
     - The channel-width check and the top's congestion after global routing.
   * - R2-1
     - A flush only wrote rows back and left them valid, so after software
       switched ``WEIGHT_BASE`` to a second table, row 5 still hit and took the
       first table's weights.
     - High
     - A flush now writes back and invalidates every row, and reports done
       only when every lane is empty. Bases and table memory may change only
       while the unit is idle after a flush.
     - Bench ``flush``: flush, new bases, the same row streamed again and
       fetched from the new table.
   * - R2-2
     - ``ctrl_rst_n`` alone returned ``WEIGHT_BASE`` to zero under dirty cached
       rows, so their write-backs went to the wrong addresses.
     - High
     - ``RATE``, ``EPSILON`` and both bases are reset only at power-on, when
       both resets are asserted. ``ctrl_rst_n`` alone resets the AXI4-Lite
       protocol state, ``FLUSH_DONE``, ``ERROR`` and a pending flush.
     - Bench ``control_reset`` with dirty rows in every lane.
   * - R2-3
     - A flush written during a core reset was accepted and its one-cycle
       command lost, so ``FLUSH_DONE`` never came.
     - Medium
     - The flush request is a level held in the control domain until the
       lanes report it done, and the AXI4-Lite port accepts no write while the
       core is in reset.
     - Bench ``core_reset``: a flush written during the reset is held off, and
       a flush pending across the reset completes after it.
   * - R2-4
     - ``ctrl_phase`` high in the cycle that starts at a ``clk_ctrl`` rise puts
       a master on ``clk`` half a control period late, so it samples a ready
       that has already fallen and repeats a transfer.
     - Medium
     - ``ctrl_phase`` is high in the ``clk`` cycle that ends at a ``clk_ctrl``
       rise, so it serves directly as the master's clock enable.
     - Every bench run, whose AXI4-Lite master runs on ``clk`` with
       ``ctrl_phase`` as its enable.

Status at release 1.0
---------------------

The covering tests and runs were run again at commit 62c2677, the release
build, and passed: the twelve bench runs at every level (sign-off's ``bench``,
with the ``FIGURE`` lines of DR-1 and the AXI4 assertions of DR-4 and DR-8),
the four-state reset simulation, the utilization and channel checks, flat
timing, and sign-off's ``sdc``, ``clocks``, ``placement``, ``macros`` and
``routing`` checks at each level. The lane's floorplan check runs in CI, and
CI and ``make model`` (both Murphi models with their variants) passed at commit
60ba25e, which differs from 62c2677 only in records and documents. The trial synthesis at two merge columns (DR-3) was not made
again; its record in ``runs/`` stands.

Release 1.2 change
------------------

The change's specification (Register port, in the interface document) and its
plan (the ECO document) were read by a reviewer with no part in either, before
the stage script was committed. The reviewer worked the decode, every order of
AW and W, back-pressure, both resets, the gate-level patch with the scan flop's
``QN``, the clock moves, the scan splice and the net count through by hand, and
found no wrong function. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The GDS writer stamps the time of writing into the file, so a rebuild of
       release 1.1 on another day has another file checksum and the ECO's base
       check would stop every ``make signoff``. The check also guarded the GDS
       alone, while the ECO edits the database.
     - High
     - The base check compares a digest of the GDS with its write dates
       cleared (``scripts/gds_digest.py``) and the SHA-256 of the DEF written
       from the same database, both recorded in ``eco/release-1.1-top.txt``.
     - Release 1.1's GDS streamed again: new file checksum, same digest, check
       passes. The ECO's GDS or DEF in place of the base: check fails. The
       release 1.2 build's base check.
   * - E-2
     - The frozen table named M6 to M9 alone, so an added diode or a moved or
       resized cell would pass it.
     - Medium
     - ``placement`` and ``base_layers`` were already kept, which hold every
       cell to its master and place, fill included, and ``cells_added`` and the
       other cell goals are held to 0. The plan now says so. M1 to M5 cannot be
       frozen, since the change's own wires and pin access use them.
     - Sign-off's ``frozen`` and ``goals`` on the ECO.
   * - E-3
     - Three of the 35 nets are clock nets, and a route held only by the signal
       layer range could lift them to M6 or M7 without any check seeing it.
     - Medium
     - Every changed net, the clock nets included, is held to M2 to M5 by the
       router's step for single nets, and the script stops after the route if
       any changed net has wire above M5.
     - The stage script's own stop; sign-off's ``frozen`` layers M6 to M9 and
       V5 to V8.
   * - E-4
     - The planned hold fix, a spare buffer in front of the read flop, adds a
       net, so ``nets_rerouted`` held to 35 would fail with it.
     - Medium
     - The plan states that such a buffer makes the goal 36. None was needed
       (release 1.2 record).
     - Sign-off's ``goals``.
   * - E-5
     - The spare check holds every spare to its ties and open outputs, so it
       fails on the 13 spares that the change uses.
     - Medium
     - The check takes the list of spares used from the stage, holds those by
       name to drive logic and, for flops, to sit on a scan chain, and holds the
       other 227 as before.
     - ``make checks-eco``; the check fails on the ECO's DEF without the list,
       with a name left out of it, and with an unused or unknown name in it.
   * - E-6
     - The plan named only the new paths as timing risks. The read data's
       gated clock, the ``clk_ctrl`` leaf and the register-tree leaf that the
       flops leave all change for their existing sinks too, and one chain
       predecessor drives ``s_axil_rdata[4]``.
     - Medium
     - Listed in the plan with the fix for each kind of miss. Sign-off times
       every path at both corners and in both modes, and flat timing and the
       clock check run again on the changed top.
     - Sign-off's ``slack`` and ``clocks`` on the ECO; ``make checks-eco``
       (flat timing, clock tree).
   * - E-7
     - The plan said ``root0`` keeps no AO22 and gave only the NAND3 as the
       reason for the read gates' cluster.
     - Low
     - Corrected: ``root0`` keeps one AO22, and has no NAND3, NAND2 or INVx1
       left after the write half.
     - Plan text.
   * - E-8
     - Four new nets named ``..._outside_high`` and ``..._low`` are high when
       the address is not outside.
     - Low
     - Renamed with ``_n``.
     - The stage script.
   * - E-9
     - The plan gave one list of anchor cells for both halves.
     - Low
     - Each half's anchor cells are listed.
     - Plan text.
   * - E-10
     - The plan did not list the tests.
     - Low
     - Listed in the plan (Tests).
     - Plan text; ``make eco-sim`` and ``make eco-bench-on-base``.

900 MHz grade
-------------

The grade's plan (the 900 MHz speed grade document, and Budgets, Speed
grades) was read against the statement of work and both grades' limits by a
reviewer with no part in it, before the grade's layouts were built from it.
The reviewer recomputed the gaps from release 1.2's sign-off reports, the budget
arithmetic at both grades, the via and track counts from the technology LEF,
and the drop. It found no fault in the shared shift constraints, the generated
900 MHz budgets, ``clk_ctrl`` and the reset bound, and confirmed that a side
that meets its 900 MHz budget meets its 800 MHz one and that the drop at the
coalescer would reach 2.04% without a change. The findings and what became of
them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The gap table took the top's ``m_axi_wready`` path from flat timing
       (+37.6 ps) where the top's own sign-off, which binds, read +29.1 ps, so
       -19.9 ps at 1.111 ns with the same cells; seven top endpoints, two of
       them functional-mode scan paths, and the lane's one-cycle tag lookup
       (-56.8 ps) were missing.
     - Medium
     - The table is taken from the levels' own sign-off reports, and the plan
       says which gaps may take a pipeline stage (only the FP32 adders) and
       which are closed by cells and wire.
     - Sign-off timing of ``eou_lane_900``, ``eou_coalescer_900`` and
       ``eou_900`` in the release build.
   * - G-2
     - The plan said the flip-flops stay RVT, but synthesis may pick LVT and
       SLVT flops (release 1.2 already had 165), and the hold argument rested
       on it.
     - Medium
     - The plan gives the flops' Vt counts of the grade's netlists, keeps them
       allowed for the tag lookup's sake, and bounds hold by measurement.
     - ``make check-flat-timing-900`` and ``check-flat-timing-800`` (flat
       hold at the fast corner), ``check-hold-buffers-LEVEL``.
   * - G-3
     - Scaled budgets do not keep each side's share, since the 38 ps
       uncertainty, clock-to-output and wire do not scale; with release 1.2's
       measured sides six top sides of lane ports go 11 to 34 ps negative at
       900 MHz.
     - Low
     - The share claim is withdrawn in both documents; the top's flow holds
       each partition pin at its budget, and a port whose side stays negative
       gets its budget moved from the measured sides.
     - ``make check-budget-sides-900`` and ``check-budget-sides-800``.
   * - G-4
     - The wider M5 straps take 3.6% more of the partitions' M5 tracks, not
       1.5%, and the lane's figures predated the strap change.
     - Low
     - Corrected (12.4% of the layer against 8.9%), with the partitions'
       utilization after the change.
     - ``make check-utilization-LEVEL`` and the partitions' sign-off routing.
   * - G-5
     - The hand-off carried only the 800 MHz constraints and verdicts for a
       part built at 900 MHz.
     - Medium
     - ``make handoff`` copies both grades' functional constraints and the
       shift constraints, and lists the verdicts of all six configurations.
     - ``make handoff`` in the release build.

Release 2.1 power recovery
--------------------------

The recovery plan (Power, "Where the power goes in release 2.0" and "Recovery
plan for release 2.1") was read against the statement of work and both grades'
limits by a reviewer with no part in it, before any RTL or layout change. The
reviewer recomputed the plan's savings from release 2.0's per-instance power
and activity, read the kit's clock gate tables at the SRAM pin's load, and ran
read-only timing reports on release 2.0's databases. It found the arithmetic of
the lever and the targets sound, the enable's setup and hold at the gate and
the SRAM read paths well within their slack, and sign-off's power annotated
from the final netlist's simulation, so that a gated pin is counted with its
real edges. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Synthesis's x1 clock gate driving a 25 fF SRAM clock pin gives about
       385 ps of slew at SS, over the kit's limit and outside the SRAM view's
       tables, and a clock 125 to 145 ps later than the registers'.
     - High
     - The first layout showed the same (290 ps of slew, 194 ps of delay at
       SS). The clock-tree stage gives each SRAM gate an x8 clock gate of the
       same kind: 33 ps of slew and 40 ps of delay at SS, so that the SRAM pin
       lands among the registers' arrivals.
     - The clock-tree stage's log, sign-off's ``electrical`` and ``slack``
       checks and its ``equiv`` check (final netlist against synthesis) at
       both grades.
   * - PR-2
     - A later SRAM clock would break the SRAM inputs' 50 ps hold at FF, where
       release 2.0 had +22 to +34 ps, on wide data and address buses.
     - High
     - With the x8 gate fed from the net that feeds the nearest register leaf,
       as the leaf buffer was, the SRAM clock arrives within the registers'
       spread. Hold buffers are counted as a cost of the lever.
     - Sign-off's hold slack at both grades, ``make check-hold-buffers-LEVEL``,
       and the hold buffer counts in the README's table.
   * - PR-3
     - The clock-tree stage, unchanged, would stop with an error on the gated
       nets, and on the register file would join the read and write clocks
       again.
     - High
     - The stage now finds the gate that drives each SRAM clock pin, keeps it
       under its RTL name, hangs its clock pin on the tree after the tree is
       built, and treats each of a register file's two clocks apart; it stops
       with an error if an SRAM clock pin is not driven by a gate.
     - The clock-tree stage's log (one line for each of the 28 pins) and
       sign-off's ``equiv`` and ``rtl`` checks.
   * - PR-4
     - The mutant bars have no margin at release 2.0 (26 of 30 at each level),
       and the gates add mutation sites whose mutants are invisible to a
       functional bench: an enable held at 1, or the test enable, tied low,
       held at 1.
     - Medium
     - The gates' test enable stays tied low, since the SRAMs are in no scan
       chain. Sign-off's mutants were run on the new RTL at each level before
       the release build, and a bar missed by such a mutant would be listed
       in ``signoff/pending`` with its reason. A project check runs the bench
       with each gated SRAM clock checked against its enable, so that a gate
       left open fails it.
     - Sign-off's ``mutants`` check at all six configurations, and
       ``make check-sram-gates``.
   * - PR-5
     - The SRAM models drive unknown read data after an idle clock edge, so a
       use of read data a cycle late failed in simulation. With the gate there
       is no edge on an idle cycle, the model holds its last read, and that
       check no longer runs.
     - Medium
     - A project check runs the twelve bench runs with every SRAM gate held
       open by its test enable, so that the models see every edge again.
     - ``make check-sram-gates``, which a planted late use of the
       accumulator's read data fails while the gated bench passes it.
   * - PR-6
     - The saving rests on the SRAM views' clock energy (1.345 pJ an edge,
       whatever the size and the enable), which is 67.8 mW of the unit's
       107.03 mW of logic power, and each SRAM is also counted through the
       limits' fixed figure.
     - Medium
     - The power document and the README say that the lever's figures rest on
       the views' clock energy at the typical corner, and give the SRAM views'
       power apart from the cells'.
     - The power document, its tables (``scripts/power_tables.py``), and the
       README's table from 2.0 to 2.1.
   * - PR-7
     - 9.68 mW of the saving comes from the merge stores, which the workload
       (every row sent once) never enables.
     - Medium
     - The power document says so. A figure on traffic with duplicates is not
       made in 2.1, since sign-off's power runs only the workload.
     - The power document; the figure on duplicates is open.
   * - PR-8
     - The plan counted 34 SRAM clock pins and 13 gates; the unit has 28 of
       each. The clock pins are 63% of the logic power, not 67%; the SRAM
       column holds the views' leakage; the lane's sum is 8.47 mW.
     - Low
     - Corrected in the power document.
     - The power document against ``doc/power_use_2.0.rst``.
   * - PR-9
     - Nearly all the leakage that lever 6 weighed is the SRAM views' (15 uW
       of a lane's 0.66 mW is the standard cells').
     - Low
     - Lever 6 restated as sizing for dynamic power.
     - The power document.
   * - PR-10
     - The plan named no quick estimate before routing, gave a wrong reason
       for leaving lever 4, and did not say how the margin given up is
       tracked.
     - Low
     - The clock-tree estimate (``make power-estimate-LEVEL``) is in the power
       document with its run record; lever 4's reason is corrected; the README
       gives each level's setup and hold margin at 2.0 and 2.1.
     - The run record of the estimate, and the README's table from 2.0 to 2.1.
