Lane
====

A lane (``eou_lane``) owns the rows whose id has its lane number in bits 1:0.
It keeps 32 of them in a four-way set-associative cache, applies row-wise
Adagrad to each row that the coalescer sends it, and writes dirty rows back
when they are evicted or flushed. The same hardened block is placed four times,
so it is instantiated without a parameter override and does not know its own
index. The lane number is taken from bits 1:0 of the hint row ids, which the
lane keeps in a register for its write-back addresses.

The cache size is the parameter ``ROWS`` of ``eou_lane``. Its default of 32
gives the lane that this document describes, and the 64-row unit's lane
(``eou64_lane``) is the same core with 64 rows. ``eou_lane`` derives the widths
of its blocks from ``ROWS``:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Parameter
     - 32 rows
     - Use
   * - ``WAY_BITS``
     - 5
     - Way index ``{set, way in set}``. The set is ``row[WAY_BITS-1:2]`` and
       the tag ``row[31:WAY_BITS]``.
   * - ``BANKS``
     - 2
     - 128-bit banks (here the two bank pairs). Beat ``b`` of a row lies in
       bank ``b mod BANKS`` at address ``{way, b / BANKS}``.
   * - Accumulator macros
     - 1
     - ``2 ** (WAY_BITS - 5)``. Way ``w`` lies in macro ``w / 32`` at address
       ``w mod 32``.

With the default, synthesis gives the same netlist as release 2.1's lane, byte
for byte.

A row passes through the lane in this order:

#. Its hint enters the hint queue and is looked up in the tag registers. A
   miss takes a way and, once the rules below allow it, fetches the row's
   weights and accumulator.
#. The fill writes the weight beats into the banks and the accumulator into
   the accumulator store.
#. The row's gradients arrive in the row buffer. When the header is there and
   the way is filled, the step unit adds the mean square to the accumulator and
   computes the step.
#. The update engine applies the step to the 64 weights, one element a cycle,
   and writes them back to the banks. The way is then dirty and its pin count
   is lowered.

Blocks
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``eou_lane_hint_queue``
     - 16 hint entries. Entries shift toward entry 0 in the cycle after a pop,
       so the head is a plain register for the lookup. Each shift sends one
       ``hint_credit`` pulse.
   * - ``eou_lane_tags``
     - Valid, dirty, filled, tag and pin count of the 32 ways, the round-robin
       pointer of each set, and the one-cycle lookup with its allocation.
   * - ``eou_lane_fetch``
     - The fetch register and the read requests.
   * - ``eou_lane_writeback_table``
     - The four write-back entries, from allocation to the fifth write
       response.
   * - ``eou_lane_flush``
     - The flush walk.
   * - ``eou_lane_row_buffer``
     - Two row slots of one sum-of-squares word and 16 gradient beats, filled
       alternately and released in order. A release sends one ``row_credit``
       pulse. The row id in the header is not stored, since rows are matched
       to their hints by order.
   * - ``eou_lane_fill``
     - Registers the read data and writes it into the way of the oldest fetch
       of its kind. Reports a way filled once both of its parts are in.
   * - ``eou_lane_banks``
     - The four weight banks and the bank schedule.
   * - ``eou_lane_accumulators``
     - The accumulator store and its schedule.
   * - ``eou_lane_row_sequencer``
     - The queue of looked-up rows (16 entries), the accumulator read and
       write around the step unit, and the hand-over to the update engine.
   * - ``eou_lane_update``
     - The update engine around ``eou_weight_update``.
   * - ``eou_lane_evict``
     - Reads a row out of the banks into the row store and sends its five
       write bursts.

Cache
-----

Way ``w`` (0 to 31) is way ``w mod 4`` of set ``w/4``. The set of a row is
``row[4:2]`` and its tag ``row[31:5]``. The tags, the valid, dirty and filled
bits, a 5-bit pin count per way and a 2-bit round-robin pointer per set are
registers, so the whole lookup fits in one cycle.

Lookup
~~~~~~

The hint at the head of the queue is looked up when the lookup is not stopped
by a flush and the in-flight queue of the sequencer has room. In one cycle the
four tags of its set are compared, and then:

