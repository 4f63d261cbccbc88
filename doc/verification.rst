Verification
============

The top-level testbench checks the unit from its ports only, against the
interface specification. One bench serves both products: ``eou_tb`` tests the
32-row unit ``eou`` and ``eou64_tb`` the 64-row unit ``eou64``. It drives the gradient stream, answers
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

The files and the twelve runs of each product are listed under ``bench`` in
``designs/eou.json`` and ``designs/eou64.json``, and ``make sim-verilator``
and ``make sim-simulator`` build and run both (``sim-verilator-eou64`` and
the like for one). A run can also be built and started by hand from the
project's root, for example with Verilator::

   verilator --binary --timing --timescale 1ns/1ps -f FILES --top-module eou64_tb -o eou64_tb
   obj_dir/eou64_tb +test=flush +seed=1 +period_ns=1.25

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
   * - ``tb/eou_tb_bench.sv``
     - ``eou_tb_bench``: clock, resets, the parts above, the cache cases and
       the twelve tests, for a unit of ``LANE_ROWS`` rows a lane.
   * - ``tb/eou_tb.sv``, ``tb/eou64_tb.sv``
     - The two tops. Each holds its unit as ``dut`` and the bench with
       ``LANE_ROWS`` 32 or 64, connected by name.
   * - ``tb/lane/eou_lane_port_bench.sv``, ``tb/lane/eou_lane_port_tb.sv``
     - The 32-row lane's own bench for its sign-off configurations (Lane port
       bench).
   * - ``tests/cases/cache_cases.txt``
     - Rows and expected counts of the cache cases, written by the reference
       model (below).

Cache size
----------

The bench learns the size of the unit's caches from its top, which sets the
parameter ``LANE_ROWS`` of ``eou_tb_bench``. Sign-off gives a bench no
parameters, so each product has a top of its own, and the two tops differ only
in the unit's module and that number. With four ways a set, the rows of one
set of one lane are ``LANE_ROWS`` ids apart and the unit caches
``4 * LANE_ROWS`` rows. Every case that crowds one set takes its rows that
stride apart, the expected fetch and write-back counts of those cases follow
from it, and the runs whose traffic must fill the caches send that many more
rows. At 32 rows every value is the one that release 2.1's bench had, and the
logs of eleven of the twelve runs at 1.111 ns are the same line for line as
release 2.1's. The counters run differs because it adds the working set.

