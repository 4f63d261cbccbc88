.. written by scripts/timing_tables.py (make reports), not by hand

Flat timing by path group, commit 62c2677
=========================================

``make check-flat-timing`` timed the routed top with its partitions flat, from
the netlists and parasitics of each level's sign-off run at commit ``62c2677``,
on 2026-12-21. A group is named by where its paths start and end: a port of the
top, a cell of the top, or a partition instance. Figures are the worst slack in
ps. An asterisk marks a path that starts or ends at an SRAM macro, whose
typical-only view makes the figure an estimate.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``port_to_port``
     - 62.8
     - 149.4
     - no path
     - no path
   * - ``top``
     - 48.7
     - 190.5
     - 25.4
     - 5.1
   * - ``port_to_partition``
     - 139.5
     - 358.5
     - 96.2
     - 31.5
   * - ``partition_to_port``
     - 91.9
     - 344.6
     - 184.7
     - 83.3
   * - ``top_to_partition``
     - 239.0
     - 704.4
     - 137.1
     - 25.7
   * - ``partition_to_top``
     - 137.9
     - 612.3
     - 54.2
     - 32.4
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 49.1
     - 561.6
     - 27.1
     - 9.0
   * - ``inside_u_lane1``
     - 49.1
     - 561.6
     - 27.1
     - 9.0
   * - ``inside_u_lane2``
     - 49.1
     - 561.6
     - 27.1
     - 9.0
   * - ``inside_u_lane3``
     - 49.1
     - 561.6
     - 27.1
     - 9.0
   * - ``inside_u_coalescer``
     - 44.7
     - 567.6
     - 26.8
     - 10.3

Shift mode
----------

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``port_to_port``
     - 3811.0
     - 3896.7
     - no path
     - no path
   * - ``top``
     - 4238.2
     - 4611.2
     - 31.1
     - 8.4
   * - ``port_to_partition``
     - 4205.1
     - 4585.0
     - 114.5
     - 36.0
   * - ``partition_to_port``
     - 6964.6
     - 7223.5
     - 263.1
     - 135.4
   * - ``top_to_partition``
     - 8998.6
     - 9456.0
     - 149.9
     - 37.7
   * - ``partition_to_top``
     - 8887.9
     - 9370.5
     - 97.1
     - 52.6
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 8799.1
     - 9332.6
     - 37.3
     - 10.3
   * - ``inside_u_lane1``
     - 8799.1
     - 9332.6
     - 37.3
     - 10.3
   * - ``inside_u_lane2``
     - 8799.1
     - 9332.6
     - 37.3
     - 10.3
   * - ``inside_u_lane3``
     - 8799.1
     - 9332.6
     - 37.3
     - 10.3
   * - ``inside_u_coalescer``
     - 8794.7
     - 9317.6
     - 31.0
     - 10.3

No path was found in ``partition_to_partition`` in any mode or corner.
Unconstrained paths belong to no group.

Summary lines of the four reports::

   FLAT setup mode func corner slow wns_ns 0.0447 tns_ns 0.0000 violations 0
   FLAT hold mode func corner slow wns_ns 0.0254 tns_ns 0.0000 violations 0
   FLAT setup mode func corner fast wns_ns 0.1494 tns_ns 0.0000 violations 0
   FLAT hold mode func corner fast wns_ns 0.0051 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner slow wns_ns 3.8110 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner slow wns_ns 0.0310 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner fast wns_ns 3.8967 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner fast wns_ns 0.0084 tns_ns 0.0000 violations 0