- On a hit the way's pin count is raised and the row joins the in-flight queue
  with that way. A hit does not wait for the fetch register or the table.
- On a miss the victim is the way of the set that the victim register names
  (below). The hint waits if there is none, if the fetch register is busy, or
  if the victim is dirty and the table is full. Otherwise a dirty victim's row
  id and way go into the table, a clean victim is dropped, the way gets the
  new tag with valid set, dirty and filled cleared and a pin count of one, the
  set's pointer moves to the way after the victim, and the fetch register
  takes the row and way.

The hint queue shifts in the cycle after a pop, so no lookup follows another
in the next cycle. We use that cycle to keep the victim choice off the lookup
path: for every set, a register holds the next way with a pin count of zero,
starting at the set's pointer, and whether it is dirty. Because two lookups are
always two cycles apart, the register always includes the previous lookup. A
pin count lowered by a finished update is seen one cycle late, which only
delays a hint.

The lane number for write-back addresses is taken from bits 1:0 of each
looked-up hint. A victim's row id is ``{tag, set, lane}``.

Fetch and fill
~~~~~~~~~~~~~~

The fetch register holds one miss. It requests the weight read and then the
accumulator read once both table checks pass: no table entry holds the row,
and no entry that is still being read out holds the way. When the weight read
is requested, the way is appended to the fill order. The fill writes each
weight beat into the way of the oldest weight fetch and each accumulator beat
into the way of the oldest accumulator fetch. A way is marked filled when both
of its parts are in, and the sequencer starts no step on a way that is not
filled. The fill order has 16 entries, which the in-flight queue bounds.

Write-back table
~~~~~~~~~~~~~~~~

The table has four entries, one per write-back, allocated by a dirty victim
or by the flush walk. Entries are read out by the eviction engine in
allocation order, and their bursts are requested in the same order, so the
responses of each kind return in table order. The table is therefore a queue
with a pointer for each stage (read-out job, read-out done, fourth weight
response, accumulator response). An entry is freed when both response
pointers have passed it, which is after its fifth response. The fetch checks
read the table registers.

Flush
~~~~~

A flush request stops the lookup (hints still enter the queue and rows still
arrive) and starts a walk over ways 0 to 31, one way a cycle. The walk passes
an invalid way, waits on a pinned way, and for an unpinned way allocates a
table entry if it is dirty (waiting while the table is full) and clears its
valid bit. After the walk it waits for the table to empty, and then raises
``stat_flush_done`` while ``cfg_flush`` stays high. The lookup resumes when
``cfg_flush`` falls. A flush of an empty lane takes about 35 cycles.

Rules of the protocol model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache protocol was model-checked before this logic was written. The table
shows how the lane keeps each rule of Lane protocol models, Rules for the
specification.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - How the lane keeps it
   * - L1
     - Each way has a 5-bit pin count, raised by the lookup and lowered by the
       update engine's row-done pulse. A way can be pinned by at most the 16
       rows in the in-flight queue, one row in the step or waiting for the
       update engine, and two rows in the update engine (one being read, one
       being written), 19 in all, so the count cannot overflow. Only ways with
       a count of zero enter the victim registers, and the flush walk waits
       for a count of zero.
   * - L2
     - The victim registers give the first way with a count of zero from the
       pointer, and the pointer moves to the way after the victim. With no
       such way, a busy fetch register, or a dirty victim and a full table,
       the lookup does not pop and changes nothing. A hit depends on neither
       the fetch register nor the table.
   * - L3
     - A miss is taken only when the fetch register is free, and the register
       requests its reads only when no valid table entry holds its row.
   * - L4
     - An entry is freed only when the fourth weight response and the
       accumulator response have both passed it.
   * - L5
     - Each entry keeps a read-out bit from allocation until the eviction
       engine has loaded the accumulator, the last of its 17 words. The fetch
       register does not request its reads while an entry with that bit holds
       its way.
   * - L6
     - A clean victim is replaced without a table entry.
   * - L7
     - The sequencer and the update engine take rows in hint order. A row's
       step starts only after the previous row's accumulator write, so a row
       that follows itself reads the new accumulator. The update engine's
       row-done pulse sets the dirty bit and lowers the count in the same
       cycle.
   * - L8
     - As described under Flush. The walk uses the same table path as a
       victim.
   * - L9
     - The table asserts that a new write-back never finds its row already in
       the table (``one_writeback_per_row``).