The reference model takes the size too (``UnitModel(lane_rows=...)``,
``LaneCache``, ``UnitCache``): four-way lane caches with the round-robin
pointer of each set, the pin of each way looked up and not yet updated, and
the unit's hit, miss and write-back counts.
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
quiet in its own reset and takes no AW, W or AR while the core is in reset,
each from the second ``clk_ctrl`` edge after the reset falls (its valids at once
in its own reset), that responses are OKAY or SLVERR as the address gives and
that B and R are held until taken. ``STATUS.IDLE`` may
read 1 only when the memory port has nothing open.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Covers
   * - ``+test=workload``
     - Consecutive unique rows, all missing, on one running stream, against a
       memory with no bubble and a write latency of 64 cycles. The read
       latency is fixed at 1 to 64 in turn and then at ten values from 256
       down to 128. Each latency is measured over 256 rows once every open
       read was taken at it (80 rows later after the step to 256), with each
       end the mean of four write-backs, one a lane. Counters polled in the
       first window. Prints each latency's rate, ``FIGURE cycles_per_row`` as
       the slowest and ``FIGURE merge_columns``, and fails above 17.00 cycles
       a row at four merge columns. Also the activity for power.
     - Throughput, DR-1, DR-3
   * - ``+test=random``
     - 500 unique random sorted ids over the whole id range, then duplicates,
       hits and recurring rows on a small set with high id bits. At 64 rows
       256 consecutive rows first fill the caches with dirty rows. Prints
       ``FIGURE cycles_per_row_random``.
     - DR-1
   * - ``+test=duplicates``
     - Up to five duplicates per row, rows recurring while in flight and across
       batches, the same id again right after its last duplicate, rows that
       differ only in high tag bits, hits back to back in each lane in turn, R
       interleaving, reordering and back-pressure. Crafted duplicates that
       cancel exactly or in part, meet BF16 ties, overflow, or carry infinities
       and NaNs in every merge column, and rows with large or NaN gradients in
       chosen partial sums of squares. Three duplicates ``x``, ``y`` and
       ``-x`` with ``y`` 1 to 26 binades below ``x``, so that every merge
       column normalizes a sum over every distance, and in each merge column
       an infinity, a finite value of the other sign and the same infinity
       again, whose sum is that infinity and not a NaN. Exact counters.
     - Coalescing, Ordering
   * - ``+test=recurring``
     - Lane 0 gets rows 96, 0, 32, 64, 96, 128 (192, 0, 64, 128, 192, 256 at
       64 rows) with a read latency of 120 cycles, then longer chains in one
       set of each lane, then 24 rows of one set of every lane behind four
       pinned ways with a read latency of 300 cycles, which fills the hint
       queues. Expects exactly five fetches, one hit and one write-back for
       the first sequence. Then the pinned-victims case and, at 64 rows, the
       round-robin case.
     - DR-2, replacement
   * - ``+test=flush``
     - Flush in traffic with a write latency of 300 cycles, row 8 recurring and
       evicted after the flush, six rows cycling through one set of every lane
       so that write-backs fill each lane's table and fetches wait for them,
       merged flush requests, then a table switch: row
       8 and others are fetched from and written to the new tables, and the old
       tables stay as they were. The rows of one set are ``LANE_ROWS`` apart,
       so at 64 rows row 8 is evicted by rows 72 to 392. At 64 rows the run
       ends with the capacity case under the same slow writes.
     - DR-8, table changes, capacity
   * - ``+test=core_reset``
     - ``rst_n`` alone while a W burst is half sent, reads are open and every
       lane is busy. Memory is checked for the rows whose write-backs had
       completed, a register read waits through the reset, and the first
       gradient beat is offered before the reset ends. The traffic before the
       reset is 92 rows more than the caches hold (220 rows, 348 at 64 rows),
       so the caches are full of dirty rows when it comes. Also a flush
       written during a core reset, a flush pending across one, and a
       register write and a register read accepted just before one. The first
       row after the last reset has three duplicates. ``rst_n`` then falls at
       eight offsets across a ``clk_ctrl`` period during a ``RATE`` write and
       a read: both complete, and the AXI4-Lite readies change only at
       ``clk_ctrl`` edges.
     - DR-5, DR-6, resets
   * - ``+test=control_reset``
     - First five power-on resets, released together and with either reset
       one or two ``clk`` cycles ahead of the other, after each of which the
       register master offers a write and a read of ``RATE`` from the first
       ``clk_ctrl`` edge. Each transfer must be taken by the fourth
       ``clk_ctrl`` edge after the later reset rises and answered, and
       ``RATE`` must read back the value written. Then three ``ctrl_rst_n``
       pulses from idle, each low across one
       ``clk`` edge that is not a ``clk_ctrl`` edge: one cuts a write of
       ``EPSILON`` between its AW and its W and is followed by a write of
       ``RATE`` and reads of both, one comes with ``FLUSH_DONE`` set, and one
       while a B waits. The cut write is dropped, no B or R follows the
       pulse, and ``STATUS`` reads ``IDLE`` alone. Then three more such
       pulses with the bases written, after each of which the register
       master leaves its reset as ``ctrl_rst_n`` rises and offers an access
       from the first ``clk_ctrl`` edge after it, as AXI allows: a write of
       ``RATE`` with AW and W together, a read of ``RATE``, and a write of
       ``RATE`` whose W comes three edges after its AW, followed by a write
       of ``EPSILON`` offered while the first B is owed. Each transfer is
       taken by the fourth ``clk_ctrl`` edge after the rise and answered,
       each B after both handshakes of its own write, and both registers
       read back the values written. Then
       ``ctrl_rst_n`` alone in traffic with dirty rows and a register read
       waiting for its R. Rates and bases keep their values, ``FLUSH_DONE`` and
       ``ERROR`` clear, counters keep counting, and a register read follows in
       the first cycle after the reset. Then a flush that the core has started
       runs to its end through a control reset. ``ctrl_rst_n`` then falls at
       eight offsets across a ``clk_ctrl`` period during a ``RATE`` write:
       ``RATE`` reads the old or the new value whole, the new one if the B
       came, and the readies change only at ``clk_ctrl`` edges.
     - DR-6, resets
   * - ``+test=counters``
     - Known hits, misses, write-backs, rows in and rows updated, with events on
       both phases of ``ctrl_phase`` (one row for each set of every lane, 32
       or 64 rows); rows miss again after a flush; a clear
       while idle and one in traffic; counters polled against the port events;
       ``IDLE`` reads 0 while half a row is in the unit. Then the working-set
       case.
     - DR-7, cache size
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
       A ninth batch has an infinite ``RATE``, so its steps are infinite, or
       NaN where the divisor is infinite too, and a tenth a negative
       ``RATE``, so its steps are negative.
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

