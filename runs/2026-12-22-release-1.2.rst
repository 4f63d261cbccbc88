Release 1.2 build
=================

Release 1.2 was built from a fresh clone of commit 8425e68 beside the project's
locked limits, with an empty build folder, on 15 cores::

   make -j2 signoff THREADS=8 LAYOUT_THREADS=6 SYNTH_THREADS=4 CHECK_THREADS=4

It took 110 minutes (02:22 to 04:12 UTC). It rebuilt release 1.1 at every
level, confirmed the top against release 1.1's record, applied the change
(``flow/eou/eco.tcl``) and wrote the changed top's views, ran the sign-off
command on ``eou_lane``, ``eou_coalescer``, ``eou`` (release 1.1's top) and
``eou_eco`` (the changed top), each in one whole run with ``--record``, and
then ``make checks`` and ``make checks-eco``::

   eco: base is release 1.1's top, GDS digest ef3b77e6c7636b8a89da1df308e67fb4039df2b937ca2f8b4c170628244ddbd0, DEF d785072e9b2921a247e4783ca48099876f79cf067233e8557c75e081100a8deb
   SIGNOFF PASS eou_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou_coalescer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eou: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eou_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks: 20 passed, 0 failed
   scan_shift: spare flops on a chain, such as spare_root0_sdfhx1_0, spare_root0_sdfhx1_1
   scan_shift eou: MISS
   checks: 8 passed, 1 failed

Release 1.1 came back exactly: the top's DEF and the digest of its GDS equal
release 1.1's, and so do both partitions' DEFs and GDS digests. Only the GDS
files' own checksums differ, by the write dates that the GDS writer stamps in
(top ``660099df...`` against release 1.1's ``40c9a7e0...``).

One project check missed, and ``make signoff`` ended with status 2. The scan
shift simulation itself passed through all 24 chains at their new lengths
(chain 0 now 678 flops, ``failing 0``), but the check's own rule that no spare
flop sits on a chain did not yet know the two spares that the change put on a
chain on purpose. Commit 85b43e0 gave the scan check the change's list of used
spares, as the spare check already had, and ``make checks-eco`` ran again in
the same clone on the same build::

   2 spare flops used by a change, held as scan flops: spare_root0_sdfhx1_0, spare_root0_sdfhx1_1
   FIGURE eou scan_chains 24 flops 34537 longest 1766 shortest 677 failing 0
   scan_shift eou: PASS
   checks: 9 passed, 0 failed

The same check without the list is the miss above, so it is seen to fail when
used spares are not named. The commits from 8425e68 to 85b43e0 change only
documents, ``.ci/run``, the picture script and that check.

``signoff run signoff/NAME.toml --release`` then ran on the same layouts, the
partitions with ``-j 3`` while ``make checks-eco`` ran and the two tops with
``-j 6`` each, comparing their figures with ``runs/signoff.csv`` (``record``)::

   SIGNOFF PASS eou_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou_coalescer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eou: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS eou_eco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed in each, and ``record`` compared 17, 17, 19 and 19 figures
with the rows that the build wrote, all within their tolerances.

``make handoff`` gathered 33 files: the partitions' views and the changed top's
(GDS, abstract LEF, Liberty at slow, typical and fast, routed netlist, SPEF of
the slow and fast corners, both modes' SDC), with the verdicts ``eou_lane
eou_lane PASS``, ``eou_coalescer eou_coalescer PASS`` and ``eou eou_eco PASS``.
Its commit file names the full commit of the clone and the one tracked file
that the build changed::

   commit 85b43e0b7410e99da41df8ef1a9d2490e4cdbbc5
   changed by the build: runs/signoff.csv

The GDS checksums (SHA-256) and, for the top, the digest without write dates::

   a4a3be7ebd7fbc208f88422b0fdc109d25bfdb7e5894d6b71870d81ce7a85d44  eou_lane/eou_lane.gds
   5206660c03f1b6ce40d49a2eed878a43a01a9b53e50526a2b7ef4a3f956e8f24  eou_coalescer/eou_coalescer.gds
   6c74434e130ea72b3635a0174e37caa736ac7cad82df0278811626cbfde00e1e  eou/eou.gds
   4ab7f1542515ef431643f0bee95a95efa5e5a4e5de5f2a13f667d2ab06e0773d  eou/eou.gds, write dates cleared

``make picture-eco`` drew ``doc/images/eou_eco_spares.png`` and ``make reports
CHECKS_DIR=build/checks-eco`` wrote the tables of the budget and clock tree
documents and the excerpts ``runs/2026-12-22-release-1.2-flat-timing-eou.rst``
and ``runs/2026-12-22-release-1.2-clock-taps-eou.rst`` (renamed from the dated
names that the script gives) from the changed top.

The change
----------

The stage took the write half's gates and flop from the clock root's cluster
``root0`` and the read half's gates from the register block's cluster
``regs0``, with the read flop from ``root0``; ``regs0``'s flops were passed
over because their old clock leaf is routed on M6 and M7. The 13 spares::

   spare_regs0_invx1_0 spare_regs0_nand2x1_0 spare_regs0_nand3x1_0 spare_regs0_nor2x1_0
   spare_root0_ao22x1_0 spare_root0_invx1_0 spare_root0_invx1_1 spare_root0_nand2x1_0
   spare_root0_nand2x1_1 spare_root0_nand3x1_0 spare_root0_nor2x1_0 spare_root0_sdfhx1_0
   spare_root0_sdfhx1_1

Both flops joined one chain of ``clk_ctrl``::

   eco: scan u_regs.aw_address_q\[0\]$_DFFE_PP_ -> spare_root0_sdfhx1_0 -> u_regs.w_data_q\[25\]$_DFFE_PP_
   eco: scan u_regs.s_axil_rdata\[4\]$_DFF_P_ -> spare_root0_sdfhx1_1 -> u_regs.aw_address_q\[0\]$_DFFE_PP_

35 nets changed, 7 of them routed whole, with 14,058 other nets fixed. The
route took 2 seconds and left the 12 markers of release 1.1's routing, all at
the partitions' edges and none on a changed net. The changed nets grew from
241 to 643 um of wire (341,160 to 341,562 um at the top). The DEF equals that
of a trial of the same script on release 1.1's own build. Sign-off's frozen
check and goals::

   frozen: ports, pins, pin_order, outline, placement, base_layers: 0 changes
           layer/M6, M7, M8, M9, V5, V6, V7, V8: 0 changes
   goals:  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
           nets_rerouted 35 (at most 35)

``make equiv-eco`` (commit ddca294, run afterwards on this build) proved the
changed top's netlist equal to the patched RTL with the team's checker, the
partitions compared at their pins, ``scan_en`` held at 0 and the control rule
off; release 1.1's top netlist against the same RTL gave ``Found difference for
PO: s_axil_rresp[1]`` (``tools/logs/2026-12-22-equiv-eco.txt``). Sign-off's
``equiv`` proved all 2,725 registers' next states and 323 outputs of the
changed top equal to the synthesized patched RTL, and ``rtl`` compared it with
the patched RTL. ``bench`` and ``gatesim`` passed all twelve runs of the
patched bench, on the synthesized netlist and on the changed top's netlist from
three random starts and from all ones. The patched bench fails on release 1.1's
RTL (``make eco-bench-on-base``, at ``register read of 38: response 00``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - 1.1 (rebuilt here)
     - 1.2
   * - Placed cells, spare cells used
     - 12,668, 0 of 240
     - 12,668, 13 of 240
   * - Setup slack at its sign-off, SS
     - +29.1 ps
     - +28.2 ps (``rst_n`` to ``s_axil_awready``)
   * - Hold slack at its sign-off, FF
     - +5.0 ps
     - +5.1 ps
   * - Flat setup, slow, functional
     - +37.4 ps
     - +28.2 ps (``rst_n`` to ``s_axil_awready``)
   * - Flat hold, fast, functional and shift
     - +5.0, +7.6 ps
     - +5.1, +7.6 ps
   * - ``clk_ctrl`` skew, flat, slow and fast
     - 4.3, 4.7 ps (241 flops)
     - 6.8, 6.1 ps (243 flops)
   * - ``clk_ctrl`` port register skew at sign-off, SS
     - 2.8 ps
     - 4.6 ps (``spare_root0_sdfhx1_0`` the latest)
   * - ``clk`` insertion and skew, flat, slow
     - 462.5, 89.2 ps
     - 462.5, 89.2 ps
   * - Power at the workload, typical corner, all levels
     - 151.4 mW
     - 151.4 mW
   * - Static IR drop, worst rail
     - 1.81%
     - 1.81%
   * - Least side of a partition port, flat, scan aside
     - top +56 ps, partition +87 ps
     - top +56 ps, partition +87 ps
   * - Scan chains, flops on them
     - 24, 34,535
     - 24, 34,537
   * - Mutants, coverage of lines and branches
     - 26 of 30, 19 of 20; 99.7%, 99.7%
     - 26 of 30, 19 of 20; 99.7%, 99.7%

The top's hold slack did not move. Setup at the top lost 0.9 ps at its own
sign-off and 9.2 ps in flat timing, on the path from ``rst_n`` through the
port's ready gating to ``s_axil_awready``: the net that drives the
``s_axil_awready`` buffer now also reaches the AW handshake NAND2 in ``root0``,
28 um away (port-to-port group in flat timing, +55.3 to +28.2 ps). Tapping the
register block's own AW transfer net, which synthesis makes, would leave that
port alone, at the price of finding that net inside the block rather than from
the port.

``make ci`` passed 14 of 14 steps in 522 seconds in a fresh clone with an
empty home folder at 6cb59af, which holds 8425e68 with documents and
``.ci/run``, and again in 409 seconds at 7caf76d, the commit that records this
build; it was not run at 8425e68 itself.