Memories
--------

The four ``eou_sram_256x64`` banks hold 32 rows of 64 FP32 weights. Word ``w``
of a row (elements ``2w`` and ``2w+1``, the lower element in bits 31:0) lies
in bank ``w mod 4`` at address ``{way, w/4}``, where ``way`` is
``set * 4 + way in set``. A beat of four elements (beat ``b`` holds words
``2b`` and ``2b+1``) is therefore one access to both banks of a pair at one
address: banks 0 and 1 (pair 0) for even beats, banks 2 and 3 (pair 1) for odd
beats. Every user of the banks (fill, update and eviction) moves whole beats,
so the schedule sees two 128-bit memories.

The ``eou_sram_32x46`` accumulator store holds one word per way at address
``way``, with the FP32 accumulator in bits 31:0. Bits 45:32 are written as zero
and never read.

Bank schedule
-------------

Each bank pair serves one access a cycle, in this order of priority: the fill,
the update's write, the update's read, the eviction's read. The fill writes
the beat that was registered from ``rd_data`` in the cycle before, so it is
never held off, and the top can keep ``rready`` high. Weight beats arrive in
order across fetches, so the fill alternates between the pairs and never takes
one pair in two cycles running. The frame below is four cycles of a fill at
the full R rate.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Cycle
     - Pair 0 (banks 0, 1)
     - Pair 1 (banks 2, 3)
   * - 0
     - fill, beat ``2k``
     - update or eviction
   * - 1
     - update or eviction
     - fill, beat ``2k+1``
   * - 2
     - fill, beat ``2k+2``
     - update or eviction
   * - 3
     - update or eviction
     - fill, beat ``2k+3``

A frame has eight pair accesses. The fill takes four, and the update takes two
(one read and one write of a beat, since it handles four elements in four
cycles). The eviction gets the other two, so it reads at half rate during a
fill and at up to one beat a cycle without one. With no fill, a pair is free in
six of the eight slots.

The update's write waits at most one cycle, because the fill never holds a
pair for two cycles running. Its read waits at most three cycles (fill, write,
fill), and it is requested two groups ahead of use, which covers that.

Accumulator store schedule
--------------------------

The accumulator store has a single port, used in this order of priority: the
fill's write, the step's write, the step's read and the eviction's read. Each
row needs at most one access of each kind, so none of them waits long.

Update engine
-------------

The update engine runs the rows that the sequencer hands over, one element a
cycle and without a gap between rows. Its pipeline is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - Read
     - Requests the bank read of group ``g`` (four elements, one beat) of the
       row, up to two groups ahead of the issue.
   * - Capture
     - Stores the bank word and the row buffer's gradient beat ``g`` in one of
       two group entries. The capture of beat 15 releases the row buffer slot.
   * - Issue
     - Selects one element a cycle into the element registers: weight,
       gradient and the row's step. A group starts only when the write queue
       has an entry free for it.
   * - Weight update
     - ``eou_weight_update``, six cycles.
   * - Gather
     - Collects the four results of a group in its write queue entry (three
       entries).
   * - Write
     - Writes the group back to its bank word. The write of group 15 ends the
       row.

An element issued in cycle ``t`` is written back to the banks no earlier than
cycle ``t + 8``. The steps of two rows (one issuing, one being read ahead) are
kept in two registers. A row that follows an instance of itself reads each
group about 45 cycles after the earlier instance wrote it, so the update needs
no bypass.

When the last group of a row is written, the engine reports the row done with
its way. The way is marked dirty and its pin count is lowered one cycle later,
so an eviction never reads a word before its last write.

Step sequencing
---------------

The sequencer takes the looked-up rows in hint order. A row starts once its
header is in the row buffer, its way is filled and the row before it has been
taken by the update engine. Its accumulator is read, and in the next cycle the
read data, the header's sum of squares and the ``RATE`` and ``EPSILON`` inputs
go straight into ``eou_lane_step``, which takes its operands on start. The
step is ready 37 cycles later, the new accumulator is written back, and the row
is offered to the update engine. The step unit's outputs hold until its next
start, and the next start waits until the offered row is taken, so the step
needs no register of its own.

