Top level
=========

The top level ``eou`` joins the coalescer and the four lanes and owns everything
that sits between them and the pins: the gradient input slice on the west edge,
one register stage of every coalescer-to-lane link, the AXI4 master on the north
edge, the register block on the south edge, and the clock root. This document
describes how those blocks work and gives the timing rules that a testbench
needs beyond the interface specification, which it does not repeat.

.. list-table:: Blocks of the top
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_clock_root``
     - ``eou_clock_root``
     - Control clock, ``ctrl_phase``, reset synchronizers
   * - ``u_grad_slice``
     - ``eou_grad_slice``
     - Two-entry slice at the west pins
   * - ``g_link[i].u_link_stage``
     - ``eou_link_stage``
     - Channel register stage of the hint and row links of lane ``i``
   * - ``u_axi_read``
     - ``eou_axi_read``
     - AR arbitration and address, R capture and routing
   * - ``u_axi_write``
     - ``eou_axi_write``
     - AW arbitration and address, W order and W channel, B routing
   * - ``u_regs``
     - ``eou_regs``
     - AXI4-Lite slave and the registers on ``clk_ctrl``
   * - ``u_regs_core``
     - ``eou_regs_core``
     - ``clk`` copies of the parameters, flush request, status toward ``u_regs``
   * - ``u_counters``
     - ``eou_counters``
     - The six event counters on ``clk``

Gradient input
--------------

The slice holds two beats. Each entry is written straight from the pins behind a
clock gate of its own, and ``grad_ready`` is a register that is high only when an
entry is certain to be free at the next edge, whatever the coalescer does. The
slice therefore runs at one beat a cycle while the coalescer takes one a cycle,
and a beat reaches the coalescer's input port in the cycle after it was taken.
The beat with ``grad_last`` that is taken at an edge is counted in ``ROWS_IN``
at the next edge.

Hint and row links
------------------

``eou_link_stage`` registers ``hint_valid``, ``hint_row``, ``row_valid``,
``row_first`` and ``row_data`` on their way to the lane, and ``hint_credit`` and
``row_credit`` on their way back. Payload registers load only when their valid is
high. With the partitions' own port registers the hop is three cycles each way,
as the coalescer's credit counts assume.

Memory port
-----------

Both address channels use the same front end (``eou_request_stage``). A
round-robin arbiter picks one lane whose request is valid and was not granted in
the previous cycle, and raises that lane's ready for one cycle. The request taken
on that edge is added at once to the table base, in two parts so that no carry
chain is longer than 33 bits: the low 32 bits of the row address are summed into a
register on the edge the request is taken, and the upper bits are completed from
the stored carry on the way into a three-entry queue whose head register drives
the pins. A request is granted only while fewer than three are between their
grant and their AR or AW transfer, so the queue never overflows and the pin's
ready only reaches the head's clock-gate enable and a few pointer registers.

.. list-table:: Latencies, counted in ``clk`` edges
   :header-rows: 1

   * - From
     - To
     - Edges
   * - Lane request valid, first cycle
     - Lane's ready pulse
     - 1
   * - Request taken
     - AR or AW valid at the pins (empty queue)
     - 1
   * - R beat taken at the pins (edge ``k``)
     - ``rd_valid`` of the lane high from edge
     - ``k + 1``
   * - B response taken at the pins (edge ``k``)
     - ``wr_resp_valid`` of the lane high from edge
     - ``k + 1``

Every R beat is captured next to the north pins and then loaded into the register
stage of the lane that its ``RID[1:0]`` names. The four stages have the same
depth, so every lane sees the same latency, and only the stage of the addressed
lane loads its data. ``m_axi_rready`` and ``m_axi_bready`` are driven by the
memory port's reset synchronizer, so they are high exactly while that
synchronizer reads released.