Cache cases
-----------

Four cases check the caches against the reference model, which writes their
rows and its expected results into ``tests/cases/cache_cases.txt``
(``tests/gen_cache_cases.py``, from a fixed seed; ``--check`` compares the
file with the model, and so does a model test). Each case has a version for
32 and for 64 rows a lane, and is a list of phases. A phase sends its rows in
order and waits until the unit is idle, or requests a flush. After it,
``HITS``, ``MISSES`` and ``WRITEBACKS`` must have moved by the model's counts,
and the rows written back in the phase must be the model's, as a set.

The model picks a victim as the lane does: the first way from the set's
pointer that no row in flight pins. Its choice is exact when the bench knows
which rows are in flight. In a plain phase a set gets at most two rows, both
misses where there are two, so every victim was filled in an earlier phase
and nothing pins it. A held phase makes the memory answer reads after 2,000
cycles. The first row of each lane in it misses, and since a lane updates its
rows in order, every row that the lane looks up in the phase stays pinned
until the lane's last hint of the phase has been looked up. The 60 rows of a
held phase enter the unit in about 1,000 cycles, half the read latency. The model holds the pins of a phase to its end, and a miss
that finds all four ways pinned waits for the first of them, as the lane
does. A model test checks that outside held phases no count and no victim
depends on when the rows of a phase are updated.

.. list-table::
   :header-rows: 1

   * - Case
     - Rows
     - Run
   * - ``working_set``
     - Four blocks of 64 consecutive ids, twice over, from empty caches. The
       256 rows fill the 64-row caches exactly (one row for each set of every
       lane in each block) and overflow the 32-row ones (two). The 64-row
       unit misses 256 times and then hits 256 times, and writes nothing back
       until the final flush of 256 rows. The 32-row unit misses all 512 times
       and writes back 384 rows by eviction and 128 at the flush.
     - ``counters``, both products
   * - ``round_robin``
     - Five tags in every set of every lane: the four ways filled, a hit on
       the first tag, a miss that must evict it all the same (least-recently
       used replacement would evict the second), then phases in which the
       lower and upper halves of the sets take different tags, so that their
       pointers part. A copy of the RTL whose upper sets read the pointers of
       the lower ones passes every other case and fails here.
     - ``recurring``, 64 rows
   * - ``capacity``
     - Every way of every lane filled with dirty rows and flushed (64 write-backs
       a lane), filled again and evicted by four other tags (64 evictions a
       lane), then flushed.
     - ``flush``, 64 rows, with its write latency of 300 cycles
   * - ``pinned_victims``
     - Every way filled and the pointer of set ``s`` moved on by ``s mod 4``,
       then held phases. In each, every lane misses in one set, which holds
       the lane, and in four other sets the rows of the first 1, 2, 3 and 4
       ways from the pointer hit ahead of a miss. The miss must take the next
       unpinned way, or wait for the first pinned row where all four are
       pinned. Over the held phases every set of a lane meets each of the
       four.
     - ``recurring``, both products

Figures
-------

``FIGURE cycles_per_row`` is measured in the workload run over 256 rows: the
time from one write-back to the 256th after it, divided by 256. With
consecutive ids every miss once the caches are full evicts a dirty row (from
row 128 at 32 rows, from row 256 at 64 rows), so in steady state write-backs
leave at the rate at which rows finish, and a window of 256 rows is a whole
number of turns of the four lanes. The window starts at the 160th write-back
(row 288) at 32 rows, as in release 2.1, and at the 64th (row 320) at 64 rows,
64 rows after the 64-row caches are full of dirty rows. The run sends 16 rows
after the window. It also prints, as a note, the rate that polling
``ROWS_UPDATED`` gives.

