Verification
============

The top-level testbench ``eou_tb`` checks the unit from its ports only,
against the interface specification. It drives the gradient stream, answers
the AXI4 memory port with a memory model, and programs and reads the registers
through an AXI4-Lite master on ``clk`` that uses ``ctrl_phase`` as its clock
enable. It never looks inside ``dut``. A scoreboard repeats the specification's
arithmetic on every row that enters and checks every row that the unit writes
back, and every run ends with a flush after which each row in memory must equal
the result of all its updates.

The bench is written in SystemVerilog and runs in Verilator (``--binary
--timing``) and in the simulator, one run for each ``+test`` value. Each run
prints ``BENCH PASS`` as its last line when nothing failed, and ``BENCH FAIL``
with the cycle and the expected and seen values for every fault.

From release 2.0 on this bench includes release 1.2's change to it, and it
is held equal to the specification's locked copy until release 2.0. It checks
the register port's responses on every edge, and its register, core reset and
control reset runs add the cases of the ECO document (Tests); at commit
8425e68, ``make eco-bench-on-base`` showed those runs failing on release 1.1's
RTL.

The files and the twelve runs are listed under ``bench`` in
``designs/eou.json``. A run is built and started from the project's root, for
example with Verilator::

   verilator --binary --timing --timescale 1ns/1ps -f FILES --top-module eou_tb -o eou_tb
   obj_dir/eou_tb +test=flush +seed=1 +period_ns=1.25

where ``FILES`` lists the RTL, the SRAM models and the bench. ``+trace``
prints every AR, AW and B transfer and every ``STATUS`` read, and
``+cycle_limit=N`` moves the watchdog, which otherwise stops a run at a fixed
cycle count for its test.

Parts of the bench
------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/eou_tb_pkg.sv``
     - Reference arithmetic, memory contents, the gradient queue, the
       scoreboard and the crafted rows.
   * - ``tb/eou_tb_memory.sv``
     - AXI4 memory slave.
   * - ``tb/eou_tb_axi_monitor.sv``
     - AXI4 protocol, address and ordering checks on the memory port.
   * - ``tb/eou_tb_axil_master.sv``
     - AXI4-Lite master, and the checks of the register port's outputs.
   * - ``tb/eou_tb_source.sv``
     - Gradient source.
   * - ``tb/eou_tb.sv``
     - Clock, resets, the unit as ``dut``, and the twelve tests.

The reference arithmetic implements FP32 addition and multiplication with
integer code (round to nearest even, subnormal inputs taken as zero, results
below 2^-126 after rounding to 24 bits flushed, overflow to infinity, NaN
``0x7FC00000``). Square root and division are computed in double precision and
rounded once to FP32 by integer code, which gives the correctly rounded result
for FP32 operands. Every run first compares these functions with the reference
model's cases in ``tests/cases/arith_vectors.hex`` and fails on any difference.
Simulators that treat ``shortreal`` as ``real`` do not affect the result,
because ``shortreal`` is not used.

Crafted rows are built from the reference arithmetic when they are pushed:
the row is new, so its accumulator and step are known, and the bench writes the
weights or searches the accumulator that puts each element on the case it
wants. The scoreboard still checks them like any other row.

Scoreboard
----------

The scoreboard rebuilds each row from the beats that the unit accepts: it sums
the duplicates in stream order from +0, rounds to BF16 and forms the sum of
squares in the stated order. Each finished row becomes a pending update of its
row id, with the ``RATE`` and ``EPSILON`` in force. A row's state starts from
what memory holds when the row is first seen.

When a write-back's five bursts have passed on W, the row's accumulator must
equal the exact accumulator after some number of its pending updates, and the
weights must be reachable from the last written state by one accepted step per
update, the same step for all 64 elements. The accepted steps are those within
2 ulp of the reference step, counted as adjacent FP32 patterns of the same sign
in the normal range, and only the reference itself where it is zero, infinite or
NaN. The search is exact: for each element the bench follows every step choice,
and elements that some choices change narrow down the set of choices that fit
all elements. Above 200,000 step combinations (more than seven updates of a
row between write-backs) it checks each element on its own and prints a note;
no run reaches that. A matched write-back becomes the row's new state.

