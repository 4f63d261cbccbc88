Interface specification
=======================

The embedding optimizer unit (EOU) takes a row-sorted stream of BF16 embedding
gradients, sums the duplicates of each row in FP32, and applies row-wise Adagrad
to that row's FP32 weights and accumulator, which live in memory behind a 128-bit
AXI4 master port. Software sets it up and watches it through AXI4-Lite registers.
This document gives what is seen at the ports of the top level ``eou`` and of its
two partitions ``eou_coalescer`` and ``eou_lane``, the registers, the arithmetic,
and the outcome wherever two requests can meet on one address or resource. A
testbench built from this document alone should be able to check every output.

All signals are active high unless the name ends in ``_n``. A transfer on a
valid/ready pair happens on a rising edge of its clock where both are high. Once
a sender raises valid it holds valid and its payload until the transfer happens,
as in AXI.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz in functional mode (1.25 ns), 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Core reset, asynchronous assertion, active low. Also the reset of the AXI4
       memory port.
   * - ``ctrl_rst_n``
     - in
     - Control reset, asynchronous assertion, active low. Also the reset of the
       AXI4-Lite port.
   * - ``ctrl_phase``
     - out
     - High in the ``clk`` cycle that ends at a rising edge of ``clk_ctrl``.
   * - ``test_mode``
     - in
     - Held high for scan. Selects ``clk`` for the control domain and bypasses
       the reset synchronizers.
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - Scan chains. Bits 3:0 are the top's own chains, 7:4 the coalescer's and
       ``8+4i+3 : 8+4i`` those of lane ``i``.

The control clock ``clk_ctrl`` (400 MHz) is made inside the top by gating every
second pulse of ``clk`` with a clock gate, so the two clocks are synchronous and
every path between them is timed. ``clk_ctrl`` rises on every second rising edge
of ``clk`` and is high for half a ``clk`` cycle (a duty cycle of 25%). Nothing
uses its falling edge.
``ctrl_phase`` comes from a register on ``clk`` and marks the ``clk`` cycle at
whose end ``clk_ctrl`` rises, so a master on ``clk`` can use it directly as its
clock enable for the AXI4-Lite port::

   clk        _/~\_/~\_/~\_/~\_/~\_/~\_
   clk_ctrl   _/~\_____/~\_____/~\_____
   ctrl_phase ____/~~~\___/~~~\___/~~~\    (sampled high on the edges where clk_ctrl rises)

A master on ``clk`` drives and samples the AXI4-Lite signals only on the edges
of ``clk`` at which ``ctrl_phase`` is high. While both resets are asserted
``clk_ctrl`` is stopped, and ``ctrl_phase`` is low from the first ``clk`` edge
after both are asserted. In ``test_mode`` ``clk_ctrl`` is ``clk`` and
``ctrl_phase`` is held high.

Each reset is synchronized inside the top in two stages to the clock of the
logic that it resets, and is seen to release at a rising edge of that clock.
``grad_ready`` and every AXI4 valid and ready output are forced low from the
moment that ``rst_n`` asserts, and ``s_axil_bvalid`` and ``s_axil_rvalid`` from
the moment that ``ctrl_rst_n`` asserts. The rest of the control domain sees
either reset assert only at a rising edge of ``clk_ctrl`` (except at power-on),
so the AXI4-Lite readies fall at such an edge, as the table gives. The divider
runs whenever at least one reset is released, so each domain's clock keeps
running through the other domain's reset and through its own. The divider is
held only at power-on, while both resets are asserted together.