``FIGURE merge_columns`` is measured, not read from a parameter: the bench times
256 input beats from beat 64 on, before the staging buffer fills. One beat a
cycle is four merge columns and one beat per two cycles is two.

``FIGURE cycles_per_row_random`` is measured by polling ``ROWS_UPDATED``, over
the rows from the 160th to the 480th of the unique random ids. A poll takes
about six cycles, which bounds the error at about 0.03 cycles a row. At 64
rows the caches are first filled with 256 dirty rows, because from empty
caches about a third of the misses in the window would find a free way and
write nothing back.

.. list-table::
   :header-rows: 1

   * - Figure (Verilator, 1.111 ns)
     - ``eou``
     - ``eou64``
   * - ``cycles_per_row``
     - 17.00
     - 17.00
   * - ``merge_columns``
     - 4
     - 4
   * - ``cycles_per_row_random``
     - 17.87
     - 17.42

Activity for power
------------------

Sign-off's power step writes the activity of the workload run for each level
(``activity/activity.tcl`` in its output), and ``make
power-estimate-LEVEL`` reads such a file. The workload sends each row once,
so the merge stores are idle in it. ``make activity-LEVEL`` gives a 32-row
partition the activity of another run, the duplicates run by default
(``ACTIVITY_RUN``, ``ACTIVITY_NAME``): the unit's bench runs in the simulator
with that partition as its routed netlist from its sign-off run and the rest
as RTL, the activity of one instance (``u_lane0`` or ``u_coalescer``) over the
whole run is written as SAIF, and ``scripts/saif_activity.py`` turns it into
the same per-pin file. Its registers start at 0, since from unknown the lane's
netlist keeps unknowns that stall the run.

On release 2.1's routed netlists and clock-tree databases, the estimate at the
typical corner and 900 MHz gives the figures below (estimates, as the quick
estimate's own figures are, on the SRAMs' typical views). The workload's
activity made this way is within 1.5% of sign-off's own. The duplicates run
also waits for the unit to go idle between its parts, so its rows come less
often than in the workload, and the lane draws less. The merge stores draw
2.62 mW on it against 0.26 mW on the workload, 22% of the coalescer.

.. list-table::
   :header-rows: 1

   * - Activity
     - Lane (mW)
     - Coalescer (mW)
   * - Sign-off's, workload run
     - 9.89
     - 12.6
   * - ``make activity-LEVEL``, workload run
     - 9.75
     - 12.4
   * - ``make activity-LEVEL``, duplicates run
     - 5.49
     - 11.7

On the layouts of the row store (the partitions of c525728, built again from a
fresh clone of c0eb78b), the same estimate gives 11.5 mW for a lane and
14.6 mW for the coalescer with sign-off's workload activity, and 5.50 and
11.8 mW with the duplicates run's. Composed with four lanes, the top's own
cells and the limits' fixed SRAM figures, the 32-row unit draws about
101.4 mW on the duplicates run at 900 MHz, against 128.2 mW composed the same
way from the workload and sign-off's 128.85 mW (record
``runs/2026-12-24-release-3.0-attempt.rst``).

Readings of the specification
-----------------------------

Where the specification leaves room, the bench takes the stricter reading:

- ``STATUS`` reads ``IDLE`` as 1 after reset, since IDLE is defined by the
  state of the core; the reset value in the register table is taken as that of
  the stored bits.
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
  release, in both products.

Mutants and coverage
--------------------

Sign-off draws 30 mutants at each level, 20 more in control logic, and runs
the twelve runs against each, at the 64-row lane together with the two runs of
the lane testbench, and at the 32-row lane the nine runs of its own port bench
(below). The bar is 26 of 30 and 14 of 20. Lines and branches
are counted over all runs together, with a bar of 90%. The draw follows the
RTL's text, so the lane core's size parameter moved part of the 32-row lane's
draw away from release 2.1's.

