Derivative with 64-row lane caches
==================================

Some chips of the family see embedding tables that revisit rows across
batches, and a lane that holds twice as many rows turns many of their misses
into hits. The derivative ``eou64`` is that product. It has the function,
ports, port prefixes, clocks, modes, resets, register map, counters, AXI IDs
and addresses of the 32-row unit ``eou``, and differs only in each lane's
cache, which holds 64 rows in four 256x128 banks. Both products are built from
the same sources, and the derivative reuses the 32-row unit's hardened
coalescer as it stands: its RTL, layout, views and sign-off runs.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off configurations
     - Instances
     - Macros
     - Cells, planned
   * - ``eou64`` (top)
     - ``eou64``, ``eou64_900``
     - 1
     - none of its own
     - about 10,000 own
   * - ``eou_coalescer``, the 32-row unit's partition
     - ``eou_coalescer``, ``eou_coalescer_900``
     - 1 (``u_coalescer``)
     - 2 ``fakeregfile_64x64``, 4 ``fakeram_256x64``
     - as built
   * - ``eou64_lane``
     - ``eou64_lane``, ``eou64_lane_900``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 4 ``fakeram_256x128``, 2 ``fakeram_32x46``
     - about 25,000 each

The unit has 30 macros. A hardened block is instantiated without a parameter
override, so the 64-row lane is a module of its own, ``eou64_lane``, with the
ports of ``eou_lane``. It holds one instance (``u_core``) of ``eou_lane`` with
the cache size set to 64 rows. ``eou_lane`` takes the size as a parameter whose
default is the 32-row lane, so the 32-row unit is built from the same source
with no override. The top ``eou64`` is ``eou`` with ``eou64_lane`` in place of
``eou_lane``, written from ``rtl/eou.sv`` by ``scripts/derive_top.py`` so that
the two tops cannot drift apart.

Cache
-----

.. list-table::
   :header-rows: 1

   * - Item
     - 32-row lane
     - 64-row lane
   * - Sets, ways
     - 8 sets of 4 ways
     - 16 sets of 4 ways
   * - Set, tag
     - ``row[4:2]``, ``row[31:5]``
     - ``row[5:2]``, ``row[31:6]``
   * - Way index
     - 5 bits, ``set * 4 + way in set``
     - 6 bits, ``set * 4 + way in set``
   * - Tag registers
     - 32 of 27 bits
     - 64 of 26 bits
   * - Weight banks
     - 4 ``fakeram_256x64``, used as two 128-bit pairs
     - 4 ``fakeram_256x128``
   * - Accumulator store
     - 1 ``fakeram_32x46``, address ``way``
     - 2 ``fakeram_32x46``, macro ``way[5]``, address ``way[4:0]``
   * - Flush walk
     - ways 0 to 31, one a cycle
     - ways 0 to 63, one a cycle, and a set with no valid way in one cycle

Everything else in Lane is the same at both sizes: the round-robin pointer
and victim register of each set, the 5-bit pin counts and their bound of 19,
the four-entry write-back table, the 16-entry hint queue, in-flight queue and
fill order, the rule that no row is fetched while a write-back of it is
outstanding, the step and update engines and the eviction path. The lookup
still takes one cycle: the set's four tags are compared, and the hit and the
selected way go onto the bank address.

A flush that is pending across a core reset must end within 64 cycles of the
release (Interface specification, Clocks and resets). A walk of one way a
cycle over 64 ways would take about 67 cycles in an empty lane, so the 64-row
walk passes a set whose four ways are all invalid in one cycle, and an empty
64-row lane walks its 16 sets in 16 cycles. During the walk the lookup is
stopped, so no way becomes valid behind it. The 32-row lane keeps its walk of
one way a cycle, so that it stays as released.

The lane's pipeline and tables change only in their sizes, and the bank
schedule keeps its order of priority, so the lane protocol models (Lane
protocol models), which abstract both sizes and the banks' timing, hold for
the derivative as they stand and were not run again for it.

