Release 1.2: SLVERR outside the register map, in metal
======================================================

This document records how release 1.2 was made. Its stage, patches and base
check ran on release 1.1's routed top. From release 2.0 on the change is part
of the RTL and the bench, so the layouts no longer need them. They are kept in
``eco/release-1.2`` and ``tools/eco-release-1.2``, outside the build and CI,
and run at commit ``4c22edc`` from the paths that this document names.

Release 1.2 changes one behaviour of the top. A register access whose word
offset lies outside the map (byte offsets ``0x38`` to ``0xFC``) gets SLVERR
(``2'b10``) on its R or B response, and every access inside the map still gets
OKAY. The rule and its ordering cases are in the interface document (Register
port). The change comes after release 1.1's base layers are fixed, so we make it
as a metal-only ECO on release 1.1's routed top, with the spare cells that the
floorplan document (Spare cells) placed for this purpose. The partitions do not
change.

How it is built
---------------

Release 1.1 stays buildable as it is. ``rtl/``, ``tb/`` and every script that
builds release 1.1 are left alone, so ``make`` rebuilds release 1.1's databases
exactly. The ECO then runs on top of them:

#. ``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``designs/`` to
   ``build/eou_eco/src`` and applies the patches in ``eco/`` in order. The RTL
   patch adds the two response registers to ``eou_regs``, and the bench patch
   adds the tests (Tests, below). The reference model covers only the arithmetic and the
   tables, not the register port, so it has no patch.
   ``build/eou_eco/eou.json`` describes the patched design.
#. The patched RTL is synthesized as the top always is. This netlist is what
   equivalence compares the changed layout with.
#. Before anything is changed, the build checks that the top is release 1.1's
   and stops if it is not. ``eco/release-1.1-top.txt`` holds the SHA-256 of
   release 1.1's DEF and a digest of its GDS. The GDS writer stamps the time of
   writing into the library and into every structure, so the same layout
   written on another day has another file checksum (release 1.1's own GDS file
   had ``40c9a7e0...``). ``scripts/gds_digest.py`` therefore hashes the GDS with
   those dates cleared. Streamed again from release 1.1's DEF, the GDS had a new
   file checksum and the same digest, and the check fails when the ECO's own
   GDS or DEF stands in for the base.
#. ``flow/eou/eco.tcl`` runs as a layout stage of its own on
   ``build/eou/layout/5_finish.odb``. It writes ``build/eou_eco/layout/6_eco.odb``
   and, in ``build/eou_eco/final``, the DEF, GDS, netlist, SPEF and the list of
   spares used, which the spare check reads. The top's views are then written from that database.
#. ``signoff/eou_eco.toml`` signs the result off against the same locked
   limits, with a ``[frozen]`` table and goals of its own. The project's checks
   run on it again, through ``make checks-eco``.

``make signoff`` does all of this after release 1.1's own sign-off.

The logic
---------

We register both responses, so each response bit comes straight from a flop
and holds while its valid waits. The RTL patch adds two registers to
``eou_regs``:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Loaded
     - Drives
   * - ``write_error_q``
     - ``clk_ctrl``
     - on an AW transfer, with ``s_axil_awaddr[7:2] > 0x0D``
     - ``s_axil_bresp[1]``
   * - ``read_error_q``
     - the read data register's gated clock, which runs on an AR transfer
     - with ``s_axil_araddr[7:2] > 0x0D``
     - ``s_axil_rresp[1]``

Taking the write bit at the AW transfer covers every order of AW and W. The
port accepts no new AW while a write waits for its W or while B waits for
``s_axil_bready``, so the bit cannot change under a pending response. The read
bit sits beside ``s_axil_rdata`` on its gated clock and follows the same rule.
Neither register is reset, like the read data. Both ``xRESP[0]`` bits stay tied
low.

"Outside the map" is ``a[7] | a[6] | a[5] & a[4] & a[3]`` on address bits 7 to
3, which marks word offsets ``0x0E`` to ``0x3F``.

The gate-level patch
--------------------

The kit's scan flop (``SDFHx1``) has only a ``QN`` output, so each flop stores
the complement of its response bit on ``D``. ``aw_taken`` is built from the
port's own nets (``s_axil_awvalid`` after its input buffer and the net that
drives the ``s_axil_awready`` buffer), so no net inside the register block is
tapped.