The counts below come from ``signoff run signoff/LEVEL_900.toml --only
lock,design,bench,mutants,coverage`` at the 900 MHz configurations (the 800
MHz ones share the RTL and the bench). Before is release 2.1's bench on
release 2.1's RTL for the 32-row levels, and the first run at the 64-row
lane, whose bench then had the cache cases but none of the mutant cases
below. No run of the 64-row top was made before its mutant cases, so it has
no before figure. After is the bench of this document.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
     - Control logic, before and after
     - Lines, after
     - Branches, after
   * - ``eou_lane``
     - 28 of 30
     - 28 of 30
     - 20 and 20 of 20
     - 99.5% (729 of 733)
     - 99.4% (339 of 341)
   * - ``eou_coalescer``
     - 26 of 30
     - 27 of 30
     - 16 and 16 of 20
     - 100% (318 of 318)
     - 100% (143 of 143)
   * - ``eou``
     - 26 of 30
     - 26 of 30
     - 19 and 19 of 20
     - 99.7% (1,340 of 1,344)
     - 99.7% (595 of 597)
   * - ``eou64_lane``
     - 26 of 30
     - 29 of 30
     - 19 and 19 of 20
     - 99.5% (738 of 742)
     - 99.4% (344 of 346)
   * - ``eou64``
     - not run
     - 27 of 30
     - 19 of 20 after
     - 99.7% (1,349 of 1,353)
     - 99.7% (600 of 602)

The 32-row lane's 28 is not release 2.1's 28. At the new RTL two of its 30
were new mutants in one set's unpinned-way check, and an earlier form of the
pinned-victims case, which reached only three sets, left them alive (26 of
30). The 32-row top's four survivors are the same as in release 2.1, and the
coalescer's draw did not move.

The lane testbench counts for mutants and coverage, but not at a release.
The row store moved the 32-row lane's draw again: the sign-off runs of
c525728 caught 27 of 30 there with the lane testbench, and the release runs
of release 3.0's attempted build 25 of 30 without it, one under the bar (The
lane's survivors). The 32-row lane's configurations now run the lane port
bench in place of the twelve runs, which catches 28 of 30 by itself (Lane
port bench). The 64-row lane caught 29 of 30 in its release run.
The lane configurations of the 64-row unit need its ``[[extra_bench]]`` entry
(top ``eou64_lane_tb``, files ``tb/lane/eou_lane_tb.sv`` and
``tb/lane/eou64_lane_tb.sv``, the two seeds); the 64-row lane's figures above
were taken with it.

The lines left at the lanes and the tops are the divider's rounding up to the
smallest normal and the row sequencer's default state. The first cannot be
reached: a quotient of two 24-bit significands is never within half a unit
below a power of two, because that would need a divisor significand of 2^24 or
more. The second is a state code that no state reaches.

Mutants killed by new cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below was added after a draw left the mutant alive, and a copy of
the RTL with the fault, or the mutant itself in a later draw, fails it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Case that catches it
   * - A merge adder's infinity sign taken from the addend
       (``a_inf ? a_sign : b_sign`` with ``a_inf`` at 0)
     - ``eou_coalescer``
     - Duplicates: an infinity, a finite value of the other sign and the same
       infinity again. The sign of an infinite gradient alone is never seen,
       since a step is then 0 or NaN and multiplies it into a NaN, but the
       wrong sign turns the third sum into a NaN, which reaches the
       accumulator.
   * - The divider's NaN rule with ``d_inf`` inverted in ``n_inf && d_inf``
     - ``eou64_lane``
     - Precision: the batch with an infinite ``RATE``.
   * - The divider's sign without the dividend's sign bit
     - ``eou64``
     - Precision: the batch with a negative ``RATE``.
   * - The victim's dirty bit inverted, or the victim index with bit 0 at 0,
       for a candidate way past a pinned pointer
     - ``eou64_lane``
     - Recurring: the pinned-victims case. Each such mutant sits in one
       unrolled set and candidate, so the case reaches every set.
   * - The unpinned-way check of one set's candidate stuck at 1, or its
       victim-found value stuck at 0
     - ``eou_lane``
     - Recurring: the pinned-victims case, at the new RTL's draw.

Survivors
~~~~~~~~~

