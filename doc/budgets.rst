Partition port budgets
======================

The unit is timed level by level: each partition alone against the budgets at
its pins, and the top with the partitions' timing views. This page derives the
budget of every partition port, and of the top's ports that the specification
leaves open. The constraints in ``constraints/`` carry exactly these numbers.

How a budget is counted
-----------------------

Every path between two levels runs from a register on one side to a register
on the other, since every partition output is driven by a register (Interface
specification, Partition ports). A budget is the share of the 1,250 ps cycle
that the other side of the pin may use. It stands in the SDC as the port's
input or output delay, counted from the mean clock arrival at the registers
(``at_mean_arrival``), because the H-tree brings all five partition taps within
20 ps of each other and the top's own registers are balanced to them.

For an output delay ``d`` the partition's own path, from the clock edge through
clock-to-Q and its output buffer to the pin, must fit in ``1250 - d - 38`` ps
under 5% derates. The top, timed with the partition's view, must bring the
signal from that pin to its register in the rest, again less its own 38 ps of
setup uncertainty. Each level pays the uncertainty once, so a path that meets
timing at both levels has 38 ps in hand in flat timing. Inputs work the same
way in the other direction. Minimum delays are 0 everywhere, so hold across a
pin is checked against a clock that arrives at the mean.

At the slow corner an RVT flip-flop's clock-to-Q with a light load is under
100 ps (87 ps in the first synthesis of the top). A register-to-pin path with
one buffer therefore needs well under 200 ps, which is why a registered output
can give most of the cycle to the side that has logic.

Coalescer to lane links
-----------------------

A hint or row beat crosses from the coalescer to a lane in three cycles: the
coalescer's output register, one register stage of the top in the channel
(``eou_link_stage``), and the lane's input register. The specification allows
four. Each of the three cycles is a plain register-to-register hop over one
partition pin and at most a 12 um channel, with no logic on either side, so
the cycle is split evenly. The credits come back over the same two hops.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Dir
     - Delay (ps)
     - Left inside (ps)
   * - eou_coalescer
     - ``hint_valid``, ``hint_row``, ``row_valid``, ``row_first``, ``row_data``
     - out
     - 625
     - 587
   * - eou_coalescer
     - ``hint_credit``, ``row_credit``
     - in
     - 625
     - 587
   * - eou_lane
     - ``hint_valid``, ``hint_row``, ``row_valid``, ``row_first``, ``row_data``
     - in
     - 625
     - 587
   * - eou_lane
     - ``hint_credit``, ``row_credit``
     - out
     - 625
     - 587

Gradient input
--------------

The top's slice at the west pins (``eou_grad_slice``) holds two beats and
drives the older one about 110 um along the west channel to the coalescer's
west side, where one 2:1 multiplexer stands before the coalescer's skid buffer.
``grad_valid`` leaves a register of the slice, so both sides have a wire and
little logic and its split is even. The beat itself (``grad_data``,
``grad_row``, ``grad_last``, ``grad_last_dup``) leaves the slice's read
multiplexer, whose select is one register that fans out to the 99 bits through
a tree of four buffers. The top's side therefore holds the register, the select
tree, the multiplexer and the wire: in flat timing at commit 62c2677 it took
up to 737 ps (``grad_data``), 112 ps over an even split. The coalescer's side
is the pin, its multiplexer and its register's setup, which took at most
233 ps (``grad_row``). The beat's budget is therefore 800 ps: the top keeps about 60 ps over
what it used, and the coalescer 412 ps for what took 233.

``grad_ready`` of the coalescer comes from a register, but the top's slice
reads it in its own control logic before its registers, so the top gets 60% of
that cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Delay (ps)
     - Left inside (ps)
   * - ``grad_valid``
     - in
     - 625
     - 587
   * - ``grad_data``, ``grad_row``, ``grad_last``, ``grad_last_dup``
     - in
     - 800
     - 412
   * - ``grad_ready``
     - out
     - 750
     - 462

