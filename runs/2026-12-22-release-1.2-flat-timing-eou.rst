.. written by scripts/timing_tables.py (make reports), not by hand

Flat timing by path group, commit 8425e68
=========================================

``make check-flat-timing`` timed the routed top with its partitions flat, from
the netlists and parasitics of each level's sign-off run at commit ``8425e68``,
on 2026-12-22. A group is named by where its paths start and end: a port of the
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
     - 28.2
     - 128.6
     - no path
     - no path
   * - ``top``
     - 37.6
     - 187.4
     - 12.8
     - 5.1
   * - ``port_to_partition``
     - 74.0
     - 316.6
     - 90.4
     - 29.2
   * - ``partition_to_port``
     - 59.2
     - 291.1
     - 227.2
     - 103.0
   * - ``top_to_partition``
     - 245.9
     - 697.8
     - 125.2
     - 33.5
   * - ``partition_to_top``
     - 162.7
     - 592.9
     - 32.7
     - 18.9
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 63.6
     - 568.6
     - 30.9
     - 8.7
   * - ``inside_u_lane1``
     - 63.6
     - 568.6
     - 30.9
     - 8.7
   * - ``inside_u_lane2``
     - 63.6
     - 568.6
     - 30.9
     - 8.7
   * - ``inside_u_lane3``
     - 63.6
     - 568.6
     - 30.9
     - 8.7
   * - ``inside_u_coalescer``
     - 97.9
     - 589.3
     - 30.2
     - 9.8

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
     - 3778.2
     - 3876.4
     - no path
     - no path
   * - ``top``
     - 4234.7
     - 4607.3
     - 25.5
     - 7.6
   * - ``port_to_partition``
     - 4190.3
     - 4559.6
     - 154.2
     - 52.8
   * - ``partition_to_port``
     - 6925.6
     - 7183.4
     - 328.7
     - 161.8
   * - ``top_to_partition``
     - 9034.2
     - 9461.1
     - 160.8
     - 38.0
   * - ``partition_to_top``
     - 8980.7
     - 9391.7
     - 83.8
     - 46.3
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 8827.2
     - 9326.7
     - 37.5
     - 10.0
   * - ``inside_u_lane1``
     - 8827.2
     - 9326.7
     - 37.5
     - 10.0
   * - ``inside_u_lane2``
     - 8827.2
     - 9326.7
     - 37.5
     - 10.0
   * - ``inside_u_lane3``
     - 8827.2
     - 9326.7
     - 37.5
     - 10.0
   * - ``inside_u_coalescer``
     - 8847.9
     - 9339.3
     - 30.2
     - 9.8

No path was found in ``partition_to_partition`` in any mode or corner.
Unconstrained paths belong to no group.

Summary lines of the four reports::

   FLAT setup mode func corner slow wns_ns 0.0282 tns_ns 0.0000 violations 0
   FLAT hold mode func corner slow wns_ns 0.0128 tns_ns 0.0000 violations 0
   FLAT setup mode func corner fast wns_ns 0.1286 tns_ns 0.0000 violations 0
   FLAT hold mode func corner fast wns_ns 0.0051 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner slow wns_ns 3.7782 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner slow wns_ns 0.0255 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner fast wns_ns 3.8764 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner fast wns_ns 0.0076 tns_ns 0.0000 violations 0