Memories
--------

A bank word is 128 bits, four FP32 values and one AXI beat, with the lower
element in bits 31:0. Beat ``b`` (0 to 15) of a row lies in bank ``b mod 4``
at address ``{way, b[3:2]}``, so a row takes four words of each bank and a
fill beat writes exactly one bank. The 32-row lane uses the same scheme with
two 128-bit memories: its pair ``b mod 2`` at address ``{way, b[3:1]}``.

The accumulator store takes one 46-bit word per way, FP32 in bits 31:0. Ways 0
to 31 are in the first macro and ways 32 to 63 in the second, at address
``way[4:0]``. The two macros share one schedule, the 32-row lane's (fill
write, step write, step read, eviction read), and only the addressed macro is
enabled, so only its clock gate opens. The read data is selected by the macro
bit of the read, held for one cycle.

Each bank and each accumulator macro sits behind a wrapper with a clock gate
opened by its enable, as in release 2.1.

Bank schedule
-------------

Each bank serves one access a cycle, in the 32-row lane's order of priority:
the fill, the update's write, the update's read and the eviction's read. The
frame below is four cycles of a fill at the full R rate, starting at beat
``4k``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Cycle
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - 0
     - fill, beat ``4k``
     - free
     - free
     - free
   * - 1
     - free
     - fill, beat ``4k+1``
     - free
     - free
   * - 2
     - free
     - free
     - fill, beat ``4k+2``
     - free
   * - 3
     - free
     - free
     - free
     - fill, beat ``4k+3``

A frame has 16 bank slots. The fill takes four. The update takes two, one read
and one write of a beat, since it handles four elements in four cycles. The
eviction reads at most one beat a cycle into its row store, so it takes at
most four. That leaves at least six slots idle in every frame, against none in
the 32-row lane's frame of eight pair slots.

.. list-table::
   :header-rows: 1

   * - Accesses per frame
     - Fill
     - Update read
     - Update write
     - Eviction read
     - Idle
   * - 32-row lane, 8 pair slots
     - 4
     - 1
     - 1
     - 2 during a fill
     - 0
   * - 64-row lane, 16 bank slots
     - 4
     - 1
     - 1
     - up to 4
     - 6 or more

The fill is never held off. It has the first priority in every bank and
presents at most one beat a cycle, the one registered from ``rd_data`` in the
cycle before, so it is granted in the cycle it asks. The top can therefore
keep ``rready`` high, as in the 32-row unit.

The update never stalls. Weight beats reach a lane in order, and each row has
16 of them, a multiple of four, so consecutive weight beats go to consecutive
banks and the fill takes a bank at most once in any four cycles, whatever the
gaps between beats. The update's write is held off only by the fill in its
bank, so it waits at most one cycle. Its read is held off by the fill and by
the update's own write to the same bank, each at most once in four cycles, so
it waits at most two cycles, and it is requested two groups, eight cycles,
ahead of use. The eviction takes the slots that are
left. Each bank has at least one slot in every frame that neither the fill nor
the update takes, and an eviction read held off by the fill in one cycle finds
the fill gone to the next bank in the next cycle. The eviction therefore reads
16 beats in well under the 68 cycles that a lane has for a row, during a fill
or without one.

Throughput
----------

The rate is set as in the 32-row unit: with every row missing each row moves
17 read beats and 17 write beats, so the R and W channels give one row per 17
cycles, and each lane has 68 cycles a row against an update of 64. A larger
cache changes neither figure. The goal ``cycles_per_row_at_four_columns`` is 17
in the derivative's configurations too. Its workload run measures the rate
only after every 64-row cache is full of dirty rows, so that every miss in the
window also writes back: with consecutive ids each lane takes every fourth
row, so the caches hold 256 rows, and the window of at least 256 rows starts
at row 320. The rate on random sorted ids is reported beside it without a
bound, as for the 32-row unit.

Physical targets
----------------