Lane requests and the memory port
---------------------------------

The lane's read requests, write requests and write beats leave registers. In
the cycle in which the top's request stage takes a request it arbitrates
round-robin over the four lanes, picks the weight or accumulator base by the
request's kind and adds the row into the low 32 bits of the address sum
(``eou_request_stage``), after a wire of up to 150 um from a south lane to the
north band. A write beat is picked from the four lanes by ``wr_valid`` and
``wr_ready`` into the write queue (``eou_axi_write``) over the same distance.
All that logic is the top's. The first budget gave the top 750 ps, but in flat
timing at commit 62c2677 the top's side took up to 868 ps (``wr_valid``, from
the pin of a south lane to the write queue's push), 832 ps (``rd_req_kind``,
through the base select into the address sum) and 809 ps (``rd_req_row``),
while the lane's side of every request and beat output took at most 294 ps
(``wr_last``): a register's clock-to-Q, about 90 ps at the slow corner, and the
output buffer and wire to the pin on the east edge. The budget is therefore
900 ps, and the lane keeps 312 ps for its register and buffer. With the lane's
layout closed against it, the lane's side must now meet 312 ps in its own
sign-off, and the top keeps about 30 ps over what it used.

The readys (``rd_req_ready``, ``wr_req_ready``, ``wr_ready``) come from
registers of the top, but the lane uses each one inside to advance its
request registers and its 128-bit write-beat register. The top needs only
clock-to-Q and the wire, about 200 ps from the north band to a south lane at
the slow corner, so it gets 500 ps (40%). That leaves the lane
``1250 - 500 - 38 = 712`` ps, or about 680 ps after the flops' setup time, for
the select logic behind each ready and its fan-out to the register enables.

Read data and write responses come from the top's pipeline registers in the
channel beside the lane, so they are split evenly like the links.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Delay (ps)
     - Left inside (ps)
   * - ``rd_req_valid``, ``rd_req_row``, ``rd_req_kind``, ``wr_req_valid``,
       ``wr_req_row``, ``wr_req_kind``, ``wr_req_part``, ``wr_valid``,
       ``wr_data``, ``wr_last``
     - out
     - 900
     - 312
   * - ``rd_req_ready``, ``wr_req_ready``, ``wr_ready``
     - in
     - 500
     - 712
   * - ``rd_valid``, ``rd_kind``, ``rd_data``, ``wr_resp_valid``, ``wr_resp_kind``
     - in
     - 625
     - 587

Reset, settings and status
--------------------------

``rst_n`` of a partition is the top's synchronized core reset, a register in
the south band. It needs a buffer tree on the top's side to reach every
partition (about 200 um to a north lane) and another inside the partition to
reach every register with a synchronous reset, so the split is even. The
settings ``cfg_rate``, ``cfg_eps`` and ``cfg_flush`` are held steady by the
register block, but they are timed as single-cycle paths all the same and
get the same even split.

The status outputs (``stat_*`` of the lane, ``stat_idle`` of the coalescer)
leave registers, and the top's counters add the events of up to four lanes in
one cycle (``eou_counters``) in the south band, up to 200 um from a north lane.
In flat timing at commit 62c2677 the top's side of the lane's ``stat_hit``
took 786 ps, over the first budget of 750 ps, and the lane's side of every
status output at most 236 ps. The lane's status outputs therefore leave 850 ps
to the top, and the lane keeps 362 ps. The coalescer's ``stat_idle`` feeds only
the register block's idle bit, took 154 ps on the top's side, and keeps 750 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Dir
     - Delay (ps)
     - Left inside (ps)
   * - both
     - ``rst_n``
     - in
     - 625
     - 587
   * - eou_lane
     - ``cfg_rate``, ``cfg_eps``, ``cfg_flush``
     - in
     - 625
     - 587
   * - eou_lane
     - ``stat_flush_done``, ``stat_idle``, ``stat_hit``, ``stat_miss``,
       ``stat_writeback``, ``stat_update``
     - out
     - 850
     - 362
   * - eou_coalescer
     - ``stat_idle``
     - out
     - 750
     - 462