Write bursts are granted like reads. Each grant also enters the W order, an
eight-entry queue of lane and kind. The lane at the head of the W order owns the
W channel until the beat with ``wr_last``, and the next head's lane gets its
ready in the cycle after, so bursts of different lanes follow each other without
a gap. Beats enter a three-entry W queue whose head drives the pins. A lane's
``wr_ready`` is a register that is high only when the W queue would still have
room for one more beat if ``m_axi_wready`` stayed low. Requests are granted only
while the W order has room, which bounds the write bursts between grant and last
beat to eight.

The first W beat of a burst is shown on the pins only once that burst's AW has
been valid on the pins for at least one cycle. Its AW need not have been
accepted: a master must not wait for ``AWREADY`` before ``WVALID``, so while
``m_axi_awready`` is held low, W beats of bursts whose AW is showing may be
taken before the AW transfer. A memory model must therefore pair W bursts with
AWs in the order the AWs are shown, not in the order they are accepted. Inside a
burst the W queue holds enough beats that ``m_axi_wvalid`` never falls while
``m_axi_wready`` is high.

Register block
--------------

``u_regs`` runs on ``clk_ctrl``. The port takes one write and one read at a time.
``s_axil_awready`` and ``s_axil_wready`` are high again from the edge of a
write's B transfer, and ``s_axil_arready`` from the edge of a read's R transfer. ``STATUS.ERROR`` is set when an error response falls on the edge of a
write that clears it.

RATE, EPSILON and the table bases are copied into ``clk`` registers in the two
``clk`` cycles after any write to them and after power-on. The lanes and the
address front ends read only these copies.

A flush request is held in ``u_regs`` until every lane reports
``stat_flush_done``. ``cfg_flush`` is a ``clk`` copy of the request. The request
is raised toward the lanes only once no lane reports an earlier flush done, so two
flushes in a row are always seen as two separate requests.

The counters count on ``clk`` and the register block reads them as timed paths.
An event that the top samples at edge ``k`` (a lane's ``stat_*`` pulse, a row
taken at the slice, an R beat or B response with ``xRESP[1]`` at the pins) is in
the counter from edge ``k + 1``, so a read includes every event sampled at least
two ``clk`` edges before its AR transfer. A clear written at ``clk_ctrl`` edge
``E`` acts on the counters at ``clk`` edge ``E + 2`` only, and an event counted at
that same edge is lost.

``STATUS.IDLE`` is registered on ``clk``. It needs the partitions' ``stat_idle``
and the top's own registers to be quiet, and it follows the top's registers with
three cycles of delay so that it cannot read 1 while a beat or hint moves from a
top register into a partition. It therefore rises about five ``clk`` cycles
after the last activity.

Clocks and resets
-----------------

``clk_ctrl`` is the output of a clock gate (``u_clock_root/u_ctrl_clock_gate``,
an ``eou_clock_gate``) on ``clk``, whose enable is the divider register. The
gate opens in every second cycle, so ``clk_ctrl`` rises on every second rising
edge of ``clk`` and is high for the first half of that ``clk`` cycle (25% duty
cycle). No logic uses its falling edge. Its rising edges are those of ``clk``
passed through the gate, so in RTL simulation both clocks rise in the same time
step, and a testbench can drive the AXI4-Lite port from ``clk`` edges with
nonblocking assignments. In test mode the gate's test enable is ``test_mode``,
which passes ``clk`` unchanged.

.. list-table:: Clock root objects for the constraints
   :header-rows: 1

   * - Object
     - Name
   * - Generated clock ``clk_ctrl``
     - Pin ``GCLK`` of ``u_clock_root/u_ctrl_clock_gate/u_icg`` (rising edges 1 and 5 of ``clk``, falling edge 2)
   * - Divider registers (no scan, asynchronous reset)
     - ``u_clock_root/divider_run_q``, ``u_clock_root/divider_q``
   * - ``ctrl_phase`` register (scan)
     - ``u_clock_root/ctrl_phase_q``, ORed with ``test_mode`` at the port

