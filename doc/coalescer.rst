Coalescer
=========

The coalescer (``eou_coalescer``) takes the sorted gradient stream, sums the
duplicates of each row in FP32, rounds the finished row to BF16, forms its sum
of squares and holds the row in a staging buffer until the owning lane takes
it over its row link. On the first beat of every new row it also sends the row
id to the owning lane as a prefetch hint, so that the lane's fetch runs while
the duplicates are still being summed.

A beat passes through these steps:

#. The skid buffer takes it from the port. ``grad_ready`` is a register.
#. The issue stage sends it into the merge pipeline once its lane has a hint
   credit (first beat of a new row) and a staging slot is free (first beat of
   a last duplicate). Nothing after this point can stall.
#. The merge pipeline reads the row's partial sums from the merge store, adds
   the beat's four values and writes the sums back, or, for the last
   duplicate, passes them on to rounding.
#. The rounding stage writes the BF16 word into the row's staging slot and
   hands the rounded values to the sum-of-squares pipeline, which ends by
   writing the slot's header word.
#. The slot goes into the owning lane's queue, and the lane's reader sends the
   header and the 16 data words once the lane has a row credit.

``MERGE_COLUMNS`` is 4 or 2. At 2, the issue stage sends each beat as two
halves on consecutive cycles (elements 0 and 1, then 2 and 3), so the
coalescer takes one beat every two cycles.

Blocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Function
   * - ``eou_coalescer_input``
     - Two-entry skid buffer at the gradient port.
   * - ``eou_coalescer_issue``
     - Row and duplicate tracking, hint and slot requests, the issue decision,
       and the split into halves at two merge columns.
   * - ``eou_coalescer_hint``
     - Hint credit counters and the hint output registers of the four lanes.
   * - ``eou_coalescer_merge``
     - Merge store and the ``MERGE_COLUMNS`` FP32 adders.
   * - ``eou_coalescer_round``
     - RNE rounding to BF16 and assembly of the staging data words.
   * - ``eou_coalescer_sumsq``
     - Squares, beat sums, the four partial sums and the final sum.
   * - ``eou_bf16_square``
     - Exact FP32 square of a BF16 value, two stages.
   * - ``eou_coalescer_staging``
     - Staging banks, the header write, the four row readers and the bank
       arbitration.
   * - ``eou_coalescer_slots``
     - Free slot map and the per-lane slot queues.
   * - ``eou_coalescer_link``
     - Row credit counters and the row output registers.

Every FP32 addition uses the shared ``eou_fp32_add`` (three cycles). There are
``MERGE_COLUMNS`` merge adders and ``MERGE_COLUMNS / 2 + 3`` adders in the
sum-of-squares pipeline, nine in all at four columns and six at two.

Pipeline
--------

Cycle ``t`` is the cycle in which a beat is issued (at four columns). The beat
was taken at the port at the end of cycle ``t - 1``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - ``t``
     - Issue decision. Merge store read of the row's word for the beat, unless
       the beat belongs to a first duplicate.
   * - ``t + 1``
     - Read data out of the register file, captured at the end of the cycle.
   * - ``t + 2``
     - Adder inputs: the registered partial sum (or +0 for a first
       duplicate) and the widened gradient.
   * - ``t + 5``
     - Sum. A duplicate other than the last writes it back to the merge store.
       A last duplicate's sum is rounded to BF16, and its staging index
       ``17*s + 1 + b`` is formed.
   * - ``t + 6``
     - Staging write of the data word. Squares start.
   * - ``t + 8``
     - Squares done, pair sums start.
   * - ``t + 11``
     - Beat sum ``q_k`` starts.
   * - ``t + 14``
     - ``q_k`` goes into the partial sum ``s_m``.
   * - ``t + 17``
     - For beat 15: ``s_0 + s_1`` starts, then ``s_2 + s_3`` at ``t + 18``
       and the final sum at ``t + 21``.
   * - ``t + 24``
     - Sum of squares ready. The header is captured and written at
       ``t + 25`` (one cycle later if a data write holds its bank).
   * - ``t + 26``
     - The slot is at the head of the lane's queue and the reader starts.
   * - ``t + 27``
     - Header read from the bank.
   * - ``t + 29``
     - Header beat on ``row_valid`` and ``row_data``.

From the port transfer of a row's last beat to its header on the row link the
latency is therefore 30 cycles at four columns and 32 at two, when the lane has
a row credit, no earlier row of that lane is waiting and the banks are free. The hint of a row leaves on the cycle
after its first beat is issued.

Merge store
-----------

The two ``fakeregfile_64x64`` sit side by side as one 64 x 128-bit store. Word
``16*m + b`` holds the FP32 partial sums of elements ``4b`` to ``4b+3`` of the
row in merge slot ``m``, element ``4b+k`` in bits ``32k+31 : 32k``, so register
file 0 holds elements 0 and 1 and register file 1 holds elements 2 and 3. Each
new row takes the next of the four merge slots. At two columns each half of a
beat reads and writes only its own register file.

A first duplicate adds its values to +0 and writes the sums, later duplicates
read, add and write, and the last duplicate reads and adds without a write.
The sum for word ``w`` is written five cycles after its read was issued. The
next read of ``w`` belongs to the next duplicate of the row, at least 16 issues
later, because a duplicate has 16 beats and at most one beat is issued a cycle.
Everything after the issue runs at a fixed latency, so gaps in the input or a
stalled issue only widen that distance, and a read never meets the write of its
own word. A new row uses another merge slot and never reads before it writes.

Sum of squares
--------------