Worst setup path of each group in the functional mode at the slow corner, and
worst hold path at the fast corner::

   slow setup port_to_port 62.8 from rst_n to s_axil_awready
   slow setup top 48.7 from m_axi_wready to u_axi_write.aw_ahead_q[3]$_DFF_P_/D
   slow setup port_to_partition 139.5 from scan_in[11] to u_lane0/u_update.g_write_entry[2].g_element[2].value[23]$_DFF_P_/SI
   slow setup partition_to_port 91.9 from u_lane3/u_tags.pin[14][2]$_SDFFE_PP0P_/QN to scan_out[23]
   slow setup top_to_partition 239.0 from u_axi_write.wr_ready[2]$_DFF_P_/QN to u_lane2/u_evict.g_buffer[1].beat[87]$_DFF_P_/D
   slow setup partition_to_top 137.9 from u_lane0/u_evict.buffer_last[0]$_SDFFE_PP0P_/QN to u_axi_write.wr_ready[3]$_DFF_P_/D
   slow setup inside_u_lane0 49.1 from u_lane0/u_update.u_weight_update.u_mul.s3_round_up$_DFF_P_/QN to u_lane0/u_update.u_weight_update.u_mul.product[30]$_DFF_P_/D
   slow setup inside_u_lane1 49.1 from u_lane1/u_update.u_weight_update.u_mul.s3_round_up$_DFF_P_/QN to u_lane1/u_update.u_weight_update.u_mul.product[30]$_DFF_P_/D
   slow setup inside_u_lane2 49.1 from u_lane2/u_update.u_weight_update.u_mul.s3_round_up$_DFF_P_/QN to u_lane2/u_update.u_weight_update.u_mul.product[30]$_DFF_P_/D
   slow setup inside_u_lane3 49.1 from u_lane3/u_update.u_weight_update.u_mul.s3_round_up$_DFF_P_/QN to u_lane3/u_update.u_weight_update.u_mul.product[30]$_DFF_P_/D
   slow setup inside_u_coalescer 44.7 from u_coalescer/u_sumsq.u_partial.s2_small_aligned[1]$_DFF_P_/QN to u_coalescer/u_sumsq.u_partial.s3_lead_zeros[3]$_DFF_P_/D
   fast hold top 5.1 from u_regs_core.cfg_eps[2]$_DFF_P_/QN to u_regs_core.flush_all_done$_DFF_P_/SI
   fast hold port_to_partition 31.5 from scan_in[4] to u_coalescer/u_sumsq.u_final.s3_sum[14]$_DFF_P_/SI
   fast hold partition_to_port 83.3 from u_lane3/u_hint_queue.g_entry[4].value[14]$_DFF_P_/QN to scan_out[21]
   fast hold top_to_partition 25.7 from u_grad_slice.g_entry[1].value_q[96]$_DFF_P_/QN to u_coalescer/u_input.skid_beat[96]$_DFFE_PP_/D
   fast hold partition_to_top 32.4 from u_coalescer/u_hint.g_lane[3].row_held[21]$_DFF_P_/QN to g_link[3].u_link_stage.out_hint_row[21]$_DFF_P_/D
   fast hold inside_u_lane0 9.0 from u_lane0/u_update.g_write_entry[1].g_element[0].value[24]$_DFF_P_/QN to u_lane0/u_update.g_write_entry[0].g_element[1].value[3]$_DFF_P_/SI
   fast hold inside_u_lane1 9.0 from u_lane1/u_update.g_write_entry[1].g_element[0].value[24]$_DFF_P_/QN to u_lane1/u_update.g_write_entry[0].g_element[1].value[3]$_DFF_P_/SI
   fast hold inside_u_lane2 9.0 from u_lane2/u_update.g_write_entry[1].g_element[0].value[24]$_DFF_P_/QN to u_lane2/u_update.g_write_entry[0].g_element[1].value[3]$_DFF_P_/SI
   fast hold inside_u_lane3 9.0 from u_lane3/u_update.g_write_entry[1].g_element[0].value[24]$_DFF_P_/QN to u_lane3/u_update.g_write_entry[0].g_element[1].value[3]$_DFF_P_/SI
   fast hold inside_u_coalescer 10.3 from u_coalescer/u_merge.g_column[1].u_add.s2_exp[2]$_DFF_P_/QN to u_coalescer/u_merge.g_column[1].u_add.s2_large_sig[23]$_DFF_P_/SI

Partition pins with the least setup slack in the functional mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Setup slack
   * - eou_lane ``scan_out``
     - ``u_lane3/scan_out[3]``
     - 92
   * - eou_lane ``wr_last``
     - ``u_lane0/wr_last``
     - 138
   * - eou_lane ``scan_in``
     - ``u_lane0/scan_in[3]``
     - 140
   * - eou_lane ``rd_req_row``
     - ``u_lane3/rd_req_row[7]``
     - 143
   * - eou_lane ``wr_valid``
     - ``u_lane2/wr_valid``
     - 159

And with the least hold slack at the fast corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Hold slack
   * - eou_coalescer ``grad_last``
     - ``u_coalescer/grad_last``
     - 26
   * - eou_coalescer ``grad_data``
     - ``u_coalescer/grad_data[28]``
     - 30
   * - eou_lane ``row_data``
     - ``u_lane1/row_data[46]``
     - 30
   * - eou_coalescer ``scan_in``
     - ``u_coalescer/scan_in[0]``
     - 32
   * - eou_coalescer ``hint_row``
     - ``u_coalescer/hint_row[117]``
     - 32
