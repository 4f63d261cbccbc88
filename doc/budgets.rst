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

The top's slice at the west pins (``eou_grad_slice``) registers every beat and
drives it about 110 um along the west channel to the coalescer's west side,
where one 2:1 multiplexer stands before the coalescer's skid buffer. Both
sides have a wire and little logic, so the split is even. ``grad_ready`` of the
coalescer comes from a register, but the top's slice reads it in its own
control logic before its registers, so the top gets 60% of that cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Delay (ps)
     - Left inside (ps)
   * - ``grad_valid``, ``grad_data``, ``grad_row``, ``grad_last``, ``grad_last_dup``
     - in
     - 625
     - 587
   * - ``grad_ready``
     - out
     - 750
     - 462

Lane requests and the memory port
---------------------------------

The lane's read requests, write requests and write beats leave registers. In
the cycle in which the top's request stage takes a request it arbitrates
round-robin over the four lanes and adds the row into the low 32 bits of the
address sum (``eou_request_stage``), after a wire of up to 150 um from a south
lane to the north band. All that logic is the top's, so the top gets 750 ps
and the lane keeps 462 ps for clock-to-Q and its output buffer.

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
     - 750
     - 462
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
one cycle (``eou_counters``), so the top gets 750 ps.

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
     - 750
     - 462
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