.. list-table::
   :header-rows: 1

   * - Net
     - Cell
     - Function
   * - ``eco_write_outside_high_n``
     - NOR2
     - ``!(awaddr[7] | awaddr[6])``
   * - ``eco_write_outside_low_n``
     - NAND3
     - ``!(awaddr[5] & awaddr[4] & awaddr[3])``
   * - ``eco_write_outside``
     - NAND2
     - the write address lies outside the map
   * - ``eco_write_taken_n``
     - NAND2
     - ``!(awvalid & awready)``
   * - ``eco_write_taken``
     - INV
     - the AW transfer
   * - ``eco_write_next``
     - AO22
     - ``taken ? outside : error``, the multiplexer that holds the bit
   * - ``eco_write_next_n``
     - INV
     - ``D`` of the write flop
   * - ``eco_write_error``
     - SDFH
     - ``QN``, to the ``s_axil_bresp[1]`` buffer and back to the AO22
   * - ``eco_read_outside_high_n``, ``_low_n``, ``eco_read_outside``
     - NOR2, NAND3, NAND2
     - the same decode on ``araddr[7:3]``
   * - ``eco_read_inside``
     - INV
     - ``D`` of the read flop
   * - ``eco_read_error``
     - SDFH
     - ``QN``, to the ``s_axil_rresp[1]`` buffer