What each reset does:

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Control domain
   * - ``rst_n`` alone
     - Every cached row is invalidated without write-back, rows in flight and in
       the staging buffer are dropped, counters are cleared, and the AXI4 port's
       outstanding transactions are abandoned (the fabric must be reset with
       ``rst_n``). Memory contents are kept. ``grad_ready`` and every AXI4 valid
       and ready output are low during the reset.
     - Keeps running and keeps every register. ``s_axil_awready``,
       ``s_axil_wready`` and ``s_axil_arready`` fall at the first rising edge
       of ``clk_ctrl`` after the first rising edge of ``clk`` at which
       ``rst_n`` reads low, and stay low until the core reset ends. A transfer taken at an earlier edge or at that edge
       completes, and a flush or counter clear taken then keeps its specified
       effect. A pending flush stays pending and completes within 64 ``clk``
       cycles after the reset, since the caches are then empty.
   * - ``ctrl_rst_n`` alone
     - Keeps running. A flush that the core has started runs to its end, and
       its end does not set ``FLUSH_DONE``.
     - ``s_axil_bvalid`` and ``s_axil_rvalid`` are low from the moment
       ``ctrl_rst_n`` asserts. The readies fall at the first rising edge of
       ``clk_ctrl`` after the first rising edge of ``clk`` at which
       ``ctrl_rst_n`` reads low, and at the next ``clk_ctrl`` edge the port's
       transaction in progress, ``STATUS.FLUSH_DONE``, ``STATUS.ERROR`` and a
       pending flush request are cleared. A write taken up to the edge where
       the readies fall is done whole, but no B or R response is given for a
       transfer taken up to that edge. A master that leaves its reset may
       offer a transfer from the first ``clk_ctrl`` edge after ``ctrl_rst_n``
       rises: the readies hold it off until the port has left its reset, and
       it is then taken and answered. Error responses
       taken while ``ctrl_rst_n`` is low are not recorded. ``RATE``,
       ``EPSILON`` and the two table bases keep their values, so cached rows
       are still written back to the right table.
   * - Both (power-on)
     - As for ``rst_n``.
     - Every AXI4-Lite ready and valid is low from the moment both resets are
       asserted. Otherwise as for ``ctrl_rst_n``, and ``RATE``, ``EPSILON``,
       ``WEIGHT_BASE`` and ``ACCUM_BASE`` return to their reset values.

Each reset has this effect when it is low for at least one ``clk`` cycle and
0.2 ns, also when it falls and rises between two ``clk_ctrl`` edges: it is then
low across a rising edge of ``clk`` with the setup and removal time of the
flip-flops that sample it. A pulse of one ``clk`` cycle or less has the effect
only when it is low across a ``clk`` edge with that margin; otherwise the
control domain may not see it.

The first cycle after a reset ends is a normal cycle: a port may accept a
transfer on the first rising edge at which its synchronized reset reads
released. That is at most the fourth rising edge of the port's own clock after
the reset input rises, and a testbench may rely on that bound.