No test at the ports can see the mutants below. Each is listed with the
reason. Where the reason rests on timing, the runs' logs with the mutant
have the same cycle counts as without it.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no port shows it
   * - ``eou_lane``
     - The step adder's sticky bit read as 1 when the smaller operand is zero
       (``small_sig != 0``)
     - See The lane's survivors. An equivalence check of the adder against
       the mutant finds no input that tells them apart.
   * - ``eou_lane``
     - The step unit's clock gate held open (``start`` at 1 in its enable)
     - See The lane's survivors. ``check-step-gate`` fails on it.
   * - ``eou_lane``
     - The eviction's accumulator burst requested before its beat is in the
       store (``loaded_beats == 17`` at 1 in ``request_due``)
     - See The lane's survivors. The runs' logs with it are identical to
       those without it.
   * - ``eou64``
     - The step unit's clock gate opened by its test pin (``test_enable``
       inverted at the gate)
     - The same as the gate held open: no output changes, and
       ``check-step-gate`` fails on a gate that opens in an idle cycle.
   * - ``eou``
     - The divider's ``zero`` register inverted, in its state and in every
       read
     - The register is read only at ``finish``, 14 cycles after the ``load``
       that sets it, so only its value before the first load changes. A copy
       of the divider inverted this way gave the same quotient for 20,000
       operand pairs, where inverting only its input or only its output
       changed 13,053 of them.
   * - ``eou64``
     - The sum-of-squares adder's pipeline register ``s2_inf_sign`` inverted,
       in its state and in every read
     - The register loads on every edge, so only its value before the first
       edge changes.
   * - ``eou``
     - The square root's remainder bit 26 stuck at 0 in the iteration
     - The remainder after step ``k`` is at most twice the root so far, so
       bit 26 can be set only after the last step, where it feeds the sticky
       bit alone. Over all 2^24 significands and both exponent parities the
       last remainder is exactly 2^26 in 848 cases, and in none of them do
       the root's two low bits make the sticky bit decide a tie.
   * - ``eou64_lane``
     - The square root's ``zero`` flag loaded on every cycle
       (``load`` at 1 for it)
     - Between the root's load and its finish the shared adder works on the
       same held operands, so the operand's class at the finish is the one it
       had at the load.
   * - ``eou``
     - The step unit's accumulator register loaded on every cycle of a step
       (``accept`` at 1 for it)
     - The adder reads it only in the first cycle after the start, which
       holds the value that both load at the start. Its later results are
       read only at cycle 4, from that first addition, and from cycle 19 on,
       when the adder takes the root instead.
   * - ``eou``
     - The row sequencer's ``ready_way`` loaded whenever no write grant comes
       (condition inverted)
     - The sequencer takes no new row while one is ready, so ``way`` does not
       change while ``ready_way`` is read, and then both hold the same way.
   * - ``eou``, ``eou64``
     - The top's ``STATUS.IDLE`` without lane 3's hint credit in flight
     - A lane sends a hint credit when it looks a hint up. The row is then in
       flight in the lane, which reads busy until its update, more than 13
       cycles later, while the credit takes at most four cycles to reach the
       coalescer.
   * - ``eou64_lane``
     - The weight multiplier's NaN test of the gradient inverted
       (``b[6:0] != 0``)
     - It swaps NaN and infinity for a gradient with the top exponent. Such a
       gradient makes the row's sum of squares infinite or NaN, so the step
       is 0 or NaN, and the product is NaN either way.
   * - ``eou64``
     - One bank of lane 1 enabled on every cycle (``bank_enable[0]`` at 1)
     - It adds reads whose data nothing uses: ``check-sram-gates`` runs every
       case with the SRAM gates held open, so that read data after an idle
       cycle is unknown, and no run uses it. Only power changes.
   * - ``eou_coalescer``
     - The final and beat adders of the sum of squares with their infinity
       test of one operand wrong (``b[22:0] == 0`` inverted, or one bit of
       ``a`` inverted in it)
     - Squares are never negative, so those adders never add infinities of
       both signs. A NaN operand is caught by the NaN test, and an infinity
       that is missed takes the overflow path to the same infinity.
   * - ``eou_coalescer``
     - The staging buffer's held row id with bit 18 at 1
     - The row id goes only into the row header on the link, and the lane
       drops it, since it matches rows to hints by order.
   * - ``eou_coalescer``
     - The staging slots' ``all_free`` at 1
     - It feeds only the coalescer's idle flag, and so ``STATUS.IDLE``. A slot
       is held only by a row whose hint has gone to its lane, which reads
       busy until the row is updated, after the slot is freed.
   * - ``eou_coalescer``
     - The merge slot's low bit at 1 on every beat
     - The slots then run 1, 3, 1, 3, consistently for every beat of a row.
       Only the two rows nearest each other are merged at once, so two slots
       are enough, and no beat reaches the issue stage in the first cycle
       after its reset, when the low bit is still 0.
   * - ``eou_coalescer``
     - The staging buffer's reader priority with bit 1 at 1
     - It changes only which lane's reader wins a bank conflict, which the
       specification leaves free. A copy with it ran the workload at 17.00
       and the random ids at 17.87 cycles a row, the same as without.
   * - ``eou_coalescer``
     - One merge adder's leading-zero count with bit 1 at 0 where the
       leading one lies in bit 0 or 1 of the raw sum
     - No sum has its leading one there. With equal exponents the raw
       difference is a multiple of 8, with exponents one apart a multiple of
       4, and with exponents further apart it is at least 2^25.