The same write-back and fetch events also keep, for each lane, the rows that it
has fetched and not yet written back. A lane must not fetch a row that it holds,
must write back only rows that it holds, and after a flush with no traffic must
hold none. After a flush in traffic, every row fetched before the request must
have been written back.

Memory model and port checks
----------------------------

The memory model keeps its contents by address across core resets. Words never
written hold weight-like FP32 values drawn from the address, and the bench gives
each row's accumulator a positive value the first time the row is pushed. Read
data are taken when the AR is accepted and write data reach memory when the B
response is accepted, so a fetch that overtakes a write-back reads stale data.
Per run it sets the read and write latency (fixed, or with random extra delay
that reorders transactions of different IDs), random ``ARREADY``, ``AWREADY``
and ``WREADY``, gaps on R, interleaving of R beats of different IDs, and
SLVERR or DECERR on a share of R beats and B responses. A core reset drops every
open transaction. In the workload run it answers every beat without a bubble.

The monitor checks on every edge: valid held with a steady payload until taken,
INCR bursts of 16-byte beats, lengths, WLAST, IDs ``{0, kind, lane}``, addresses
from the table bases, strobes ``FFFF`` and ``000F``, no 4 KB crossing, W bursts
in AW order, no W burst shown before its AW, no gap inside a W burst, the five
bursts of a write-back in order per lane, ``m_axi_rready`` and ``m_axi_bready``
high whenever the core is out of reset, and every valid and ready output low
during a core reset. The ordering check fails any AR of a row while a write-back
of that row lacks a B response, and no lane may have more than 16 weight or
accumulator fetches or more than 4 write-backs open, the limits that the fabric
is sized for.