Scan ports
----------

``scan_in`` and ``scan_out`` reach scan flops only, but their paths exist in
functional mode too. The top's own scan ports hold 625 ps outside, and a lane's
``scan_out`` reaches the top's port on the south edge through the top's wire
from a corner, about 150 ps with its buffers. A lane's ``scan_out`` therefore
leaves 850 ps outside, so that the lane's own flow closes the path from its
last chain register with that wire in mind. The other scan ports of the
partitions are split evenly (625 ps each side). In
the shift mode, at 10 ns, each partition gives half of the period to each
side, and the top leaves 2,500 ps outside its pins for the tester's
connection. ``scan_en`` and ``test_mode`` are held by case analysis in both
modes and need no budget, except in the layout flow's constraints
(``*_flow.sdc``), where ``scan_en`` is left free with 625 ps outside so that
the flow builds and times the scan enable tree.

Top ports beyond the specification
----------------------------------

The specification fixes the memory port (812 ps), the gradient input (560 ps)
and the register port (1,000 ps on ``clk_ctrl``). The other top ports are
budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Func
     - Shift
     - Reason
   * - ``ctrl_phase``
     - 625 ps out
     - 625 ps out
     - A register at the south pins. The chip's register master uses it as
       its clock enable, so its logic gets half of the cycle.
   * - ``rst_n``, ``ctrl_rst_n``
     - max delay 1,250 ps
     - max delay 5,000 ps
     - Asynchronous. In functional mode they reach only the clock root's
       reset synchronizers, and the bound keeps the synchronizers of one reset
       within a cycle of each other. Both carry an input delay of 0 at the
       source edge of ``clk``, since a path is timed only from a port with an
       arrival. In test mode the synchronizers are
       bypassed, and the resets, held released by the tester, reach the
       synchronous resets of every level. Hold is not checked.
   * - ``scan_in``, ``scan_out``
     - 625 ps
     - 2,500 ps
     - See Scan ports.

In the shift mode the functional ports of every level keep their functional
budgets. At 10 ns these are far from binding, and they keep every port
constrained.

Flat slack across the pins
--------------------------

The budgets are checked once more when the top is timed flat with its
partitions (``make check-flat-timing``). For every partition port the flat
report gives the worst setup and hold slack of the paths through any of its
pins, over every instance of the partition, and ``make reports`` writes the
table below from the reports of both corners in the functional mode. Slack is
in ps.

The setup slack at the slow corner is then split between the two sides of the
pin. The split is made at the driver of the net that crosses the pin, so the
whole net counts on the receiving side. The arrival there is counted as the
partition's own timing counts it, from the mean clock arrival at its
flip-flops, midway between early and late, behind the partition's clock tap.
The tap's late arrival is taken for an output, whose paths launch inside, and
its early arrival for an input, whose paths are captured inside.

* For an output, the partition's side is the time left inside
  (``1250 - budget - 38``) less the arrival at its driver. The top's side is
  the rest of the flat slack.
* For an input, the top's side is the budget less the arrival at the top's
  driver, and the partition's side is the rest.

The partition's side contains the 38 ps of setup uncertainty and the top's side
does not, because flat timing charges it once. A negative side has used more
than its budget, and the other side covers it. For example, if a lane output
with a 750 ps budget shows 150 ps on the partition's side and 140 ps of flat
slack, the top's side is -10 ps: the top's path from the pin to its register
took 10 ps more than 750 ps, and the lane's margin paid for it. Hold is not
split, since every minimum delay is 0.