The rounding stage gives the rounded values ``b_j``, and the sum of squares is
formed from them exactly in the order of the interface specification
(Arithmetic). A square of a BF16 value is exact in FP32, because an 8-bit
significand squared fits in 16 bits, so ``eou_bf16_square`` needs no rounding:
it gives NaN, infinity, +0 for zero and subnormal inputs and for products below
the normal range, and infinity above it.

Each ``q_k`` goes into ``s_m`` with ``m = k mod 4`` through one adder. For
``k < 4`` the second operand is -0 rather than the old ``s_m``; adding -0
returns any adder output unchanged (+0 stays +0), and it keeps every update of
``s_m`` at the same three-cycle latency. The previous row's partial sums
therefore stay intact until the final adder has read them: ``s_0`` and ``s_1``
in the cycle in which ``s_3`` is complete, ``s_2`` and ``s_3`` one cycle later,
while the next row's first ``q`` writes ``s_0`` no earlier than one cycle after
that. The final adder then adds the two halves. Rows follow one another every
16 cycles at the most, and the final adder is busy in three of them.

Staging buffer
--------------

The four ``fakeram_256x64`` hold 60 slots of 17 words. Slot ``s`` takes the
linear indices ``17*s`` to ``17*s + 16``, and index ``i`` is in bank
``i mod 4`` at address ``i / 4``. The 1,020 words fill the banks to address 254.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Index
     - Word
   * - ``17*s``
     - Header: row id in bits 31:0, sum of squares in bits 63:32
   * - ``17*s + 1 + b``
     - Data beat ``b``: four BF16 values in the layout of the gradient input

A row's words are written and read in order of index, so every reader and the
writer move to the next bank in each cycle in which they access one. The data
words are written as they leave rounding, one a cycle at most. The header is
written last, when the sum of squares is ready. It waits in a register for a
cycle in which no data word of the next row is being written to its bank,
which is at most one cycle, since the data writer never stays in one bank. A
row's slot is appended to its lane's queue in the cycle of its header write,
so a reader never finds a slot whose words are not all written.

A slot is taken from the free map on the first beat of the row's last
duplicate, lowest free slot first, and the issue stage holds that beat while
no slot is free or the four-entry queue of rows waiting for their header is
full. The slot goes back to the free map as soon as the reader has issued the
read of its last word, in whatever order the lanes finish. Any number of slots
can return in one cycle.

Each lane has a queue of slot numbers, kept as a linked list in a 60-entry
next-slot table, with a head, a tail and a count per lane. Appending writes the
table entry of the tail. After a pop the lane's new head is looked up in the
table through one read port, which serves the lanes in turn (lane 0 first) and
is needed once a row at most, so the reader of a lane with rows waiting starts
its next row within a few cycles.

Bank access and read bandwidth
------------------------------

In each cycle a data write and a header write take their banks first. Each lane
reader that has a row under way asks for the bank of its next word, and a bank
that no write holds goes to the reader highest in a priority order that
rotates every cycle. A reader that loses waits for the next cycle, so the beats
of one row can reach the lane with idle cycles between them.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Bank work, words a cycle
     - Words
   * - Capacity, four banks of one access each
     - 4
   * - Writes at the full input rate, 17 words in 16 cycles
     - 1.06
   * - Left for the readers
     - 2.94
   * - Reads needed at one row per 17 cycles, all lanes together
     - 1
   * - Reads needed for one lane, every fourth row
     - 0.25

A reader takes at most one word a cycle. With all four readers busy, they share
the 2.94 words that the writes leave, and each lane still gets a row in about
23 cycles against the 68 cycles in which its lane takes one. Reads therefore
never limit the rate, and the staging slots are held only as long as the lanes
themselves need.

Links
-----

Every output to the lanes comes from a register. The hint link has a credit
counter for each lane (16 at reset) and the row link one for each lane (2 at
reset). A hint spends its lane's credit in the cycle it is issued, and a
reader spends a row credit when it starts a row, so a row is never begun
without room at the lane. A credit pulse and a spend in the same cycle leave
the count as it was. Each lane receives its rows and hints in stream order.

A row on the link is one header beat with ``row_first`` high followed by 16
data beats. The beats come in order, but not always on consecutive cycles.

Idle and reset
--------------

``stat_idle`` is a register. It is high when no beat is held in the skid
buffer, no beat or row is in the merge, rounding or sum-of-squares pipelines,
no partial row is held in the merge store (the stream stands between two rows),
every staging slot is free, and no hint or row beat is in an output register.
Outstanding credits do not count, because the lanes report what they hold.

The reset clears the control state only: valid bits, stream position, credits,
the free map, the queue counts and the reader states. The data registers and
the memories keep their contents, which are never read before they are written
again.

The control registers of the pipelines, the staging buffer and the slot queues
(about 140) take a copy of ``rst_n`` delayed by one register, which gives that
net a whole cycle to fan out instead of what the port budget leaves. The skid
buffer, the credit counters and the output registers are reset while either
``rst_n`` or the copy is low. ``grad_ready``, ``hint_valid``, ``row_valid``,
``row_first`` and ``stat_idle`` are therefore low from the first cycle of a
reset, and ``grad_ready`` rises two cycles after ``rst_n`` is released, once
the rest has been reset. A reset of a single cycle is enough.

Results
-------

The table gives the size after synthesis with the project's script and the
functional constraints, at the slow corner (SS, 0.63 V, 100 C) with every
register kept. The cell counts include the six macros. Both builds meet the
1.25 ns clock by the layout estimate of synthesis. Their longest paths lie in
the normalization stage of the shared FP32 adder.

.. list-table::
   :header-rows: 1

   * - ``MERGE_COLUMNS``
     - Cells
     - Of which registers
     - Adders
   * - 4
     - 17,066
     - 3,584
     - 9
   * - 2
     - 14,026
     - 2,974
     - 6