Worst setup path of each group in the functional mode at the slow corner, and
worst hold path at the fast corner::

   slow setup port_to_port 28.2 from rst_n to s_axil_awready
   slow setup top 37.6 from m_axi_wready to u_axi_write.aw_ahead_q[2]$_DFF_P_/D
   slow setup port_to_partition 74.0 from scan_in[11] to u_lane0/u_update.g_write_entry[1].g_element[0].value[2]$_DFF_P_/SI
   slow setup partition_to_port 59.2 from u_lane1/u_fill.order_way[14][1]$_DFFE_PP_/QN to scan_out[15]
   slow setup top_to_partition 245.9 from u_axi_write.wr_ready[2]$_DFF_P_/QN to u_lane2/u_evict.g_buffer[2].beat[123]$_DFF_P_/D
   slow setup partition_to_top 162.7 from u_lane1/u_fetch.row[3]$_DFFE_PP_/QN to u_axi_read.u_request.sum_low_q[31]$_DFF_P_/D
   slow setup inside_u_lane0 63.6 from u_lane0/u_sequencer.u_step.u_add.s2_small_aligned[0]$_DFF_P_/QN to u_lane0/u_sequencer.u_step.u_add.s3_lead_zeros[2]$_DFF_P_/D
   slow setup inside_u_lane1 63.6 from u_lane1/u_sequencer.u_step.u_add.s2_small_aligned[0]$_DFF_P_/QN to u_lane1/u_sequencer.u_step.u_add.s3_lead_zeros[2]$_DFF_P_/D
   slow setup inside_u_lane2 63.6 from u_lane2/u_sequencer.u_step.u_add.s2_small_aligned[0]$_DFF_P_/QN to u_lane2/u_sequencer.u_step.u_add.s3_lead_zeros[2]$_DFF_P_/D
   slow setup inside_u_lane3 63.6 from u_lane3/u_sequencer.u_step.u_add.s2_small_aligned[0]$_DFF_P_/QN to u_lane3/u_sequencer.u_step.u_add.s3_lead_zeros[2]$_DFF_P_/D
   slow setup inside_u_coalescer 97.9 from u_coalescer/u_merge.first_2$_DFF_P_/QN to u_coalescer/u_merge.g_column[3].u_add.s2_small_aligned[0]$_DFF_P_/D
   fast hold top 5.1 from u_clock_root.ctrl_phase_q$_DFF_P_/QN to u_regs.w_data_q[5]$_DFFE_PP_/SI
   fast hold port_to_partition 29.2 from scan_in[22] to u_lane3/u_hint_queue.g_entry[4].value[29]$_DFF_P_/SI
   fast hold partition_to_port 103.0 from u_lane3/u_row_buffer.g_slot[0].g_beat[13].value[53]$_DFF_P_/QN to scan_out[20]
   fast hold top_to_partition 33.5 from g_link[1].u_link_stage.out_hint_row[9]$_DFF_P_/QN to u_lane1/hint_in_row[9]$_DFF_P_/D
   fast hold partition_to_top 18.9 from u_coalescer/u_link.g_lane[3].data_held[51]$_DFF_P_/QN to g_link[3].u_link_stage.out_row_data[51]$_DFF_P_/D
   fast hold inside_u_lane0 8.7 from u_lane0/u_update.g_group[1].gradient[10]$_DFF_P_/QN to u_lane0/u_update.g_group[0].gradient[3]$_DFF_P_/SI
   fast hold inside_u_lane1 8.7 from u_lane1/u_update.g_group[1].gradient[10]$_DFF_P_/QN to u_lane1/u_update.g_group[0].gradient[3]$_DFF_P_/SI
   fast hold inside_u_lane2 8.7 from u_lane2/u_update.g_group[1].gradient[10]$_DFF_P_/QN to u_lane2/u_update.g_group[0].gradient[3]$_DFF_P_/SI
   fast hold inside_u_lane3 8.7 from u_lane3/u_update.g_group[1].gradient[10]$_DFF_P_/QN to u_lane3/u_update.g_group[0].gradient[3]$_DFF_P_/SI
   fast hold inside_u_coalescer 9.8 from u_coalescer/u_merge.g_column[0].u_add.s2_large_sig[0]$_DFF_P_/QN to u_coalescer/u_merge.g_column[0].u_add.s2_large_sig[1]$_DFF_P_/SI

Partition pins with the least setup slack in the functional mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Setup slack
   * - eou_lane ``scan_out``
     - ``u_lane1/scan_out[3]``
     - 59
   * - eou_lane ``scan_in``
     - ``u_lane0/scan_in[3]``
     - 74
   * - eou_coalescer ``scan_out``
     - ``u_coalescer/scan_out[3]``
     - 140
   * - eou_lane ``rd_req_row``
     - ``u_lane1/rd_req_row[3]``
     - 163
   * - eou_coalescer ``scan_in``
     - ``u_coalescer/scan_in[0]``
     - 222

And with the least hold slack at the fast corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Hold slack
   * - eou_coalescer ``row_data``
     - ``u_coalescer/row_data[243]``
     - 19
   * - eou_coalescer ``hint_row``
     - ``u_coalescer/hint_row[104]``
     - 21
   * - eou_lane ``scan_in``
     - ``u_lane3/scan_in[2]``
     - 29
   * - eou_lane ``hint_row``
     - ``u_lane1/hint_row[9]``
     - 34
   * - eou_lane ``rd_data``
     - ``u_lane0/rd_data[18]``
     - 38