Lane testbench
~~~~~~~~~~~~~~

The lane testbench (``tb/lane/eou_lane_tb.sv``) drives one lane at its own
ports, in place of the top, and stands as a second bench in the lane's
sign-off configuration. It reaches rules of the lane's ports that the top never
exercises. Like the top's bench it is a module with the parameter
``LANE_ROWS`` (``eou_lane_tb_bench``) under a top per product: ``eou_lane_tb``
in the same file for ``eou_lane``, and ``eou64_lane_tb``
(``tb/lane/eou64_lane_tb.sv``) for ``eou64_lane``. Its checks do not depend on
the size, but its stream does, so the 64-row lane needs a top of its own
rather than the 32-row one. Each of its two runs (``+seed=1`` and ``+seed=2``,
for lanes 1 and 2) sends 160 row instances of one lane, crowded into three
sets so that hits, rows that recur in flight and dirty evictions come often,
with a flush in traffic and one at the end. The rows of a set are
``LANE_ROWS`` ids apart, so both lanes see the same crowding. Every gradient is
zero, so each write-back must return the row exactly as it was fetched, with
zeros above the accumulator. The hint and row links keep to their credits,
and the ready inputs, the read and response latencies and the gaps on the
links are random. A run takes about 11,000 cycles, under 0.1 s in Verilator.