That is 13 spares: 2 NOR2, 2 NAND3, 3 NAND2, 3 INVx1, 1 AO22 and 2 SDFH. One
cluster holds a single NAND3, so the patch needs two clusters. The existing
``BUFx2`` cells that drive ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` stay as
the port buffers, and only their inputs move from the low tie net to the flops.

Which spares
------------

The script finds everything by query. Each half of the patch has an anchor, the
mean position of the cells it connects to. For the write half these are the
``awaddr`` input buffers, the drivers of ``awvalid`` and ``awready``, the
``s_axil_bresp[1]`` buffer and the six write address registers. For the read
half they are the ``araddr`` input buffers, the ``s_axil_rresp[1]`` buffer and
the first read data register. Each half takes its gates from the cluster nearest its anchor that
still has a free spare of every master that it needs, and its flop from the
nearest cluster with a free flop. A spare's old nets lose their wires, so a
spare whose old nets reach above M5 is passed over. On release 1.1's top this
gives:

* the write half, gates and flop, from the clock root's cluster ``root0``
  (13.7 um from its anchor);
* the read gates from the register block's cluster ``regs0`` (29.5 um), since
  after the write half ``root0`` has no NAND3, NAND2 or INVx1 left;
* the read flop from ``root0`` (27.5 um). ``regs0``'s flops sit on a leaf of the
  top's register tree that is routed on M6 and M7, and moving them would reroute
  that leaf on the clock trunk's layers.

Both clusters lie in the top's south band, beside the register block and the
port's pins on the south edge. After the change ``root0`` has 11 of its 20
cells left (one AO22, but no NAND3, NAND2, INVx1 or flop), ``regs0`` 16, and the
top 227 of 240.

Clocks and scan
---------------

A spare flop sits on a leaf of the top's register tree (``clk``). The script
moves each flop's clock pin by metal:

* the write flop onto the ``clk_ctrl`` leaf of the nearest write address
  register that has a chain link to join;
* the read flop onto the read data register's gated clock, the output of
  ``u_regs.u_read_gate``.

Each leaf gains one sink, and the register-tree leaf ``root0`` hangs on loses
two. In shift mode both ``clk_ctrl`` gates are open, so the flops shift with
their neighbours.

Each flop joins a scan chain of ``clk_ctrl`` by metal. The script takes the
nearest register on the flop's new clock net whose scan output feeds exactly
one scan input, and whose output and scan enable nets are routed at M5 and
below. The flop's ``SI`` moves onto that register's output net, its ``SE`` onto
that register's scan enable, and the next register's ``SI`` onto the flop's
``QN``. On release 1.1's top both flops land in the same chain, which grows by
two cells::

    u_regs.s_axil_rdata[4] -> read flop -> u_regs.aw_address_q[0] -> write flop -> u_regs.w_data_q[25]

The scan shift simulation (``make checks-eco``) shifts through every chain at
its new length.

Nets and layers
---------------

Every net whose pins change is routed again. A net that loses pins loses its
whole wire, because a branch left on a pin that another net now owns would
short it. The others keep their wires and gain branches. On release 1.1's top
the change touches 35 nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Wire
   * - New nets of the write half
     - 8
     - new
   * - New nets of the read half
     - 5
     - new
   * - ``awaddr[7:3]``, ``awvalid``, the ``awready`` driver net
     - 7
     - kept, a branch added
   * - ``araddr[7:3]``
     - 5
     - kept, a branch added
   * - ``clk_ctrl`` leaf of the write flop, read data gated clock
     - 2
     - kept, a branch added
   * - The register-tree leaf that both flops leave
     - 1
     - rerouted whole
   * - Outputs of the two chain predecessors
     - 2
     - rerouted whole
   * - Scan enable of both predecessors
     - 1
     - kept, a branch added
   * - Tie nets of the spares used (two in ``root0``, one in ``regs0``)
     - 3
     - rerouted whole
   * - The low tie net of the two response buffers
     - 1
     - rerouted whole

``nets_rerouted`` in ``signoff/eou_eco.toml`` is held to 35. A spare buffer
added for timing would add one net, and the goal would then be 36.

M8 and M9 carry power, and M6 and M7 the clock trunk and the tree's upper
levels. The change needs none of them. Its nets, the three clock nets among
them, are held to M2 to M5 by the router's own step for single nets. The script
stops if one of them already has wire above M5 before the route, since the
reroute would then touch M6 or M7, and again if one has any after it. While the router works,
every other net's wiring is fixed, so the router neither moves neighbours nor
returns to the twelve markers that release 1.1's routing left at the
partitions' edges. The routing blockages over the partitions are put back for
the route, as in the routing stage. The frozen table keeps M6 to M9 and the
vias V5 to V8, with no exception, and with ``placement`` and ``base_layers``
it holds every cell of release 1.1 to its master and place, fill included. The
change itself needs M1 to M5 and their vias, for pin access and its new
wires, so those layers are not frozen. The kit has no antenna rules, so the
route inserts no diodes; any cell that it added would fail ``cells_added``.

Cost
----

A trial on release 1.1's database (commit da1ee67's script, with the same
spares, clocks and chain links) gave the following. The 35 nets grow from 241
to 643 um of wire. Most of the growth is on the read half, whose gates and flop
sit 38 um apart and whose response buffer is on the south edge, and on the
address and handshake nets that reach the clusters. The flow's own timing on
the extracted top was unchanged at +17.5 ps setup and +5.2 ps hold. The new
paths with the least margin are:

* hold from ``s_axil_araddr[5]`` to the read flop, +7.2 ps at the fast corner:
  the input has no minimum delay, and the read clock comes late through its
  gate;
* setup on ``s_axil_awready``, whose driver net now also feeds the AW
  handshake NAND2;
* the three clock nets that change. The read data's gated clock gains a branch
  of about 18 um to the read flop, which loads the gate's output and comes
  later at all 32 read data registers, so the hold of the ``araddr`` paths into
  them shrinks too. The ``clk_ctrl`` leaf gains a branch, and the register-tree
  leaf that the flops leave is routed again whole, which moves the arrival at
  its remaining sinks;
* the two chain predecessors' outputs, routed again whole. One of them is the
  read data register behind ``s_axil_rdata[4]``, on a port path.

The top's hold slack was +5.0 ps at release 1.1's sign-off, the thinnest in
the design. Sign-off times every path of the changed top at both corners and in
both modes, and flat timing and the clock check (``make checks-eco``) give the
hold and the clock arrivals across the partitions. A hold miss on a new path
takes a spare buffer in front of its flop. One on an existing path into a
changed clock net takes a spare buffer on that path's data side, since the
clock net cannot move.

In the release build the top's hold slack stayed at +5.1 ps at its sign-off and
in flat timing, and no buffer was needed. Setup lost 0.9 ps at the top's
sign-off (+29.1 to +28.2 ps) and 27 ps on the ``s_axil_awready`` path in flat
timing (+55.3 to +28.2 ps), which is now the top's worst: the net that drives
that port's buffer now also reaches the handshake NAND2 in ``root0``. Taking
the AW transfer from the net that synthesis makes inside the register block
would leave the port alone, at the price of finding that net inside the block
rather than from the port. The run record of release 1.2 has the other
figures.

Tests
-----

The bench patch checks the response on every edge at which its valid is high,
with a read outside the map returning zero data, in all twelve runs. The
register run adds:

* a read of every word offset from ``0x38`` to ``0xFC``, and ``0x37``, ``0x3B``
  and ``0xFF`` with address bits 1:0 set;
* a write of all ones to every read-only register and every offset outside the
  map, then every register read back;
* B and R held back six edges by ``bready`` and ``rready`` at ``0x00``,
  ``0x04``, ``0x08``, ``0x34``, ``0x38``, ``0x3C``, ``0x40``, ``0x80`` and
  ``0xFC``, with the response and data checked on every edge;
* AW before, after and with W, eight writes of each, alternating inside and
  outside the map, each beside a read of the other kind, with the address
  lines driven to an address on the other side of ``0x38`` whenever their valid
  is low;
* a write and a read on one edge, both ways round, one inside and one outside;
* 48 random writes paired with reads across the whole address space;
* writes of all ones outside the map with counters and ``ERROR`` set, which
  must leave them as they were.

The core reset run adds an AW taken just before a core reset with its W after
it, inside and outside the map, and the control reset run drops a read outside
the map and checks the next read. ``make eco-bench-on-base`` applies the bench
patch alone to release 1.1's RTL, where the register run must fail: it stops at
the bench's error limit on ``register read of 38: response 00``.

What the change leaves open
---------------------------

* ``write_error_q`` and ``read_error_q`` have no reset, like the read data, so
  ``s_axil_bresp`` and ``s_axil_rresp`` are unknown in four-state simulation
  until the first write or read. The interface allows this, since the
  responses count only while their valid is high, and the four-state check
  covers only the valid and ready outputs.
* The patch adds load to the net that drives ``s_axil_awready``, which took
  27 ps of that port path's flat setup slack (Cost).