The register master checks that the slave's outputs change only after edges at
which ``ctrl_phase`` is high, that ``ctrl_phase`` alternates whenever one reset
is released and stays low while both hold the divider, that the port is
quiet in its own reset and takes no AW, W or AR while the core is in reset, that
responses are OKAY and that B and R are held until taken. ``STATUS.IDLE`` may
read 1 only when the memory port has nothing open.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Covers
   * - ``+test=workload``
     - 560 consecutive unique rows, all missing, memory with a fixed latency of
       64 cycles and no bubble. Counters polled in traffic. Prints
       ``FIGURE cycles_per_row`` and ``FIGURE merge_columns``. Also the
       activity for power.
     - Throughput, DR-1, DR-3
   * - ``+test=random``
     - 500 unique random sorted ids over the whole id range, then duplicates,
       hits and recurring rows on a small set with high id bits. Prints
       ``FIGURE cycles_per_row_random``.
     - DR-1
   * - ``+test=duplicates``
     - Up to five duplicates per row, rows recurring while in flight and across
       batches, the same id again right after its last duplicate, rows that
       differ only in high tag bits, hits back to back in each lane in turn, R
       interleaving, reordering and back-pressure. Crafted duplicates that
       cancel exactly or in part, meet BF16 ties, overflow, or carry infinities
       and NaNs in every merge column, and rows with large or NaN gradients in
       chosen partial sums of squares. Exact counters.
     - Coalescing, Ordering
   * - ``+test=recurring``
     - Lane 0 gets rows 96, 0, 32, 64, 96, 128 with a read latency of 120
       cycles, then longer chains in one set of each lane, then 24 rows of one
       set of every lane behind four pinned ways with a read latency of 300
       cycles, which fills the hint queues. Expects exactly five fetches, one hit and
       one write-back for the first sequence.
     - DR-2
   * - ``+test=flush``
     - Flush in traffic with a write latency of 300 cycles, row 8 recurring and
       evicted after the flush, six rows cycling through one set of every lane
       so that write-backs fill each lane's table and fetches wait for them,
       merged flush requests, then a table switch: row
       8 and others are fetched from and written to the new tables, and the old
       tables stay as they were.
     - DR-8, table changes
   * - ``+test=core_reset``
     - ``rst_n`` alone while a W burst is half sent, reads are open and every
       lane is busy. Memory is checked for the rows whose write-backs had
       completed, a register read waits through the reset, and the first
       gradient beat is offered before the reset ends. Also a flush written
       during a core reset, a flush pending across one, and a register write
       and a register read accepted just before one.
     - DR-5, DR-6, resets
   * - ``+test=control_reset``
     - ``ctrl_rst_n`` alone in traffic with dirty rows and a register read
       waiting for its R. Rates and bases keep their values, ``FLUSH_DONE`` and
       ``ERROR`` clear, counters keep counting, and a register read follows in
       the first cycle after the reset. Then a flush that the core has started
       runs to its end through a control reset.
     - DR-6, resets
   * - ``+test=counters``
     - Known hits, misses, write-backs, rows in and rows updated, with events on
       both phases of ``ctrl_phase``; rows miss again after a flush; a clear
       while idle and one in traffic; counters polled against the port events;
       ``IDLE`` reads 0 while half a row is in the unit.
     - DR-7
   * - ``+test=registers``
     - Reset values, all ones into both bases, every strobe pattern, address
       bits 1:0, unmapped and read-only addresses, AW and W in either order, a
       write and a read on one edge, a read waiting for the core's reset,
       ``ctrl_phase`` in test mode, and a power-on reset in mid-run.
     - DR-4, DR-6
   * - ``+test=errors``
     - SLVERR and DECERR on R beats and B responses: counted in
       ``AXI_ERRORS``, ``ERROR`` set, cleared only by writing 1, and set again
       later. Rows read with an error response are used as returned.
     - Error responses
   * - ``+test=precision``
     - Eight batches of 90 rows with rates from 1e-6 to 100 and epsilons from
       0 to 1,
       accumulators from 2^-67 to 2^63 with zeros, subnormals, negatives and
       infinities, and gradients over a wide range with zeros, subnormals,
       infinities and NaNs. Eight batches give steps of zero, infinity and NaN
       and steps that overflow or flush, with zero, subnormal, negative,
       infinite and largest accumulators, rows of zeros, tiny and huge
       gradients, an epsilon that cancels the root, and subnormal epsilons of
       both signs, each case in every lane. Crafted rows set weights against their own products (exact and
       near cancellation, doubling, far alignment, signed zeros), and rows
       whose products round up to 2^-126 from just below check where a result
       counts as subnormal. One element of each of these rows has a
       gradient of 1 and a weight of 0, so it writes back the step itself and
       the checker cannot settle on a nearby step whose products flush to zero.
       Then ``RATE`` is written in traffic: rows in flight
       may take either value, later rows must take the new one.
     - Step accuracy
   * - ``+test=stress``
     - Random ready on every channel, read and write latency from 30 to 180
       cycles, gaps on R and in the gradient input, slow register responses,
       and a flush in traffic.
     - Back-pressure

Every run passes the arithmetic cases, and every run ends with a flush, a check
of memory against every row's updates, and the six counters against the events
seen at the ports.

Figures
-------

``FIGURE cycles_per_row`` is measured in the workload run over 256 rows: the
time from the 160th to the 416th write-back divided by 256. With consecutive
ids every miss from row 128 on evicts a dirty row, so in steady state
write-backs leave at the rate at which rows finish, and a window of 256 rows is
a whole number of turns of the four lanes. The run also prints, as a note, the
rate that polling ``ROWS_UPDATED`` gives.

``FIGURE merge_columns`` is measured, not read from a parameter: the bench times
256 input beats from beat 64 on, before the staging buffer fills. One beat a
cycle is four merge columns and one beat per two cycles is two.