Gradient input (west edge, ``clk``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``grad_valid``
     - in
     - A beat is offered.
   * - ``grad_ready``
     - out
     - The unit takes the beat. Driven by a register.
   * - ``grad_data[63:0]``
     - in
     - Four BF16 elements. Element ``4b+k`` of the row is in bits ``16k+15 : 16k``
       of beat ``b``.
   * - ``grad_row[31:0]``
     - in
     - Row id, equal on all 16 beats of a row.
   * - ``grad_last``
     - in
     - High on beat 15, the last beat of a row.
   * - ``grad_last_dup``
     - in
     - High on all 16 beats of the last duplicate of a row id.

A row is 64 elements in 16 beats. The duplicates of one row id are consecutive
in the stream, and the last of them is marked by ``grad_last_dup``; a row id
with a single instance has ``grad_last_dup`` high on that instance. Row ids
normally increase, but two sorted batches can meet, so a row id may come again
after others, while its earlier update is still in flight. The unit handles that
case (see Ordering). A row id may also come again at once after its last
duplicate. It is then a new row with its own hint and update. A stream that
breaks these rules (a change of row id inside a row, or before a last duplicate)
gives undefined sums for the rows involved and must not be sent.

``grad_ready`` may fall at any beat. It is low while the staging buffer has no
free slot, while the owning lane has no free hint entry when a new row starts, and
during a core reset.

Memory port (north edge, AXI4 master, ``clk``)
----------------------------------------------

The port follows AXI4 with 128-bit data, 48-bit addresses and 4-bit IDs. The
signals not listed (``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``, ``AxREGION``,
user signals) are not driven and take the AXI4 defaults at the fabric.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Read address
     - ``m_axi_arid[3:0]``, ``m_axi_araddr[47:0]``, ``m_axi_arlen[7:0]``,
       ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``, ``m_axi_arvalid``,
       ``m_axi_arready``
   * - Read data
     - ``m_axi_rid[3:0]``, ``m_axi_rdata[127:0]``, ``m_axi_rresp[1:0]``,
       ``m_axi_rlast``, ``m_axi_rvalid``, ``m_axi_rready``
   * - Write address
     - ``m_axi_awid[3:0]``, ``m_axi_awaddr[47:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``, ``m_axi_awvalid``,
       ``m_axi_awready``
   * - Write data
     - ``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``, ``m_axi_wlast``,
       ``m_axi_wvalid``, ``m_axi_wready``
   * - Write response
     - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``,
       ``m_axi_bready``

Every burst is INCR (``AxBURST = 01``) with 16-byte beats (``AxSIZE = 100``).
Row ``r`` (the 32-bit row id, zero-extended) has its 64 FP32 weights at
``WEIGHT_BASE + 256*r``, element ``e`` in bytes ``4e+3 : 4e``, and its FP32
accumulator in bytes 3:0 of the 16-byte slot at ``ACCUM_BASE + 16*r``. The
other 12 bytes of the slot are never written and their read value is ignored.

.. list-table::
   :header-rows: 1

   * - Transaction
     - ID
     - Address
     - Length
     - Strobes
   * - Weight fetch
     - ``{0, 0, lane}``
     - ``WEIGHT_BASE + 256*r``
     - 16 beats (``ARLEN = 15``)
     -
   * - Accumulator fetch
     - ``{0, 1, lane}``
     - ``ACCUM_BASE + 16*r``
     - 1 beat
     -
   * - Weight write, part ``p`` (0 to 3)
     - ``{0, 0, lane}``
     - ``WEIGHT_BASE + 256*r + 64*p``
     - 4 beats (``AWLEN = 3``)
     - ``FFFF``
   * - Accumulator write
     - ``{0, 1, lane}``
     - ``ACCUM_BASE + 16*r``
     - 1 beat
     - ``000F``

``lane`` is ``r[1:0]``. Because ``WEIGHT_BASE[7:0]`` and ``ACCUM_BASE[3:0]`` are
zero, no burst crosses a 4 KB boundary. A miss fetches the row with one weight
fetch and one accumulator fetch. A write-back of a row is five write bursts:
the weight parts 0 to 3 in that order, then the accumulator. Bursts of other
lanes may come between them. W bursts are sent in the order of their AWs. A
burst's first W beat is never shown before its AW has been shown, but it may be
shown before the AW is accepted, as AXI4 allows. Once the first beat of a burst
is on W the beats follow without gaps while ``m_axi_wready`` is high.

``m_axi_rready`` and ``m_axi_bready`` are high whenever the core is out of
reset. Read data of different IDs may interleave, as AXI4 allows, and read and
write channels are unordered against each other; the unit relies only on AXI4's
rule that transactions with the same ID complete in issue order. A response with
``xRESP`` of SLVERR or DECERR is used as if it were OKAY (its data are taken as
they come) and is counted in ``AXI_ERRORS`` and ``STATUS.ERROR``. An error
response shows in ``STATUS.ERROR`` in a read whose AR transfer is four or more
``clk`` edges after it. The number of outstanding transactions is bounded only
by the lanes (at most 16 row fetches per lane in flight and 4 write-backs per
lane), and the fabric must accept any number up to these.

Register port (south edge, AXI4-Lite slave, ``clk_ctrl``)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Write address
     - ``s_axil_awaddr[7:0]``, ``s_axil_awvalid``, ``s_axil_awready``
   * - Write data
     - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
       ``s_axil_wready``
   * - Write response
     - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
   * - Read address
     - ``s_axil_araddr[7:0]``, ``s_axil_arvalid``, ``s_axil_arready``
   * - Read data
     - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``,
       ``s_axil_rready``

The port takes one write and one read at a time. AW and W may come in either
order or together; the write is done on the ``clk_ctrl`` edge at which the later
of the two is accepted, and its B response follows on a later edge. Address bits
1:0 are ignored. Each byte lane is written only where its strobe is high. A read
returns the register's value at the edge of its AR transfer. When a write is
done on the same edge as a read's AR transfer, the read returns the value from
before the write. Addresses not in the map read as zero and ignore writes.

Release 1.2 reports an access outside the map. A read or write whose word offset
lies outside the map (byte offsets ``0x38`` to ``0xFC``) gets SLVERR (``2'b10``)
on its R or B response, still returns zero data and still changes no register.
Every access inside the map (``0x00`` to ``0x34``) gets OKAY, including writes to
read-only registers and reads of ``CONTROL``. The response is decided by the
address of its own AW or AR transfer and holds while ``s_axil_bvalid`` or
``s_axil_rvalid`` waits for its ready. This holds in every order that the port
allows: AW before, after or with W, and a write done on the same edge as a read's
AR transfer. Release 1.1 answers OKAY to every access. Release 1.2 is made as a
metal-only change of release 1.1's layout (see the ECO document); from release
2.0 on the behaviour is built from the RTL like every other.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - ``0x00``
     - ``STATUS``
     - RO, W1C
     - ``0x1`` once the core is out of reset
     - Bit 0 ``IDLE`` (RO), bit 1 ``FLUSH_DONE`` (RO), bit 2 ``ERROR`` (write 1
       to clear), bit 3 ``FLUSH_BUSY`` (RO). Other bits read 0.
   * - ``0x04``
     - ``CONTROL``
     - WO
     - ``0``
     - Write bit 0 as 1 to request a flush. Write bit 1 as 1 to clear every
       counter. Reads as zero.
   * - ``0x08``
     - ``RATE``
     - RW
     - ``0x3C23D70A`` (0.01)
     - Learning rate, FP32.
   * - ``0x0C``
     - ``EPSILON``
     - RW
     - ``0x322BCC77`` (1e-8)
     - Epsilon, FP32.
   * - ``0x10``
     - ``WEIGHT_BASE_LO``
     - RW
     - ``0``
     - ``WEIGHT_BASE[31:8]`` in bits 31:8. Bits 7:0 read as zero and ignore
       writes.
   * - ``0x14``
     - ``WEIGHT_BASE_HI``
     - RW
     - ``0``
     - ``WEIGHT_BASE[47:32]`` in bits 15:0. Bits 31:16 read as zero.
   * - ``0x18``
     - ``ACCUM_BASE_LO``
     - RW
     - ``0``
     - ``ACCUM_BASE[31:4]`` in bits 31:4. Bits 3:0 read as zero and ignore
       writes.
   * - ``0x1C``
     - ``ACCUM_BASE_HI``
     - RW
     - ``0``
     - ``ACCUM_BASE[47:32]`` in bits 15:0. Bits 31:16 read as zero.
   * - ``0x20``
     - ``ROWS_IN``
     - RO
     - ``0``
     - Gradient rows taken at the input (beats with ``grad_last``), duplicates
       included.
   * - ``0x24``
     - ``ROWS_UPDATED``
     - RO
     - ``0``
     - Rows whose update has been applied in a lane.
   * - ``0x28``
     - ``HITS``
     - RO
     - ``0``
     - Hint lookups that found the row cached.
   * - ``0x2C``
     - ``MISSES``
     - RO
     - ``0``
     - Hint lookups that allocated a way and fetched the row.
   * - ``0x30``
     - ``WRITEBACKS``
     - RO
     - ``0``
     - Row write-backs issued, by eviction or flush.
   * - ``0x34``
     - ``AXI_ERRORS``
     - RO
     - ``0``
     - R beats and B responses with SLVERR or DECERR.

Counters are 32 bits, wrap, count on ``clk``, and are cleared by ``rst_n`` and by
``CONTROL`` bit 1. Several lanes may count in the same cycle, and every event is
counted. A counter read returns a value that includes every event up to at least
two ``clk`` cycles before the AR transfer. A clear that is done on the same edge
as an event loses that event.

``STATUS.IDLE`` is 1 when the core is out of reset and no gradient beat, row,
hint, fetch or write-back is held or outstanding anywhere in the unit. Dirty rows
may still be cached when it reads 1. It falls two ``clk`` edges after a gradient
beat is taken, so a read whose AR transfer comes that late or later reads 0.

Flush. Writing ``CONTROL`` bit 0 as 1 sets a flush request, which is held in the
control domain until the core reports the flush complete; ``STATUS.FLUSH_BUSY``
reads 1 while it is held and ``STATUS.FLUSH_DONE`` is cleared by the request.
Each lane then stops taking new hints, waits until no way is in use by a row in
flight, writes every dirty row back, invalidates every row, and waits for every
write-back's last B response. When every lane has done so, the request is
dropped, ``FLUSH_BUSY`` falls and ``FLUSH_DONE`` is set. New hints are then taken
again. A flush request written while a flush is busy is merged with it. After a
flush is done no row is cached, so every later row misses and is fetched.

Table and parameter changes. ``WEIGHT_BASE``, ``ACCUM_BASE`` and the table
contents in memory may be changed only while ``STATUS.IDLE`` reads 1 after a
flush is done; otherwise the addresses of rows in flight and of later write-backs
of cached rows are undefined. A lane takes ``RATE`` and ``EPSILON`` when a row's
step computation starts. A row whose step starts at least 8 ``clk`` cycles after
the write's B response uses the new value; rows that start earlier may use either
value. To change the values for a definite set of rows, write them while
``STATUS.IDLE`` reads 1.

Arithmetic
----------

All FP32 arithmetic in the unit rounds to nearest even, treats subnormal inputs
as zero of the same sign, and flushes subnormal results to zero with the sign of
the exact result. A result counts as subnormal when its value, rounded to 24
significant bits with an unbounded exponent, is below 2^-126 in magnitude. Overflow gives an infinity. An invalid operation or a NaN input
gives the NaN ``0x7FC00000``. BF16 values are widened to FP32 by appending 16
zero bits.

Coalescing. For element ``j`` of row ``r`` with ``n`` duplicates
``g1..gn`` (BF16, widened) the sum is ``S = ((((+0 + g1) + g2) + ...) + gn)`` in
stream order. The row is rounded to BF16 by round to nearest even (``b = RNE16(S)``,
a NaN gives ``0x7FC0``). The sum of squares is formed from the widened rounded
values ``b``: products ``p_j = b_j * b_j``, beat sums
``q_k = (p_4k + p_4k+1) + (p_4k+2 + p_4k+3)`` for beats ``k = 0..15``, four
partial sums ``s_m = ((q_m + q_m+4) + q_m+8) + q_m+12`` for ``m = 0..3``, and
``sumsq = (s_0 + s_1) + (s_2 + s_3)``. The coalescer's results are exact to the
bit.

Update. With the fetched FP32 accumulator ``a`` and weights ``w_j``:
``mean = sumsq * 2^-6`` (exact unless it flushes to zero),
``a' = a + mean``, and the step ``t = RATE / (sqrt(a') + EPSILON)``. The
accumulator written back is ``a'``, exact to the bit. The step is computed once
per row and is within 2 ulp (two FP32 patterns of the same sign) of the
reference ``fl(RATE / fl(fl(sqrt(a')) + EPSILON))`` for every finite, positive,
normal reference value; where the reference step is zero, infinite or NaN, the
unit's step equals it exactly. Each weight becomes ``w_j' = w_j - fl(t * b_j)``,
with both operations rounded as above, so every weight of a row is exact to the
bit for the unit's step. A checker accepts a row when one step within 2 ulp of
the reference gives all 64 weights.

Throughput
----------

With every row missing, rows unique, consecutive ids (each lane gets every
fourth row) and a memory that answers every beat without a bubble at any fixed
read latency, the unit finishes one row per 17 ``clk`` cycles at four merge
columns, measured over at least 256 rows after row 160. The R channel carries 17
beats a row and sets that rate. With ``MERGE_COLUMNS`` of 2 the coalescer takes
two cycles a beat and the rate is one row per 34 cycles.

Ordering
--------

Each row has one owning lane (``r[1:0]``), and all the following rules are kept
by that lane.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A fetch and a write-back of the same row
     - The fetch (AR) is issued only once every B response of every earlier
       write-back of that row has returned. The memory therefore always returns
       the newest weights and accumulator.
   * - A hint for a row that is being evicted or written back
     - If the row is still valid in the cache the hint hits, whatever its
       write-back state. Once invalidated, it misses and its fetch waits for the
       write-back as above.
   * - A row that recurs while its earlier update is in flight
     - The hint hits the same way, whose use count keeps it from being chosen as
       a victim. The updates are applied in stream order, each to the weights
       left by the one before.
   * - Flush in traffic
     - Rows whose hints were taken before the flush finish first. A row whose
       first beat is taken on or after the edge of the ``CONTROL`` write is
       looked up after the flush and misses, unless an earlier row of the same
       id was also looked up after the flush. For rows taken earlier the order
       is free. A row written back twice (flush, then recur and evict) gets two
       separate write-backs, and a fetch waits for both.
   * - Lanes sharing AR, R, AW, W and B
     - AR and AW requests are granted round-robin over the lanes; write bursts
       are granted whole. The order between lanes is free, and the outcome does
       not depend on it.
   * - A register write during a register read
     - See Register port: the read returns the value from before the write when
       both fall on one edge.
   * - Rows of different lanes
     - Independent; their updates may finish in any order.

Partition ports
---------------

These ports join the partitions inside the top. They run on ``clk``, and every
output of a partition is driven by a register, except where noted. ``rst_n`` of a
partition is the synchronized core reset from the top, used as a synchronous
reset. Each partition has ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``.
A partition has no ``test_mode`` port, since nothing inside it depends on the
mode.

Hint and row links, coalescer to lane ``i``. These are credit based, because the
hop takes three cycles each way (the coalescer's output register, one register
stage in the top's channel, and the lane's input register). The coalescer keeps
a credit count for each lane's hint queue (16 at reset) and row buffer (2 rows
at reset) and spends one per hint and per row. Each cycle in which
``hint_credit`` or ``row_credit`` is high returns one credit. A row is one
header beat (``row_first`` high, ``row_data[31:0]`` the row id and
``row_data[63:32]`` its sum of squares) followed by 16 data beats of four BF16
elements, in the layout of the gradient input. The beats of a row may have idle
cycles between them, and the beats of two rows never interleave on one link.
Rows go to each lane in the order of their last duplicates in the stream, which
is also the order of their hints.

.. list-table::
   :header-rows: 1

   * - Coalescer port
     - Lane port
     - Description
   * - ``hint_valid[i]``
     - ``hint_valid``
     - A hint, once for each row instance that starts a new row (the first
       duplicate), on its first beat.
   * - ``hint_row[32i+31:32i]``
     - ``hint_row[31:0]``
     - Row id.
   * - ``hint_credit[i]``
     - ``hint_credit``
     - One pulse for each hint-queue entry freed.
   * - ``row_valid[i]``
     - ``row_valid``
     - A row beat.
   * - ``row_first[i]``
     - ``row_first``
     - Header beat.
   * - ``row_data[64i+63:64i]``
     - ``row_data[63:0]``
     - Header or four BF16 elements.
   * - ``row_credit[i]``
     - ``row_credit``
     - One pulse for each row buffer freed.

The coalescer also has the gradient input ports of the top, with the same names,
fed by the top's register slice, and ``stat_idle``.

Lane to top. The read and write request, write data and write response
interfaces are valid/ready, with every valid, ready and payload driven by a
register on its own side, so no path runs from an input to an output of either
side within one cycle.

.. list-table::
   :header-rows: 1

   * - Lane port
     - Dir
     - Description
   * - ``rd_req_valid``, ``rd_req_ready``
     - out, in
     - Fetch request.
   * - ``rd_req_row[31:0]``, ``rd_req_kind``
     - out
     - Row id, and 0 for the weights or 1 for the accumulator.
   * - ``rd_valid``, ``rd_kind``, ``rd_data[127:0]``
     - in
     - Read data beats routed by ID, weights (``rd_kind`` 0) in the order of the
       lane's weight fetches and accumulators in the order of its accumulator
       fetches. There is no ready: the lane takes every beat.
   * - ``wr_req_valid``, ``wr_req_ready``
     - out, in
     - Write burst request. The lane raises it only once every beat of the burst
       is in its row store.
   * - ``wr_req_row[31:0]``, ``wr_req_kind``, ``wr_req_part[1:0]``
     - out
     - Row id, kind, and the weight part ``p``.
   * - ``wr_valid``, ``wr_ready``, ``wr_data[127:0]``, ``wr_last``
     - out, in, out, out
     - Write beats, in the order of the accepted requests, 4 for a weight part
       and 1 for an accumulator, ``wr_last`` on the last of each burst. The lane
       keeps ``wr_valid`` high for every beat of an accepted burst.
   * - ``wr_resp_valid``, ``wr_resp_kind``
     - in
     - One pulse for each B response of this lane, with its kind. Responses of
       one kind come in the order of their requests.
   * - ``cfg_rate[31:0]``, ``cfg_eps[31:0]``
     - in
     - ``RATE`` and ``EPSILON``, held steady by the top on ``clk``.
   * - ``cfg_flush``
     - in
     - Flush request, a level.
   * - ``stat_flush_done``
     - out
     - High while ``cfg_flush`` is high and this lane's flush is complete.
   * - ``stat_idle``
     - out
     - No hint, row, fetch or write-back held or outstanding.
   * - ``stat_hit``, ``stat_miss``, ``stat_writeback``, ``stat_update``
     - out
     - One-cycle pulses for each event.
