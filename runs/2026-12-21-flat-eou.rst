Flat timing and clock tree of the top
=====================================

``make checks`` timed the routed top with its five partitions flat, from each
level's routed netlist and the parasitics that its sign-off run extracted (the
partitions' signed-off runs and the top's fourth run), with ``read_spef -path`` for each partition instance. Paths through the
SRAMs rest on their typical-only view derated by 10%, so these figures are
estimates. Every check passed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Violations
   * - func, slow
     - +44.7 ps
     - +25.4 ps
     - 0
   * - func, fast
     - +149.4 ps
     - +5.1 ps
     - 0
   * - shift, slow
     - +3.81 ns
     - +31.0 ps
     - 0
   * - shift, fast
     - +3.90 ns
     - +8.4 ps
     - 0

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Slow
     - Fast
     - Limit
   * - Spread of the five tap arrivals
     - 13.8 ps
     - 11.0 ps
     - 20 ps
   * - Insertion to any flip-flop, ``clk``
     - 451.6 ps
     - 308.7 ps
     - 595 ps
   * - Insertion to any flip-flop, ``clk_ctrl``
     - 390.2 ps
     - 233.8 ps
     - 714 ps
   * - Skew, ``clk``
     - 72.8 ps
     - 83.6 ps
     - 100 ps
   * - Skew, ``clk_ctrl``
     - 4.7 ps
     - 5.4 ps
     - 100 ps

The scan-shift check shifted a pattern through all 24 chains of the top
(34,535 flip-flops, the longest chain 1,766) and saw it at every ``scan_out``.
The fast-corner hold slack of 5.1 ps is the closest figure. Lines from the
reports follow.

Func, slow::

   
   FLAT setup mode func corner slow wns_ns 0.0447 tns_ns 0.0000 violations 0
   FLAT hold mode func corner slow wns_ns 0.0254 tns_ns 0.0000 violations 0
   FLAT annotation mode func corner slow unannotated_drivers 0

Func, fast::

   
   FLAT setup mode func corner fast wns_ns 0.1494 tns_ns 0.0000 violations 0
   FLAT hold mode func corner fast wns_ns 0.0051 tns_ns 0.0000 violations 0
   FLAT annotation mode func corner fast unannotated_drivers 0

Worst setup endpoints of clk, func, slow::

   Endpoint                                Delay    Delay    Slack
   ---------------------------------------------------------------
   u_coalescer/u_sumsq.u_partial.s3_lead_zeros[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1583.825 1539.100   44.725 (MET)

Worst hold endpoints of clk, func, fast::

   Endpoint                                Delay    Delay    Slack
   ---------------------------------------------------------------
   u_regs_core.flush_all_done$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  242.590  247.650    5.060 (MET)

Tap arrivals::

   clock taps slow: u_coalescer 185.9, u_lane0 174.3, u_lane1 179.5, u_lane2 172.1, u_lane3 172.7
   clock taps fast: u_coalescer 140.3, u_lane0 130.9, u_lane1 135.2, u_lane2 129.3, u_lane3 130.1