``FIGURE cycles_per_row_random`` is measured by polling ``ROWS_UPDATED``, over
the rows from the 160th to the 480th of the unique random ids. A poll takes
about six cycles, which bounds the error at about 0.03 cycles a row.

Readings of the specification
-----------------------------

Where the specification leaves room, the bench takes the stricter reading:

- ``STATUS`` reads ``IDLE`` as 1 after reset, since IDLE is defined by the
  state of the core; the reset value in the register table is taken as that of
  the stored bits.
- A step is within 2 ulp when its pattern is at most two patterns away from
  the reference, so below a power of two it may differ by half as much as
  above it.
- A write-back must carry at least one update since the row's last write-back.
- A negative step, which the specification does not cover, is held to the same
  rule as a positive one (an epsilon of -1 gives some).
- A W beat counts as shown from the first edge at which ``m_axi_wvalid`` is
  high, and the AW of its burst must have been shown at or before that edge.
- A counter clear acts within two cycles of the edge at which the write is
  done: a read after it includes every event from two cycles after that edge,
  and none from before it.
- After a core reset the first gradient beat must be taken by the fourth edge
  after ``rst_n`` rises (two synchronizer stages, the reset release and the
  ready register). The specification says only that it may be taken on the
  first edge at which the synchronized reset reads released.
- A flush pending across a core reset must complete within 64 cycles of the
  release.
- While both resets hold the divider, ``clk_ctrl`` does not rise, so
  ``ctrl_phase`` must read 0.

Mutants and coverage
--------------------

Sign-off draws 30 mutants at each level, 20 more in control logic, and runs
the twelve runs against each, at the lane together with the two runs of the
lane testbench (below). The bar is 26 of 30 and 14 of 20. Lines and branches
are counted over all runs together, with a bar of 90%.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught
     - Control logic
     - Lines
     - Branches
   * - ``eou_lane``
     - 28 of 30
     - 20 of 20
     - 99.5% (724 of 728)
     - 99.4% (339 of 341)
   * - ``eou_coalescer``
     - 26 of 30
     - 16 of 20
     - 100% (318 of 318)
     - 100% (143 of 143)
   * - ``eou``
     - 26 of 30
     - 19 of 20
     - 99.7% (1,333 of 1,337)
     - 99.7% (595 of 597)

The lane testbench counts for mutants and coverage, but not at a release. The
twelve runs alone catch 26 of the lane's 30 and reach the same lines and
branches.

The lines left at the lane and the top are the divider's rounding up to the
smallest normal and the row sequencer's default state. The first cannot be
reached: a quotient of two 24-bit significands is never within half a unit
below a power of two, because that would need a divisor significand of 2^24 or
more. The second is a state code that no state reaches.

Lane testbench
~~~~~~~~~~~~~~

``eou_lane_tb`` (``tb/lane/eou_lane_tb.sv``) drives one ``eou_lane`` at its own
ports, in place of the top, and stands as a second bench in the lane's
sign-off configuration. It reaches rules of the lane's ports that the top never
exercises. Each of its two runs (``+seed=1`` and ``+seed=2``, for lanes 1 and
2) sends 160 row instances of one lane, crowded into three sets so that hits,
rows that recur in flight and dirty evictions come often, with a flush in
traffic and one at the end. Every gradient is zero, so each write-back must
return the row exactly as it was fetched, with zeros above the accumulator.
The hint and row links keep to their credits, and the ready inputs, the read
and response latencies and the gaps on the links are random. A run takes about
11,000 cycles, under 0.1 s in Verilator.