The derivative has the 32-row unit's targets at both grades: the 3:2 top with
the memory port north, the gradient input west, control south and the clock
pin at the centre of the south edge; the coalescer central and the lanes
around it; channels of at most 12 um; lanes at 54% utilization within one
point, spare cells included; partitions on M1 to M5, the top to M7 with the
clock trunk on M6 and M7 and M8 and M9 for power; a scripted symmetric H-tree
to the five taps within 20 ps; insertion of at most 595 ps (714 ps through the
divider) and skew of at most 100 ps; SLVT at most 32% and hold buffers under
10% of cell area at each level; static IR drop of at most 1% inside a lane and
2% at the top; spare cells of 1 to 2% of each level's cells, in clusters. Port
budgets are those of the 32-row unit at each grade.

For IR analysis a ``fakeram_256x128`` is taken at 5.0 mW at 800 MHz (5.63 mW at
900 MHz), twice a ``fakeram_256x64``, since each access moves twice the bits,
and a ``fakeram_32x46`` at 0.8 and 0.9 mW.

Sizes, outline and floorplan
----------------------------

The plan's first estimate was a lane outline of about 19,500 um2, about 147 by
133 um, and a top of about 416 by 277 um, wider than tall so that two lanes,
the 97.2 um wide coalescer and two channels fill the 3:2 width. Square lanes
would leave a dead band at the east and west edges and a top about 10% larger.

The first synthesis of ``eou64_lane`` (commit 58a0dc4) gave 25,669 cells with
4,264.5 um2 of standard cells, and the six macros take 5,754.1 um2 by their
LEF outlines. With the 32-row lane's growth from synthesis to the end of the
flow (scan flops, taps, spares, port buffers, clock tree and repairs) the lane
ends the flow with about 11,227 um2 of cells and macros, which at 54% needs a
core of about 20,791 um2. The outline follows from that and from the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eou64_lane``
     - ``eou64``
   * - Die (um)
     - 155.952 x 138.24
     - 435.78 x 290.52 (3:2)
   * - Die area (um2), and the ``die_area_um2`` goal of both grades
     - 21,558.8, at most 21,600
     - 126,603, at most 126,700
   * - How it is derived
     - core 153.792 x 136.08 um at 54% of the cells and macros at the end of
       the flow; a lane of height H is at most 1.5 H - 51.15 um wide so that
       two lanes, the coalescer and two channels fill the top's width
     - two lanes and an 11.88 um channel tall, 1.5 times as wide; channels of
       11.994 and 11.982 um beside the coalescer
   * - Macros
     - four banks in one row as two facing pairs, 21.6 um channels between
       the facing pin edges, the accumulator stores east of the block
     - none of its own; the coalescer central, the lanes in the corners
       mirrored toward it

The lane's banks are 84 um tall in a core of 136 um, so they cannot stack as
the 32-row lane's do. Floorplan of the partitions (64-row lane and Derivative
top) gives both floorplans, their pins, the power grids and the spare
clusters. Clock tree (The derivative's tree) gives the H-tree: the trunk from
the clock pin at (217.87, 0) to the tree centre at (217.89, 145.26) um, bar
ends 74.01 um from the centre, lane legs of 99.68 um and the coalescer leg of
119.03 um. The top's drop estimate on the routed layout read 0.74% on VDD and
0.77% on VSS for 202 mW, against 2% at the top (Floorplan of the partitions,
Power estimate); the review's estimate for a lane was at most about 0.6% of
its 1%.

RTL freeze
----------

The derivative's RTL is frozen at commit 1be6332, the last change to ``rtl/``:
the lane core with its size parameter, ``eou64_lane``, the 256x128 bank
wrapper, the top written by ``scripts/derive_top.py``, and the 64-row flush
walk that passes an empty set in one cycle. The outlines above, derived from
the frozen RTL, are the ``die_area_um2`` goals of the four sign-off
configurations of the derivative (commits 206a783 for the lane and d15e96b
for the top). A later change to the RTL of either product needs a reason
from a report, a review finding or a failing test, named in its commit.