Because each row's accumulator write precedes the next row's accumulator read,
a row that follows an instance of itself reads the new accumulator.

Eviction path
-------------

The eviction reads the 16 weight beats of a row and then its accumulator into
a row store of 17 entries, one for each beat. Since the whole row fits, the
read-out never waits for the write channel, which the top shares among the
four lanes a burst at a time. The way is therefore free for its fetch (rule
L5) about 20 cycles after the job starts, even while the row's bursts are
still waiting for their turns, and the next lookup can go ahead. A burst is
requested only when all of its beats are in the store: a part's four beats,
or the accumulator beat. The accumulator beat carries the accumulator in bits
31:0 and zeros above, so its entry is 32 bits wide.

Beat ``b`` of a row goes to entry ``b``, and the beats leave in order through
an output register that drives ``wr_data``. The store is a ring, so the next
job's beat ``b`` may be read as soon as the previous row's beat ``b`` has moved
to the output register, and the read-out only waits while 17 beats are stored
or in flight. Each entry and the output register have their own clock gate,
enabled by a load or a move. A new job starts once the last burst of the
previous one is accepted, since the burst requests take the row id from the
job.

``wr_valid`` is high exactly while a beat of an accepted burst is still to be
sent. It is therefore low between bursts and from reset until the first
request is accepted, and a ``wr_ready`` that the top raises with no burst
accepted moves nothing.

Throughput
----------

With every row missing and consecutive ids, a lane receives a row every 68
cycles. The update engine takes 64 cycles a row with no gap between rows, and
the step of the next row (40 cycles with its accumulator accesses) runs during
them, so the lane needs 64 cycles a row as long as the next row is complete in
the row buffer and its fetch has landed. The row buffer slot of a row is
released about seven cycles before the next row starts its update, and the
coalescer refills it with the row after that. That row's header must arrive
within about 20 cycles of the release, so that its step is done when the
update engine wants the row, and its last beat within about 60 cycles.
With the link's three cycles each way the header can arrive about eight
cycles after the release, which leaves the coalescer about 12 cycles of its
own.

Each missed row also moves 17 read beats and 17 write beats and reads its
victim's 17 beats out of the banks, all within the frame above. The W channel
is the tightest: with all lanes evicting, the top's round-robin over whole
bursts gives a lane 17 beats in every 68 cycles. The W channel must therefore
never idle, so every lane must have a burst in its store whenever its turn
comes, at any read latency. Because the whole row is stored, the victim's
read-out does not wait for the lane's turns on W. The fetch and the next
lookup go ahead, and the next victim is read out while the previous row's
bursts still wait for W, so the lane's turns stay in step with the others'.

A lane's rate therefore rests on three conditions, which the top-level
workload run checks together at read latencies from 1 to 256: the coalescer
refills a row buffer slot within the times above, the W channel gives the lane
its share, and enough hints arrive ahead of their rows to cover the fetch.
Each miss waits in the fetch register until its victim has been read out, so a
hint must be looked up about 20 cycles plus the read latency plus 60 cycles
before its row is due.

Reset
-----

``rst_n`` clears the queues, the valid, dirty, filled and pin state, the
pointers, the table, the fetch register, the fill order and every engine's
state, so every cached row is dropped without a write-back. Data registers and
the memories keep their contents, which no valid state refers to.

Status outputs
--------------

Each status output is a register. ``stat_hit`` and ``stat_miss`` pulse for
each lookup, ``stat_writeback`` for each table allocation (victim or flush),
and ``stat_update`` one cycle after the last word of a row is written.
Rows release their row buffer slots and are counted in the same order. A slot
is released when beat 15 is captured, and the four elements of the last group
then take four issue cycles and at least eight more to their write, so the
``stat_update`` pulse of a row comes at least 13 cycles after its
``row_credit`` pulse.
``stat_idle`` is high when the input registers, the hint queue, the in-flight
queue, the row buffer, the sequencer, the update engine, the fetch register,
the fill order, the table and the eviction engine are all empty.