The top has two kinds of reset synchronizer, built of flip-flops without scan
and each bypassed in test mode. The asynchronous kind (``eou_reset_sync``)
pulls its output low as soon as its input falls and releases it after two
clock edges, or three for ``u_ctrl_valid_reset_sync``. The clocked kind
(``eou_reset_sync_clocked``) serves the control domain. Its capture flip-flop
on ``clk``, which its input clears at once and the first ``clk`` edge after the
input rises sets again, feeds a sampling stage on ``clk``, and that feeds the
output stage on ``clk_ctrl``. Its output therefore changes only at ``clk_ctrl``
edges: it asserts at the first ``clk_ctrl`` edge after the first ``clk`` edge at
which the input reads low, so the sampling stage has at least one ``clk`` cycle
to settle. A reset that is low across a ``clk`` edge holds the sampling stage
low for at least two ``clk`` cycles, so the output stage sees it also when it
falls and rises between two ``clk_ctrl`` edges. The sampling and output stages
are cleared asynchronously only at power-on, by ``rst_n | ctrl_rst_n``, because
``clk_ctrl`` is stopped then.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Instance in ``u_clock_root``
     - Kind
     - Clock
     - Input
     - Resets
   * - ``u_core_reset_sync``
     - Asynchronous
     - ``clk``
     - ``rst_n``
     - Partitions, links, counters, ``u_regs_core``
   * - ``u_memory_reset_sync``
     - Asynchronous
     - ``clk``
     - ``rst_n``
     - ``u_axi_read``, ``u_axi_write`` and their valid and ready pins
   * - ``u_gradient_reset_sync``
     - Asynchronous
     - ``clk``
     - ``rst_n``
     - ``u_grad_slice`` and ``grad_ready``
   * - ``u_divider_reset_sync``
     - Asynchronous
     - ``clk``
     - ``rst_n | ctrl_rst_n``
     - Divider registers (asynchronously)
   * - ``u_ctrl_reset_sync``
     - Clocked
     - ``clk``, output stage ``clk_ctrl``
     - ``ctrl_rst_n``
     - AXI4-Lite port and its readies, ``FLUSH_DONE``, ``ERROR``, flush
       request
   * - ``u_ctrl_valid_reset_sync``
     - Asynchronous, three stages
     - ``clk_ctrl``
     - ``ctrl_rst_n``
     - Forces ``s_axil_bvalid`` and ``s_axil_rvalid`` low, nothing else
   * - ``u_core_reset_ctrl_sync``
     - Clocked
     - ``clk``, output stage ``clk_ctrl``
     - ``rst_n``
     - Holds the AXI4-Lite readies low during a core reset, from the first
       ``clk_ctrl`` edge after the first ``clk`` edge at which ``rst_n`` reads
       low
   * - ``u_config_reset_sync``
     - Asynchronous
     - ``clk_ctrl``
     - ``rst_n | ctrl_rst_n``
     - RATE, EPSILON and the table bases, and the AXI4-Lite readies after
       power-on

The memory and gradient ports have synchronizers of their own, placed at their
pins, because each port's ready and valid outputs are ANDed with its
synchronizer's output. That makes them fall as soon as ``rst_n`` asserts, over a
short path from a nearby flip-flop. The three synchronizers of ``rst_n`` on
``clk`` are equal on purpose and must not be merged by synthesis. They may
release one cycle apart, which is harmless because no transfer between their
regions can be pending while ``rst_n`` holds.