The top's own sign-off times its paths against the partitions' timing models,
not against the budgets, so a top path could use margin that a partition left
unspent, and a partition rebuilt to its budget could then fail the top. The
budgets are therefore a contract that flat timing checks from both ends:
``make check-budget-sides`` (part of ``make checks``) fails when either side of
any partition port but the scan ports is negative. At commit 62c2677, with the
first budgets, the top overran twelve ports: the lane's request and write-beat
outputs by up to 118 ps (``wr_valid``), its ``stat_hit`` by 36 ps, and the
coalescer's gradient beat by up to 112 ps (``grad_data``). The budgets of
those ports were derived again above from the logic at each end, and both
partitions were closed to them.

For a bus, the split is that of the bit with the least flat slack, which need
not be the bit with the least slack inside the partition. The partition's own
timing also removes clock reconvergence pessimism between the launching or
capturing register and the register that its SDC takes as reference, which the
split does not model. On the reports of commit 22d986f, the partition's side of
each of the 26 single-bit ports that the partitions' sign-off reports list came
within 30 ps of the slack given there.

The scan ports of the partitions are reached from the top's own scan ports, so
their paths start or end at a port of the top, and the top's side there also
holds that port's budget of 625 ps. It comes out negative for that reason.

.. flat slack table begin

.. written by scripts/timing_tables.py (make reports), not by hand

