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
functional mode too, so they are split evenly there (625 ps each side). In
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
       within a cycle of each other. In test mode the synchronizers are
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

Figures from the flat reports of commit ``9322495``, made on 2026-12-21, in ps.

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
     - 625
     - 285 / 753
     - 290 / 123
     - 213
     - 72
   * - eou_lane
     - ``cfg_rate``
     - in
     - 625
     - 482 / 885
     - 171 / 48
     - 332
     - 150
   * - eou_lane
     - ``cfg_eps``
     - in
     - 625
     - 483 / 889
     - 170 / 43
     - 385
     - 98
   * - eou_lane
     - ``cfg_flush``
     - in
     - 625
     - 439 / 849
     - 230 / 87
     - 247
     - 192
   * - eou_lane
     - ``hint_valid``
     - in
     - 625
     - 855 / 1064
     - 143 / 30
     - 380
     - 475
   * - eou_lane
     - ``hint_row``
     - in
     - 625
     - 849 / 1057
     - 117 / 12
     - 379
     - 470
   * - eou_lane
     - ``row_valid``
     - in
     - 625
     - 857 / 1066
     - 150 / 33
     - 384
     - 473
   * - eou_lane
     - ``row_first``
     - in
     - 625
     - 858 / 1065
     - 131 / 17
     - 384
     - 474
   * - eou_lane
     - ``row_data``
     - in
     - 625
     - 794 / 1034
     - 123 / 11
     - 370
     - 424
   * - eou_lane
     - ``hint_credit``
     - out
     - 625
     - 868 / 1021
     - 138 / 78
     - 399
     - 469
   * - eou_lane
     - ``row_credit``
     - out
     - 625
     - 832 / 1008
     - 167 / 91
     - 364
     - 468
   * - eou_lane
     - ``rd_req_valid``
     - out
     - 900
     - 189 / 662
     - 279 / 150
     - 128
     - 61
   * - eou_lane
     - ``rd_req_row``
     - out
     - 900
     - 121 / 572
     - 176 / 104
     - 101
     - 20
   * - eou_lane
     - ``rd_req_kind``
     - out
     - 900
     - 188 / 604
     - 229 / 136
     - 151
     - 37
   * - eou_lane
     - ``wr_req_valid``
     - out
     - 900
     - 170 / 650
     - 263 / 150
     - 145
     - 25
   * - eou_lane
     - ``wr_req_row``
     - out
     - 900
     - 142 / 566
     - 256 / 148
     - 150
     - -8
   * - eou_lane
     - ``wr_req_kind``
     - out
     - 900
     - 100 / 536
     - 201 / 127
     - 153
     - -53
   * - eou_lane
     - ``wr_req_part``
     - out
     - 900
     - 522 / 832
     - 250 / 137
     - 156
     - 366
   * - eou_lane
     - ``wr_valid``
     - out
     - 900
     - 156 / 612
     - 288 / 160
     - 137
     - 19
   * - eou_lane
     - ``wr_data``
     - out
     - 900
     - 243 / 655
     - 158 / 91
     - 162
     - 81
   * - eou_lane
     - ``wr_last``
     - out
     - 900
     - 123 / 619
     - 294 / 170
     - 121
     - 2
   * - eou_lane
     - ``rd_req_ready``
     - in
     - 500
     - 562 / 888
     - 240 / 94
     - 490
     - 72
   * - eou_lane
     - ``wr_req_ready``
     - in
     - 500
     - 316 / 765
     - 250 / 90
     - 252
     - 64
   * - eou_lane
     - ``wr_ready``
     - in
     - 500
     - 194 / 685
     - 222 / 80
     - 179
     - 15
   * - eou_lane
     - ``rd_valid``
     - in
     - 625
     - 563 / 912
     - 166 / 55
     - 293
     - 270
   * - eou_lane
     - ``rd_kind``
     - in
     - 625
     - 812 / 1044
     - 178 / 49
     - 385
     - 427
   * - eou_lane
     - ``rd_data``
     - in
     - 625
     - 655 / 977
     - 118 / 29
     - 225
     - 430
   * - eou_lane
     - ``wr_resp_valid``
     - in
     - 625
     - 470 / 868
     - 205 / 59
     - 378
     - 92
   * - eou_lane
     - ``wr_resp_kind``
     - in
     - 625
     - 759 / 1021
     - 176 / 44
     - 396
     - 363
   * - eou_lane
     - ``stat_flush_done``
     - out
     - 850
     - 609 / 891
     - 226 / 125
     - 200
     - 410
   * - eou_lane
     - ``stat_idle``
     - out
     - 850
     - 539 / 859
     - 244 / 133
     - 209
     - 330
   * - eou_lane
     - ``stat_hit``
     - out
     - 850
     - 192 / 649
     - 238 / 134
     - 207
     - -15
   * - eou_lane
     - ``stat_miss``
     - out
     - 850
     - 186 / 657
     - 261 / 148
     - 200
     - -14
   * - eou_lane
     - ``stat_writeback``
     - out
     - 850
     - 180 / 645
     - 235 / 129
     - 206
     - -25
   * - eou_lane
     - ``stat_update``
     - out
     - 850
     - 136 / 627
     - 206 / 116
     - 194
     - -58
   * - eou_lane
     - ``scan_in``
     - in
     - 625
     - 35 / 305
     - 115 / 40
     - 268
     - -233
   * - eou_lane
     - ``scan_out``
     - out
     - 625
     - 120 / 318
     - 260 / 119
     - 383
     - -263
   * - eou_coalescer
     - ``rst_n``
     - in
     - 625
     - 451 / 863
     - 338 / 126
     - 170
     - 280
   * - eou_coalescer
     - ``grad_valid``
     - in
     - 625
     - 776 / 1035
     - 187 / 40
     - 299
     - 476
   * - eou_coalescer
     - ``grad_data``
     - in
     - 800
     - 347 / 798
     - 116 / 14
     - 137
     - 210
   * - eou_coalescer
     - ``grad_row``
     - in
     - 800
     - 334 / 797
     - 162 / 20
     - 132
     - 202
   * - eou_coalescer
     - ``grad_last``
     - in
     - 800
     - 673 / 980
     - 154 / 17
     - 164
     - 508
   * - eou_coalescer
     - ``grad_last_dup``
     - in
     - 800
     - 417 / 841
     - 192 / 33
     - 140
     - 277
   * - eou_coalescer
     - ``grad_ready``
     - out
     - 750
     - 683 / 914
     - 200 / 117
     - 262
     - 422
   * - eou_coalescer
     - ``hint_valid``
     - out
     - 625
     - 669 / 914
     - 203 / 111
     - 269
     - 399
   * - eou_coalescer
     - ``hint_row``
     - out
     - 625
     - 826 / 1008
     - 90 / 51
     - 333
     - 493
   * - eou_coalescer
     - ``row_valid``
     - out
     - 625
     - 613 / 886
     - 215 / 116
     - 248
     - 365
   * - eou_coalescer
     - ``row_first``
     - out
     - 625
     - 764 / 956
     - 133 / 87
     - 264
     - 501
   * - eou_coalescer
     - ``row_data``
     - out
     - 625
     - 762 / 967
     - 94 / 50
     - 238
     - 525
   * - eou_coalescer
     - ``hint_credit``
     - in
     - 625
     - 645 / 931
     - 132 / 26
     - 179
     - 466
   * - eou_coalescer
     - ``row_credit``
     - in
     - 625
     - 689 / 973
     - 132 / 22
     - 243
     - 446
   * - eou_coalescer
     - ``stat_idle``
     - out
     - 750
     - 829 / 992
     - 169 / 101
     - 282
     - 547
   * - eou_coalescer
     - ``scan_in``
     - in
     - 625
     - 195 / 393
     - 115 / 35
     - 305
     - -110
   * - eou_coalescer
     - ``scan_out``
     - out
     - 625
     - 163 / 365
     - 284 / 134
     - 238
     - -75

No path is timed through ``scan_en`` of eou_lane or ``scan_en`` of
eou_coalescer in the functional mode.


.. flat slack table end