The control domain takes both resets through clocked synchronizers, because much
of it keeps running through a reset: the whole domain under ``rst_n`` alone, and
``RATE``, ``EPSILON``, the two table bases and the core's copies of them under
``ctrl_rst_n`` alone. An asynchronous assertion between two ``clk_ctrl`` edges
could reach such a register, or a clock-gate enable such as the one that loads
the configuration registers, inside its setup window and leave a write half
done. The AXI4-Lite handshake outputs must also change only at ``clk_ctrl``
edges while the AXI4-Lite master is out of reset. With the clocked synchronizers
every internal use of either reset in the control domain changes only at
``clk_ctrl`` edges, so a write or read taken at the edge where a reset arrives
either happens whole or does not happen. In exchange the AXI4-Lite readies fall
only at the first ``clk_ctrl`` edge after the first ``clk`` edge at which the
reset input reads low, and a transfer taken up to then completes (Interface
specification, Clocks and resets). Because the sampling stage runs on ``clk``,
that edge comes no later than the first ``clk_ctrl`` edge after a pulse that
falls and rises between two ``clk_ctrl`` edges, so the readies are low at the
next edge, the first at which a master that the pulse has reset can be taken.
The ready registers are set while either synchronizer reads asserted, so the
readies rise at the edge where it releases, the second ``clk_ctrl`` edge after
the reset input rises, and the port takes a transfer at the third (one edge
later each when the input rises within the recovery time before a ``clk_ctrl``
edge). ``u_ctrl_valid_reset_sync`` keeps the asynchronous assertion for
``s_axil_bvalid`` and ``s_axil_rvalid`` alone, which may fall at any time
because ``ctrl_rst_n`` also resets the AXI4-Lite master. It releases at the
third ``clk_ctrl`` edge after ``ctrl_rst_n`` rises, at least one edge after the
response registers have been cleared, so no response from before the reset is
let through.

The OR of the two resets, ``rst_n | ctrl_rst_n``, is the input of the divider's
synchronizer and of ``u_config_reset_sync``, and the asynchronous clear of the
sampling and output stages of the two clocked synchronizers. It is low only while both resets are asserted, so the
divider is held at power-on only. After it starts, ``u_config_reset_sync`` still
reads asserted for two ``clk_ctrl`` edges, which reset the configuration
registers. Its output also holds the AXI4-Lite readies low, because the sampling
stages of the clocked synchronizers run on ``clk`` while ``clk_ctrl`` is stopped
and can read released at its first edge. When the later of the two resets rises
before that edge, the readies therefore rise at the second ``clk_ctrl`` edge,
at which the configuration registers take their reset values, and the port takes
a transfer at the third, where ``u_ctrl_valid_reset_sync`` releases. A reset
that rises after ``clk_ctrl`` has started gives the edges above. The two resets must not change in opposite directions within a few
hundred picoseconds of each other, or the OR can pulse low and repeat the
power-on reset.

After power-on the divider starts two ``clk`` edges after its synchronizer
releases, and ``clk_ctrl`` first rises one edge later. ``ctrl_phase`` is low
from the first ``clk`` edge after the divider is held.

In RTL simulation an asynchronous synchronizer clears on a falling edge of its
reset input or on a clock edge while that input is low, and a clocked one on a
falling edge of ``rst_n | ctrl_rst_n`` or at the first ``clk_ctrl`` edge after
the first ``clk`` edge at which its input is low. ``clk_ctrl`` does not run while both resets are asserted, so a
testbench must give both resets a falling edge at power-on (start them at 1 or
X, not at 0 by a declaration's initial value), or the control domain stays
unknown.

Size
----

Synthesis at the slow corner with the partitions as black boxes gives 7,729 cells
for the top's own logic, of which 2,730 are flip-flops and 37 are clock gates.

.. list-table:: Flip-flops of the RTL by group
   :header-rows: 1

   * - Group
     - Flip-flops
   * - R capture and the four lane stages
     - 653
   * - W queue, W order and B routing
     - 452
   * - AR and AW front ends and queues
     - 410
   * - Link stages
     - 404
   * - Registers, their ``clk`` copies and the AXI4-Lite port
     - 393
   * - Gradient slice
     - 203
   * - Counters
     - 192
   * - Clock root
     - 22