Figures from the flat reports of commit ``19a50fa``, made on 2026-12-23, in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Dir
     - Budget
     - Setup slack, slow / fast
     - Hold slack, slow / fast
     - Partition's side
     - Top's side
   * - eou_lane
     - ``rst_n``
     - in
     - 556
     - 275 / 665
     - 288 / 127
     - 141
     - 134
   * - eou_lane
     - ``cfg_rate``
     - in
     - 556
     - 350 / 727
     - 252 / 96
     - 240
     - 109
   * - eou_lane
     - ``cfg_eps``
     - in
     - 556
     - 372 / 742
     - 261 / 104
     - 302
     - 70
   * - eou_lane
     - ``cfg_flush``
     - in
     - 556
     - 361 / 728
     - 318 / 122
     - 210
     - 151
   * - eou_lane
     - ``hint_valid``
     - in
     - 556
     - 661 / 897
     - 189 / 53
     - 328
     - 333
   * - eou_lane
     - ``hint_row``
     - in
     - 556
     - 632 / 885
     - 168 / 41
     - 316
     - 317
   * - eou_lane
     - ``row_valid``
     - in
     - 556
     - 606 / 857
     - 210 / 61
     - 333
     - 273
   * - eou_lane
     - ``row_first``
     - in
     - 556
     - 625 / 888
     - 162 / 39
     - 336
     - 289
   * - eou_lane
     - ``row_data``
     - in
     - 556
     - 539 / 843
     - 161 / 36
     - 291
     - 248
   * - eou_lane
     - ``hint_credit``
     - out
     - 556
     - 776 / 905
     - 95 / 52
     - 324
     - 452
   * - eou_lane
     - ``row_credit``
     - out
     - 556
     - 738 / 889
     - 95 / 54
     - 317
     - 421
   * - eou_lane
     - ``rd_req_valid``
     - out
     - 800
     - 248 / 626
     - 223 / 115
     - 110
     - 139
   * - eou_lane
     - ``rd_req_row``
     - out
     - 800
     - 109 / 510
     - 142 / 83
     - 49
     - 60
   * - eou_lane
     - ``rd_req_kind``
     - out
     - 800
     - 146 / 534
     - 196 / 115
     - 98
     - 48
   * - eou_lane
     - ``wr_req_valid``
     - out
     - 800
     - 171 / 567
     - 160 / 96
     - 75
     - 96
   * - eou_lane
     - ``wr_req_row``
     - out
     - 800
     - 179 / 546
     - 142 / 87
     - 114
     - 65
   * - eou_lane
     - ``wr_req_kind``
     - out
     - 800
     - 168 / 531
     - 208 / 126
     - 116
     - 52
   * - eou_lane
     - ``wr_req_part``
     - out
     - 800
     - 431 / 727
     - 168 / 93
     - 85
     - 346
   * - eou_lane
     - ``wr_valid``
     - out
     - 800
     - 208 / 584
     - 195 / 112
     - 115
     - 93
   * - eou_lane
     - ``wr_data``
     - out
     - 800
     - 264 / 611
     - 89 / 62
     - 73
     - 191
   * - eou_lane
     - ``wr_last``
     - out
     - 800
     - 200 / 568
     - 160 / 96
     - 84
     - 116
   * - eou_lane
     - ``rd_req_ready``
     - in
     - 445
     - 450 / 751
     - 285 / 105
     - 385
     - 65
   * - eou_lane
     - ``wr_req_ready``
     - in
     - 445
     - 288 / 663
     - 293 / 114
     - 212
     - 76
   * - eou_lane
     - ``wr_ready``
     - in
     - 445
     - 260 / 642
     - 272 / 104
     - 183
     - 76
   * - eou_lane
     - ``rd_valid``
     - in
     - 556
     - 370 / 725
     - 225 / 75
     - 243
     - 127
   * - eou_lane
     - ``rd_kind``
     - in
     - 556
     - 628 / 886
     - 172 / 50
     - 314
     - 314
   * - eou_lane
     - ``rd_data``
     - in
     - 556
     - 527 / 840
     - 152 / 44
     - 178
     - 349
   * - eou_lane
     - ``wr_resp_valid``
     - in
     - 556
     - 473 / 788
     - 223 / 67
     - 303
     - 170
   * - eou_lane
     - ``wr_resp_kind``
     - in
     - 556
     - 584 / 860
     - 252 / 78
     - 323
     - 262
   * - eou_lane
     - ``stat_flush_done``
     - out
     - 756
     - 576 / 799
     - 196 / 108
     - 147
     - 430
   * - eou_lane
     - ``stat_idle``
     - out
     - 756
     - 595 / 812
     - 186 / 104
     - 143
     - 452
   * - eou_lane
     - ``stat_hit``
     - out
     - 756
     - 236 / 602
     - 152 / 92
     - 118
     - 118
   * - eou_lane
     - ``stat_miss``
     - out
     - 756
     - 254 / 603
     - 136 / 84
     - 174
     - 81
   * - eou_lane
     - ``stat_writeback``
     - out
     - 756
     - 258 / 606
     - 138 / 86
     - 159
     - 99
   * - eou_lane
     - ``stat_update``
     - out
     - 756
     - 200 / 595
     - 150 / 91
     - 136
     - 64
   * - eou_lane
     - ``scan_in``
     - in
     - 556
     - 83 / 291
     - 92 / 31
     - 274
     - -191
   * - eou_lane
     - ``scan_out``
     - out
     - 556
     - 85 / 294
     - 183 / 84
     - 275
     - -190
   * - eou_coalescer
     - ``rst_n``
     - in
     - 556
     - 458 / 777
     - 226 / 80
     - 161
     - 297
   * - eou_coalescer
     - ``grad_valid``
     - in
     - 556
     - 657 / 898
     - 207 / 51
     - 308
     - 349
   * - eou_coalescer
     - ``grad_data``
     - in
     - 712
     - 209 / 662
     - 141 / 31
     - 144
     - 65
   * - eou_coalescer
     - ``grad_row``
     - in
     - 712
     - 252 / 678
     - 147 / 34
     - 178
     - 74
   * - eou_coalescer
     - ``grad_last``
     - in
     - 712
     - 461 / 792
     - 175 / 42
     - 164
     - 297
   * - eou_coalescer
     - ``grad_last_dup``
     - in
     - 712
     - 344 / 720
     - 150 / 37
     - 170
     - 174
   * - eou_coalescer
     - ``grad_ready``
     - out
     - 667
     - 608 / 820
     - 147 / 84
     - 234
     - 375
   * - eou_coalescer
     - ``hint_valid``
     - out
     - 556
     - 492 / 738
     - 151 / 80
     - 283
     - 209
   * - eou_coalescer
     - ``hint_row``
     - out
     - 556
     - 752 / 884
     - 37 / 30
     - 258
     - 494
   * - eou_coalescer
     - ``row_valid``
     - out
     - 556
     - 528 / 751
     - 181 / 97
     - 319
     - 210
   * - eou_coalescer
     - ``row_first``
     - out
     - 556
     - 691 / 846
     - 39 / 38
     - 198
     - 492
   * - eou_coalescer
     - ``row_data``
     - out
     - 556
     - 616 / 824
     - 79 / 53
     - 193
     - 423
   * - eou_coalescer
     - ``hint_credit``
     - in
     - 556
     - 442 / 760
     - 172 / 48
     - 81
     - 361
   * - eou_coalescer
     - ``row_credit``
     - in
     - 556
     - 470 / 765
     - 194 / 50
     - 183
     - 287
   * - eou_coalescer
     - ``stat_idle``
     - out
     - 667
     - 759 / 895
     - 105 / 65
     - 238
     - 521
   * - eou_coalescer
     - ``scan_in``
     - in
     - 556
     - 69 / 313
     - 95 / 22
     - 154
     - -85
   * - eou_coalescer
     - ``scan_out``
     - out
     - 556
     - 106 / 309
     - 275 / 139
     - 197
     - -91