The bench checks that payloads are held until taken, that the lane never
fetches a row that it holds (from the weight fetch to the last response of the
row's write-back), the five bursts of each write-back in order with their data
and ``wr_last``, that after each flush no row is held and nothing is open, and
the hit, miss, write-back and update pulses against the fetches and
write-backs. Two rules of Lane (Eviction path, Status outputs) are checked
only here: ``wr_valid`` is high exactly while a beat of an accepted burst is
still to be sent, and the ``stat_update`` of a row comes at least 13 cycles
after its ``row_credit``. Both runs pass in Verilator and in the simulator,
and the closest ``stat_update`` that they see is exactly 13 cycles after its
credit.

Survivors
~~~~~~~~~

Two of the lane's draw survive every run:

- The sticky bit of the step unit's adder read as 1 when the smaller operand
  is zero (``small_sig != 0`` in ``eou_fp32_add``). It only counts when the
  exponents differ by more than 26. The guard bit is then 0, so a sum does not
  round up, and a difference that loses the sticky unit rounds back to the
  larger operand. An equivalence check of the adder against its mutant, over
  its three stages, finds no input that tells them apart.
- The step unit's clock gate held open (``busy || start`` with ``start`` at
  1). While the unit is idle its step counter stays at 0 or 37, so no result
  register loads, and the extra edges only move the adder's pipeline and the
  root's and divider's iterations, which the next start reloads before use.
  No output of the lane changes. Clock gating is required, and Lane datapath
  gives the gate's enable as ``busy`` or ``start``, so the project's own check
  ``check-step-gate`` (Project checks) runs the step unit alone and fails on an
  edge of its working clock in any cycle without ``busy`` or ``start``. With
  this mutant in a copy of the unit the check fails in Verilator and in the
  simulator, which found an edge in all 334 idle cycles.

Two more survive the twelve runs and are caught by the lane testbench:

- The eviction's ``wr_valid`` held high between bursts (``request_accept`` at
  1 in its logic). The top raises a lane's ``wr_ready`` only while that lane's
  granted burst heads the W order, and a lane asks for a burst only once all
  its beats are in its buffer, so ``wr_valid`` is already high whenever the top
  looks at it, and the top uses it nowhere else. The lane testbench fails in
  the first cycle after reset, where ``wr_valid`` is already high with no
  burst accepted, and its random ``wr_ready`` then takes beats that were never
  requested.
- The update engine's last write taken at group 13 instead of 15. The row is
  then counted, unpinned and marked dirty about eight cycles before word 7 of
  its way is written. Nothing reads or writes that word so soon. An eviction or
  flush reads it last, as beats 14 and 15, once 11 beats have left on W, which
  is more than 15 cycles after it starts. A fill of the way waits for that
  read-out, and the next update of the way reaches the word after 14 groups. At
  the top's ports only the cycles at which ``ROWS_UPDATED`` counts the row and
  at which a waiting hint takes the way move, and the specification leaves both
  free. A temporary probe inside the unit found at most 9 cycles from the group
  13 write to the group 15 write in the twelve runs, and at least 43 cycles
  from a group 13 write to the next access to word 7 of that way. At the lane's
  ports the row's ``stat_update`` comes 5 to 7 cycles after its ``row_credit``,
  and the lane testbench fails from the first row on.

The multiplier's rounding up to the smallest normal, which survived an
earlier version of the runs, is caught by the precision run's rows of products
at 2^-126, whose step element pins the step.

Not checked
-----------

The counters' wrap at 32 bits, scan shift and the four-state checks belong to
other scripts. The exact edge at which a counter clear acts and the latency of
``STATUS`` bits are not fixed by the specification and are checked only within
the bounds above.

From release 2.1 on, each SRAM's clock is gated by its enable, so the SRAM
models no longer see an edge on an idle cycle and their read data holds where
it used to go unknown. The bench itself stays as locked. ``check-sram-gates``
(Project checks) runs the twelve runs again with every SRAM gate held open by
its test enable, which brings back the models' unknown read data after each
idle cycle, and once more with every gated SRAM clock checked against its
enable at each rising edge. A gate held open changes no output of the unit, so
only that second run sees it.