The bench checks that payloads are held until taken, that the lane never
fetches a row that it holds (from the weight fetch to the last response of the
row's write-back), the five bursts of each write-back in order with their data
and ``wr_last``, that after each flush no row is held and nothing is open, and
the hit, miss, write-back and update pulses against the fetches and
write-backs. Two rules of Lane (Eviction path, Status outputs) are checked
only here: ``wr_valid`` is high exactly while a beat of an accepted burst is
still to be sent, and the ``stat_update`` of a row comes at least 13 cycles
after its ``row_credit``. At the end it flushes the empty lane, which must be
done in under 64 cycles, because the unit must end a flush pending across a
core reset within 64 cycles of the release. The 32-row lane takes 36 cycles
and the 64-row lane 20. The 64-row lane's walk of one way a cycle, before it
passed empty sets in one cycle, took 68 and failed.

All four runs pass in Verilator and in the simulator. The closest
``stat_update`` is 13 cycles after its credit in the 32-row lane and 14 in the
64-row lane, with the same hits and misses in both.

The lane's survivors
~~~~~~~~~~~~~~~~~~~~

Two of the 32-row lane's draw survive every run, as in release 2.1:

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
  flush reads it last, as beats 14 and 15, and reads at most one beat a cycle
  into its row store, so it reaches that word at least 14 cycles after it
  starts. A fill of the way waits for that read-out, and the next update of the
  way reaches the word after 14 groups. At the top's ports only the cycles at
  which ``ROWS_UPDATED`` counts the row and at which a waiting hint takes the
  way move, and the specification leaves both free. On the RTL before the row
  store, a temporary probe inside the unit found at most 9 cycles from the
  group 13 write to the group 15 write in the twelve runs, and at least 43
  cycles from a group 13 write to the next access to word 7 of that way; it
  was not repeated on the present RTL. At the lane's ports the row's
  ``stat_update`` comes 5 to 7 cycles after its ``row_credit``, and the lane
  testbench fails from the first row on.

A fifth came with the row store's draw, and none of the unit's runs catches it:

- The eviction's accumulator burst requested without waiting for its beat
  (``loaded_beats == 17`` at 1 in ``request_due``). Weight part 3 is requested
  only once beat 15 is in the store, and the accumulator beat is read right
  after it, behind at most the fill's write and the step's write and read of
  the accumulator store, one cycle each. The accumulator burst's one beat
  leaves on W only after part 3's four beats, so it is in the output register
  before the top takes it. A copy of the lane with this mutant ran the
  registers, random, recurring, stress and flush runs in Verilator with logs
  identical to those without it, cycle counts included, and the RTL's own
  assertion that ``wr_valid`` implies a full output register held. At the
  lane's ports accumulator responses may come back to back, and then the
  eviction's accumulator read waits behind the fill's writes: the lane port
  bench's bunched run sends beat 15's data as the accumulator beat with this
  mutant, and fails. Whether the top can deliver one lane's accumulator
  responses that way was not checked.

At a release only a configuration's own bench counts, and with the unit's
bench these five survivors were one more than the bar allows: release 3.0's
attempted build (record ``runs/2026-12-24-release-3.0-attempt.rst``) found 25
of 30 caught at ``eou_lane`` and ``eou_lane_900`` with ``--release``, against
90.0% (27 of 30) with the lane testbench. The unit's bench cannot read the
lane's ports: sign-off's design check fails a bench that reaches inside the
design, as a trial with checks at each lane's ports showed
(``bench/inside``). The 32-row lane's configurations therefore take the lane
port bench (below) as their own bench, which catches mutants 2, 4 and 28 at
the lane's ports and leaves only the adder's sticky bit and the step unit's
clock gate.

Lane port bench
~~~~~~~~~~~~~~~

``tb/lane/eou_lane_port_bench.sv`` (module ``eou_lane_port_bench``, top
``eou_lane_port_tb`` in ``tb/lane/eou_lane_port_tb.sv``) is the bench of the
32-row lane's two sign-off configurations, listed under ``bench`` in
``designs/eou_lane.json``. It holds ``eou_lane`` once as ``dut`` and drives
only its ports, with the lane testbench's port rules and a few more: outputs
low from the second edge of a reset, ``stat_idle`` never high for six cycles
while the bench has anything outstanding, and accumulator beats zero above bit
31. Rows carry non-zero gradients in the row link's format (header with the row
id and the sum of squares, then 16 beats of BF16), built with the unit bench's
package, whose reference arithmetic and scoreboard check every fetch,
write-back and response. Memory takes write data when the B response comes,
as in the unit's bench.

Its nine runs are the workload, random with two seeds, precision, recurring,
flush, core reset, stress and bunched. The workload gives the lane its share
of the unit's workload: every row missing, a row every 68 cycles, every fourth
row id, a memory that answers every beat without a bubble over the read
latencies of the unit's sweep, and the W channel shared with three other
lanes, which the bench models. It prints ``FIGURE lane_cycles_per_row`` (67.98
on the mean of 74 windows) and fails a window above 68.5 or a mean above 68.02.
The precision run repeats the unit's for one lane, with rows whose weight
addition overflows. Recurring adds a case that pins 0 to 4 ways of every set
behind a slow fetch before a miss, and bunched holds accumulator responses and
sends them back to back during dirty evictions. Each run ends with a flush, a
check of memory and a flush of the empty lane (36 cycles, at most 64). The
nine runs take 5.7 s together in Verilator, with the same cycle counts in the
simulator.

In sign-off runs of scratch configurations on the layouts of release 3.0's
attempted build, the bench alone caught 28 of 30 mutants and 20 of 20 in
control logic, and covered 99.5% of lines (729 of 733) and 99.4% of branches
(338 of 340). Its gate-level runs passed on the synthesized and routed
netlists, and the workload gave 23.83 mW against 23.76 mW for lane 0 in the
unit's workload. Copies of the lane with ``wr_valid`` held high, with the
last write at group 13, with ``request_due`` at 1 and with a pinned-victim
fault each fail it. The derivative's lane keeps the unit's bench with the lane
testbench beside it, and catches 29 of 30 at a release.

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