No path is timed through ``scan_en`` of eou_lane or ``scan_en`` of
eou_coalescer in the functional mode.


.. flat slack table end

Each side on its own
--------------------

Re-deriving the budgets was not enough. In the release 1.1 candidate build
(commit 9322495) both partitions closed to the new budgets, but the top's side
of six lane outputs was negative in flat timing: ``stat_update`` by 58 ps,
``wr_req_kind`` by 53 ps, ``stat_writeback`` by 25 ps, ``stat_hit`` and
``stat_miss`` by 15 and 14 ps and ``wr_req_row`` by 8 ps. The top's own
repairs stop once its paths meet against the partitions' timing views, which
give each port what the partition really takes, and the lanes' outputs leave
their registers well inside their budgets (``wr_req_kind`` at 159 ps of the
312 ps it may take). Three causes in the top's layout made up the rest:

* The top's registers were clocked early. The register tree is balanced to the
  partitions' registers on the global route's estimate, and there the two
  means stood at 416.3 and 422.8 ps; extracted, the top's registers came to
  387.8 ps and the partitions' to 422.2 ps. A path from a lane pin into the top
  lost those 34 ps, and flat timing, which counts the top's ports from the mean
  over every register of the unit, read the port ``m_axi_wready`` into the
  write queue's head clock gate at -3.8 ps.
* The router's setup repair on global routes ended with a pass that sized every
  cell and added 3,231 buffers against the coupling of neighbouring wires, with
  setup already met. Two of them sat on the path from ``wr_req_kind`` into the
  write request's address sum, one a hold cell of 87 ps.
* Nothing in the top's flow held a path from a partition pin to its share.

The top's layout flow now closes its side of every port by itself
(``flow/eou/budgets.tcl``). From the clock tree on, while the top is repaired at
the slow corner, each output of a partition arrives at its pin at the mean
clock arrival of the partition's registers (the tap's arrival plus the
partition's own insertion from its view) plus the time that its budget leaves
inside, ``1250 - budget - 38`` ps, and each input has a setup check at its pin
that makes the top's data arrive by the budget after that mean. The values come
from the partitions' functional constraints (``scripts/port_budgets.py``
writes them for the flow); scan ports keep their views, hold keeps the views'
real delays, and sign-off and flat timing read the real views. The register
tree is aimed 28 ps after the partitions' registers on the global route
(``clock_register_lead`` in ``flow/eou/settings.tcl``), which is what routing
took off the top's tree, and the router's setup repair changes only the cells
of failing paths (``tools/top_hooks.tcl``).

