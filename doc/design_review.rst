Design review
=============

Derivative with 64-row lane caches
----------------------------------

The derivative's specification (Derivative with 64-row lane caches) and the
four locked limits of ``eou64_lane``, ``eou64_lane_900``, ``eou64`` and
``eou64_900`` were read against the statement of work before any of the
derivative's RTL was written, with Lane, Floorplan of the partitions, Clock
tree, Partition port budgets, Power and Verification as the 32-row background.
Sizes were recomputed from the kit's LEF and Liberty views of the macros and
from release 2.1's recorded figures. The 32-row unit's bench was built in
Verilator at commit ad319fe and its runs were made, once with a print added to
a copy of the bench to time the flush that follows a core reset.

No fault was found in the set and tag widths (``row[5:2]``, ``row[31:6]``,
64 tags of 26 bits), the 6-bit way index, the bank address ``{way, b[3:2]}``
of 8 bits, the accumulator split (macro ``way[5]``, address ``way[4:0]``), the
pin-count bound of 19, which does not depend on the cache size, or the
write-back table. The bank schedule's arithmetic holds: a frame has 16 bank
slots, the fill takes 4, the update 2 and the eviction at most 4, the fill is
granted in the cycle it asks, the update's write waits at most one cycle and
its read at most two. The four limits files equal their locked copies and
restate the statement of work's bars, so none of them goes into
``signoff/pending``. The SRAM power of a ``fakeram_256x128`` is the
derivative's own assumption, since the statement of work gives no figure for
that macro (DV-11). The findings of this section are numbered DV-1 onwards, apart from the
unit plan's DR-1 onwards below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-1
     - A flush pending across a core reset must complete within 64 cycles of
       the release (Interface specification, Clocks and resets). The walk
       passes one way a cycle, so at 64 ways the walk alone takes 64 cycles.
       The 32-row unit's ``core_reset`` run reads ``FLUSH_DONE`` 45 cycles
       after the release, 32 of them the walk, so the 64-row lanes take about
       77 and the run fails. A flush of four full lanes also doubles, to at
       least 4,352 cycles of W beats (256 rows of 17).
     - High
     - At 64 rows the walk passes a whole set in one cycle when none of its
       four ways is valid, so a walk after a reset takes 16 cycles. The 32-row
       lane keeps its walk of one way a cycle, so that it stays equivalent to
       release 2.1. The derivative document gives the walk and the flush times
       of both sizes.
     - Bench ``core_reset`` at ``eou64`` (its 64-cycle check), a flush of an
       empty lane in the lane testbench at ``eou64_lane``, and a bench case
       that flushes 64 dirty rows a lane.
   * - DV-2
     - The bench's set-conflict cases take rows 32 apart as one set of one
       lane. At 64 rows the set is ``row[5:2]``, so such rows fall in sets
       ``s`` and ``s + 8`` by turns. ``counters`` pushes rows 32, 64, 96 and
       128 after rows 0 to 31 and expects one eviction: in ``eou64`` rows 32
       and 96 go to set 8, nothing is evicted and the run fails. ``recurring``
       expects one write-back for rows 96, 0, 32, 64, 96, 128 and gets none,
       so the pin-count case of the unit plan's DR-2 never arises. In
       ``flush`` row 8 shares set 2 only with rows 72, 136 and 200 and is not
       evicted after the flush (the unit plan's DR-8), and the six rows that
       cycle through one set of each lane split three and three, so the table
       never fills. The lane testbench's three crowded sets have the same
       stride.
     - High
     - The bench and the lane testbench take the rows that a lane caches (32
       or 64) as a parameter, given by a plusarg in every run of each design
       description, and take rows of one set of one lane that many ids apart.
       The expected counts of these cases follow from it, and the 32-row
       unit's runs keep their present values.
     - The twelve runs at ``eou`` and ``eou64``, with the fetch and write-back
       counts of these cases checked at both sizes, and the lane testbench at
       ``eou64_lane``.
   * - DV-3
     - The workload run measures from the 160th to the 416th write-back of 560
       rows. With 64-row caches the first eviction comes at row 256, so the run
       has 304 write-backs before its closing flush, prints "only 304
       write-backs, too few to measure" and fails. Its 160th write-back would
       also be row 416's, not row 320's.
     - High
     - At 64 rows the window runs from write-back 64 to write-back 320 (rows
       320 to 576), and the run sends 592 rows, the same tail of 16 rows as
       the 32-row run. The indices follow from the cache size, so the 32-row
       run keeps 160, 416 and 560. The derivative document states the window
       in write-backs and the run's length.
     - Bench ``workload`` at ``eou64`` and ``eou64_900`` (``FIGURE
       cycles_per_row`` against the goal).
   * - DV-4
     - A fault that leaves the data right but the cache smaller, or replaced
       in another order, changes only the hit and miss counters, the fetches
       and the rows written back. With the round-robin pointers of sets 8 to
       15 taken from sets 0 to 7, or the set cut to ``row[4:2]`` with the tag
       at ``row[31:5]``, every row is still written back with its right
       updates and every release 2.1 run passes. The twelve runs alone catch
       26 of the 32-row lane's 30 mutants, the bar with no margin, and two
       more are caught only by the lane testbench (``wr_valid`` between
       bursts, the last write at group 13), which the derivative's
       configurations do not yet run. A mutant drawn in code that only the
       other size elaborates cannot be caught at that level.
     - High
     - A working-set case sends rows 0 to 255 twice with no flush between: 64
       rows a lane in 16 sets, so ``eou64`` hits all 256 of the second pass,
       while ``eou``, with eight rows to a set, hits none. A round-robin case
       sends five rows 64 apart in set 0 and five in set 8 of each lane, by
       turns. Both compare the counters, the fetches and the rows written back
       with the model at the configured size. The lane testbench takes the
       size and runs in both of ``eou64_lane``'s configurations.
       Size-specific logic sits where only its own size elaborates it, or
       each such survivor gets its reason.
     - The new runs at ``eou`` and ``eou64``, the model at both sizes, and
       sign-off's mutants and coverage at ``eou64_lane`` and ``eou64``, with
       the caught counts before and after.
   * - DV-5
     - A lane of 147 by 133 um has a core of about 144.8 by 130.8 um
       (18,950 um2), which at 54% holds 10,230 um2 of cells and macros. The
       macros take 5,754 um2 by their LEF outlines (four banks of 16.72 by
       84 um, two of 6.08 by 11.2 um), which leaves 4,480 um2 for standard
       cells. That is what the 32-row lane's take at release 2.1 (4,473 um2),
       while the 64-row lane is planned at 25,000 cells against the 32-row
       lane's 21,052 at its first synthesis. Scaled by cells, they take about
       5,310 um2, so the lane would stand at 58.4% and needs about 21,100 um2
       (about 153 by 138 um), and the top about 430 by 287 um. The derivative
       document also called the 19,500 um2 the cells' area, which at 54% needs
       a lane of 36,100 um2.
     - Medium
     - Corrected in the derivative document: 19,500 um2 is the lane's
       outline. The outline is derived from the first synthesis of
       ``eou64_lane`` with the 32-row lane's growth from synthesis to routing
       (Floorplan of the partitions, Sizing the outline).
     - First synthesis of ``eou64_lane``, the utilization check after
       placement (within one point of 54%), and the ``die_area_um2`` goals at
       RTL freeze.
   * - DV-6
     - The 32-row lane's two-by-two bank block does not fit: two 84 um banks
       one grid step apart stand 170.2 um tall in a core about 130.8 um tall.
       The banks must stand in one row. With every pin edge facing a channel
       of 14 um inside 2 um halos, two back-to-back pairs take
       4 x 16.72 + 2 x 18.1 = 103.1 um of the 144.8 um core width, and each
       channel faces two pin edges of 267 pins over the banks' full 84 um (534
       nets, against 278 in the 32-row lane's channel), with the drivers and
       hold buffers of their inputs (552 SRAM inputs with 50 ps of hold time,
       against 296). Banks 0 and 3 then stand about 85 um apart on the read
       multiplexer and the write data.
     - Medium
     - The lane floorplan is derived before RTL freeze: the banks' row and
       orientations, the channel widths from the pin and hold-buffer counts,
       and the place of the read multiplexer, with a trial placement and route
       of the bank block.
     - The floorplan check on ``eou64_lane`` (macro rules, halos, edge gaps)
       and a routed lane with every bank pin reached and no routing
       violation.
   * - DV-7
     - The derivative document pointed to sections of Floorplan of the
       partitions for the first synthesis, the outlines and the two
       floorplans, which do not exist. It gives no H-tree lengths, drop
       estimate, power estimate or integration notes (die, bumps, supply
       current) for the derivative.
     - Medium
     - The reference is corrected in the derivative document. From the
       outline given there, the trunk from the clock pin to the tree's centre
       is 138.5 um (125.8 um now), the lane legs about 5.6 um longer and the
       centred coalescer's leg unchanged. At the trunk's 14.1 ohm/um the taps
       come about 10 ps later, with the spread unchanged. The other estimates
       are DV-5, DV-10, DV-11 and DV-14.
     - The derivative document at RTL freeze, the tree script's printed
       lengths and the tap report at ``eou64``.
   * - DV-8
     - The coalescer's budgets are frozen with its layout and sign-off runs,
       and the lanes' budgets are the 32-row unit's, so a top side that the
       larger top overruns can no longer take margin from the partition, as in
       release 1.1. At 900 MHz in release 2.1's flat reports the top's sides
       are +65 and +74 ps for ``grad_data`` and ``grad_row``, and +48, +52 and
       +60 ps for the lane's ``rd_req_kind``, ``wr_req_kind`` and
       ``rd_req_row``. In the derivative's outline the gradient wire from the
       west pins to the coalescer grows by about 19 um, to about 159 um, and
       a south lane's request pins stand about 25 um farther from the north
       pins: 10 to 17 ps at the 15 to 20 ps per 30 um that Floorplan of the
       partitions gives for such wires. The links keep three cycles: with the
       coalescer centred, its lane 0 link pins stand 162 to 198 um up, inside
       lane 0's span of 143 to 276 um, the channels are 11.3 um and the gap
       between lane rows about 9 um.
     - Medium
     - The derivative's lane puts its link pins 19 to 55 um from its south
       end, facing the coalescer's. The top's flow holds every partition pin
       at its budget as in the 32-row top, and the gradient slice and the
       request stage are placed for the longer wires. A side that stays
       negative is closed in the top, never by a change to the coalescer,
       which would make it a new partition of both products.
     - ``check-budget-sides-800`` and ``check-budget-sides-900`` at
       ``eou64``, the channel-width check, and flat timing of ``eou64`` at
       both grades.
   * - DV-9
     - The one-cycle tag lookup is among the lane's closest paths at 900 MHz.
       With release 1.2's cells it read -56.8 ps at 1.111 ns, and release
       2.1's lane closes with +44.5 ps in all. At 16 sets the head's set
       selects among 16 sets of tags, valid bits and pin counts, one more
       level of 2:1 selection than at 8 sets (about 15 to 20 ps at the slow
       corner). The ways' tag, valid, dirty, filled and pin-count flip-flops
       number 2,176 over a larger area (1,120 at 32 rows), and allocation
       decodes to 64 pin counts. The plan gives no trial figure.
     - Medium
     - A trial synthesis and placement of ``eou64_lane`` at 1.111 ns reports
       the lookup path before RTL freeze. If it is short, the head's set of
       four tags and states is selected into registers in the cycle before the
       lookup, which lookups two cycles apart leave free after every pop (one
       added cycle for a hint that enters an empty queue). The lookup itself
       stays one cycle.
     - Placed timing of ``eou64_lane`` at 900 MHz, within about 5% of the
       period, and sign-off's slack at ``eou64_lane_900``.
   * - DV-10
     - Flat skew at release 2.1 is 73.3 ps at the slow corner against 100 ps,
       with a lane's registers 226 to 249 ps behind its pin and the
       coalescer's set by its reused tree. The derivative lane has 40 to 50%
       more core and about 16% more flip-flops. A lane tree 20 to 27 ps
       slower at its latest register (one more buffer level) brings the skew
       to 93 to 100 ps, since the coalescer's registers cannot follow.
     - Medium
     - The lane's tree is bounded so that its latest register arrives within
       about 10 ps of the 32-row lane's, by its leaf clusters and skew bound
       (Floorplan of the partitions, Clock tree). The top's register tree
       stays aimed at the five partitions' mean. The derivative document
       gives the estimate.
     - The flat clock check at ``eou64`` at both grades, and the clock-tree
       stage log of ``eou64_lane``.
   * - DV-11
     - Each beat access enables one 256x128 bank where it enabled two 256x64
       banks, so a bank is enabled on about 18% of the workload's cycles
       instead of 36.6%, and the kit's views charge 1.345 pJ an edge for both
       macros. At 900 MHz the banks' view clock power falls from about 3.5 to
       1.8 mW a lane, while the limits' fixed figures rise from 12.18 to
       24.32 mW a lane. Estimated, a lane draws about 33 mW and the unit about
       164 mW, against 22.12 and 119.31 mW, so 48.6 mW of the difference is
       the fixed figure, and the logic power is about the same (53 against
       56.61 mW). The 5.0 mW figure takes a 256x128 bank accessed as often as
       a 256x64 bank of the 32-row lane. It is conservative for the drop
       analysis.
     - Medium
     - The power document and the comparison table give the fixed figures
       apart from logic power, say that the derivative's are an assumption
       for the drop analysis, and compare energy per row on logic power. The
       derivative gets power goals at 900 MHz from its first estimate, as
       release 2.1 did.
     - Sign-off's power at ``eou64_lane_900`` and ``eou64_900`` on the
       workload, the quick power estimate on the derivative's clock-tree
       databases, and the power tables.
   * - DV-12
     - The 32-row lane gains a size parameter, and synthesis names its
       registers and generate blocks from the changed source, so its netlist,
       scan order, spare placement and GDS can change while the equivalence
       check still passes. The macro script places the banks by name
       (``u_banks.g_pair[0].u_bank_low.u_macro``). The proof's reference,
       release 2.1's RTL, exists only in the repository's history at commit
       19a50fa, which a shallow clone lacks.
     - Medium
     - At the default size every instance, generate label and register name
       of the 32-row lane stays as in release 2.1. The project check proves
       ``eou_lane`` and ``eou`` against release 2.1's RTL taken from commit
       19a50fa and fails when that commit is missing. The release build
       compares the 32-row unit's netlists and GDS digests with release
       2.1's.
     - The equivalence check at ``eou_lane`` and ``eou`` in ``make checks``,
       seen to fail once on a planted difference, and the GDS digests of
       ``eou_lane`` and ``eou`` against release 2.1's.
   * - DV-13
     - The build lists name the derivative's levels before their RTL exists.
       At ad319fe the lint of ``eou64_lane`` stops on the missing
       ``rtl/eou64_lane.sv``, so ``make ci`` fails there, and so do the
       synthesis, bench and early steps of the four new configurations. The
       lists of SRAM masters lack ``fakeram_256x128``: the synthesis Liberty,
       the layout LEFs, the SRAM clock-gate stage (``flow/setup.tcl``), the
       floorplan check, the SRAM gate check, flat timing, the equivalence
       jobs and the netlist statistics. The file check covers only the 32-row
       levels and will fail once ``rtl/eou64.sv`` exists, which is not in
       ``designs/eou.json``. The 32-row unit's flat timing, clock tree and
       budget-side checks take every level of the partition list, which now
       holds ``eou64_lane``, so they read the derivative lane's netlist,
       parasitics and budgets. ``make signoff`` signs off and proves only the
       ``eou`` top.
     - Medium
     - The level lists land with the RTL, or the derivative's steps stand in
       ``signoff/pending`` until then. Each macro list is taken from the
       ``macros`` of the level's design description, the file check covers
       both products, each top's project checks take its own partitions, and
       ``make signoff`` covers ``eou64`` and ``eou64_900`` with the top's
       equivalence proof.
     - ``make ci`` at the landing of the derivative's RTL, within 20 minutes,
       the floorplan check on ``eou64_lane`` and ``check-sram-gates`` at
       ``eou64``.
   * - DV-14
     - The plan gives no drop estimate. Inside a lane, a bank's 5.63 mW at
       900 MHz reaches the M5 straps over the same 16.72 um width as a
       256x64's 2.82 mW, so the current a strap carries over a bank doubles.
       From release 2.1's 0.31% the lane reads at most about 0.6% of its 1%.
       At the top, release 2.1 reads 0.92% at 900 MHz at the coalescer's
       centre, whose current does not change. The top's drop estimate sets
       each partition's power by master name (``partition_power_mw``) and
       has no entry for ``eou64_lane``, so a derivative top run with it stops
       there. The bump script puts eight rows on a die taller than 280.6 um,
       none through the coalescer's centre, and at 416 um its eleven columns
       put one supply's bump at that centre and the other's 37.8 um away.
     - Low
     - The derivative document gives the estimates. The drop estimate takes
       each product's partition powers, about 33 mW a lane at 900 MHz. The
       bump array is judged at the final outline.
     - Sign-off's drop at ``eou64_lane``, ``eou64_lane_900``, ``eou64`` and
       ``eou64_900``.
   * - DV-15
     - The derivative document has the top ``eou64`` written from
       ``rtl/eou.sv`` by ``scripts/derive_top.py``, which does not exist yet,
       and says neither that its output is committed nor what holds it to its
       source. The statement of work asks for hand-written RTL, one module per
       file, which sign-off's design and equivalence checks read from the
       repository.
     - Low
     - ``rtl/eou64.sv`` is committed. A project check fails when it differs
       from ``rtl/eou.sv`` by more than the two module names (the top's and
       the lane's), and is seen to fail once.
     - The check in ``make checks`` and in CI.
   * - DV-16
     - The random run measures rows 160 to 480 of 500 unique random ids. At 64
       rows about 32% of the misses in that window find a free way and write
       nothing back, against about 4% at 32 rows (200 draws of the ids by a
       short script), so ``eou64``'s random figure comes out lower for a
       reason that has nothing to do with its rate.
     - Low
     - The README gives the random figure of each product with this note,
       or the 64-row run first sends 256 rows to fill the caches.
     - Bench ``random`` at ``eou64`` (``FIGURE cycles_per_row_random``).
   * - DV-17
     - The 32-row lane's spare rule (a grid of about 30 um and five clusters
       beside control) gives the derivative's core of 144.8 by 130.8 um a 5 by
       5 grid and 30 clusters, 600 cells. At release 2.1's ratio of placed to
       synthesized cells a 25,000-cell lane places about 29,900 other cells,
       so the share is 2.0%, at the edge of 1 to 2%.
     - Low
     - A 5 by 4 grid (29 by 33 um, every cell within about 22 um of a centre,
       inside the check's 25 um) and 25 clusters, 500 cells, about 1.7%.
     - The spare-cell check on the placed ``eou64_lane``.

Outcome of the derivative's findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fix above landed before the derivative's sign-off runs. The figures are
those of the trial build of release 3.0 at commit 18ecdbc (record
``runs/2026-12-23-trial-3.0.rst``), which passed sign-off at all ten
configurations and missed one project check, unless a line names another run.

- DV-1: the 64-row walk passes an empty set in one cycle (commit 1be6332).
  ``core_reset`` passes at ``eou64`` and ``eou64_900``, with its 64-cycle
  check, and the 32-row lane's netlist stayed byte-identical to release 2.1's.
- DV-2 and DV-3: the bench and the lane testbench take the cache size, and the
  workload's window follows it. ``workload`` gives 17.00 cycles a row at both
  products and both grades.
- DV-4: the ``working_set`` and ``round_robin`` cases run at both sizes. The
  caught counts at the 900 MHz configurations went from 26 to 29 of 30 at
  ``eou64_lane`` and are 27 of 30 at ``eou64`` (Verification, Mutants and
  coverage); each survivor has its reason there.
- DV-5 and DV-6: the lane was sized from its first synthesis at 155.952 by
  138.24 um, 10% over the plan's estimate, with the banks in one row as two
  facing pairs. It reaches 53.65% (54% within one point), routes with no
  router violation, and passes the floorplan check.
- DV-7: the derivative document gives the outline, the H-tree lengths and the
  drop estimate (Sizes, outline and floorplan).
- DV-8: the coalescer was reused unchanged; its channels are 11.994 and
  11.982 um and its links keep three cycles. ``check-budget-sides`` passes at
  ``eou64`` at both grades (no non-scan partition port with a negative side).
- DV-9: the one-cycle lookup was kept. The lane closes at +52.8 ps at 900 MHz
  in its own sign-off.
- DV-10: placed at density 0.90, the lane's registers stand 247 to 281 ps
  after its clock pin on the flow's extraction, against 228 to 290 ps in the
  32-row lane (run record ``2026-12-23-floorplan-eou64_lane.rst``). The flat
  skew of ``eou64`` is 63.4 ps at the slow corner, against 100 ps.
- DV-11: the derivative's power is reported at both grades, with the fixed
  SRAM figures apart, in the comparison of the two products. No power goal was
  set for it: the lane draws 32.81 mW at 900 MHz against the estimate of about
  33 mW, and the unit 161.81 mW against about 164 mW.
- DV-12: in the trial build of 18ecdbc, ``check-rtl-release`` proved
  ``eou_lane``, ``eou_coalescer`` and ``eou`` against release 2.1's RTL, and
  the 32-row GDS equalled release 2.1's rebuilt from 19a50fa in every byte but
  the time stamps. The lane's eviction and the top's control-domain resets
  have changed since, so the check now proves the coalescer alone.
- DV-13: the level lists, macro lists and checks cover both products, and
  ``make signoff`` signs off and proves both tops.
- DV-14: the drop reads 0.36% inside the 64-row lane and 0.85% at
  ``eou64`` at 900 MHz, against 1% and 2%.
- DV-15: ``rtl/eou64.sv`` is written by ``scripts/derive_top.py`` and checked
  against ``rtl/eou.sv`` in ``check-files``, seen to fail on a stale copy.
- DV-16: the README gives the random figure of each product (17.42 and
  17.87 cycles a row) with the note.
- DV-17: the lane has 25 clusters of 20 cells, 500 spare cells, 1.64% of its
  other cells. The derivative's top, with the 32-row top's twelve clusters,
  came to 2.00% and missed the spare check; it now has eleven (1.82%).

Unit plan
---------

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
       own synchronizer. The core domain's ready and valid outputs and
       ``s_axil_bvalid`` and ``s_axil_rvalid`` are forced low as soon as their
       reset asserts, and the AXI4-Lite readies fall at a ``clk_ctrl`` edge.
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
       lanes report it done, and the AXI4-Lite port accepts no write from the
       edge that the reset table gives for ``rst_n`` (Interface
       specification, Clocks and resets) until the core reset ends.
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
       and the hold buffer counts in the 2.1 table of the Release notes.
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
     - The power document and the Release notes say that the lever's figures rest on
       the views' clock energy at the typical corner, and give the SRAM views'
       power apart from the cells'.
     - The power document, its tables (``scripts/power_tables.py``), and the
       Release notes' table from 2.0 to 2.1.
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
       document with its run record; lever 4's reason is corrected; the Release
       notes give each level's setup and hold margin at 2.0 and 2.1.
     - The run record of the estimate, and the Release notes' table from 2.0
       to 2.1.