Hold at the top's own inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's constraints count the memory and gradient inputs from the register
that ``at_mean_arrival`` picks among the top's own registers, since the top is
timed on the partitions' views. Flat timing counts the same ports from the mean
over every register of the unit, which the partitions' registers hold earlier,
because the top's tree is aimed after theirs. In flat timing of the layout of
c525728 that reference lay, at the slow corner, 20.4 ps (functional mode) and
26.4 ps (shift mode) before the top's: 369.0 and 362.8 ps against 389.4 and
389.2 ps. The top's own sign-off passed hold, while flat hold in the shift mode
missed by 3.4 ps from ``m_axi_awready`` to ``u_axi_write.in_flight_q[1]``. At the
fast corner the two references lay within 1.2 ps. In the derivative the gaps
were 6.1 and 8.9 ps.

The top's ECO stage therefore holds these inputs as arriving that gap before
the top's reference while it repairs hold on the routed wires
(``port_hold_lead`` in ``flow/eou/settings.tcl``: 27 ps in the 32-row top and
9 ps in the derivative, ``hold_inputs_to_unit_mean`` in ``flow/eou/budgets.tcl``),
on top of its routed margin of 10 ps. Only the early arrival changes, only for
that repair; sign-off and flat timing read the constraints as they are. The
cost falls on the paths whose hold and setup both rest on the same port. In
the layout of commit b495241 the repair put a 106 ps hold cell on
``m_axi_awready``'s path to the write queue's pointer, which left the 32-row
top's own setup at 900 MHz at +5.8 ps (+22.6 ps before), while the same path
had +26.1 ps in flat timing. In the layout of commit 4664c3f that top's own
setup at 900 MHz is +7.8 ps, on a path from a counter to the register port's
read data. The figures of each layout are in the README and the run records.

In the release 1.1 build (commit 53d21d0, table above) no port but the scan
ports has a negative side: the least of the top's sides is +56 ps (the lane's
``wr_ready``) and the least of the partitions' +87 ps (the lane's
``rd_req_row``), where the candidate's top fell 58 ps short. Flat setup at the
slow corner is +37.4 ps (the candidate's -3.8 ps) and flat hold at the fast
corner +5.0 ps in the functional mode and +7.6 ps in the shift mode.

Speed grades
------------

The 900 MHz grade scales every number on this page with the period. Its
constraints (``constraints/LEVEL_900_func.sdc`` and ``_flow.sdc``) are written by
``scripts/grade.py`` from the 800 MHz files: the core clock becomes 1111 ps,
and every functional input and output delay and the reset bound are multiplied
by 800/900 and rounded up to the picosecond. The specification's budgets come
out as it gives them (812 to 722 ps on the memory port, 560 to 498 ps on the
gradient input, 1000 to 889 ps on the register port), and the project's own
budgets follow the same rule (a lane's request outputs 900 to 800 ps, its
status outputs 850 to 756 ps, the readys into it 500 to 445 ps, the links and
settings 625 to 556 ps, the coalescer's gradient beat 800 to 712 ps and its
``grad_ready`` and ``stat_idle`` 750 to 667 ps). The shift mode has one set of
constraints for both grades.

The setup uncertainty, clock-to-output and wire do not scale, so a side
does not keep its share of the cycle, but a side that meets its 900 MHz budget
meets its 800 MHz one. For an output budget ``D`` at 800 MHz and ``d`` at
900 MHz the partition's window grows from ``1073 - d`` to ``1212 - D`` ps, by
``139 - (D - d)``, at least 39 ps for every budget here, and the top's window
grows by ``D - d``. ``make checks`` judges both sides of every port in flat
timing at each grade. ``make check-constraints`` fails
when a committed 900 MHz file differs from what the script writes, so the two
grades can't drift apart.
