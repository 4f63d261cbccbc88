.. written by scripts/timing_tables.py (make reports), not by hand

Flat timing by path group at 900 MHz, commit de1f9e7
====================================================

``make check-flat-timing`` timed the routed top with its partitions flat, from
the netlists and parasitics of each level's sign-off run at commit ``de1f9e7``,
on 2026-12-22, against the constraints of the 900 MHz grade. A group is named
by where its paths start and end: a port of the top, a cell of the top, or a
partition instance. Figures are the worst slack in ps. An asterisk marks a path
that starts or ends at an SRAM macro, whose typical-only view makes the figure
an estimate.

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
     - 47.2
     - 125.7
     - no path
     - no path
   * - ``top``
     - 14.0
     - 146.0
     - 15.8
     - 9.3
   * - ``port_to_partition``
     - 88.1
     - 281.4
     - 76.1
     - 15.7
   * - ``partition_to_port``
     - 78.6
     - 265.4
     - 177.0
     - 81.4
   * - ``top_to_partition``
     - 189.1
     - 600.3
     - 133.9
     - 21.0
   * - ``partition_to_top``
     - 111.5
     - 506.0
     - 42.2
     - 24.5
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 38.1
     - 489.1
     - 34.3
     - 9.9
   * - ``inside_u_lane1``
     - 38.1
     - 489.1
     - 34.3
     - 9.9
   * - ``inside_u_lane2``
     - 38.1
     - 489.1
     - 34.3
     - 9.9
   * - ``inside_u_lane3``
     - 38.1
     - 489.1
     - 34.3
     - 9.9
   * - ``inside_u_coalescer``
     - 42.6
     - 505.9 *
     - 29.6
     - 10.9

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
     - 3825.2
     - 3903.3
     - no path
     - no path
   * - ``top``
     - 4222.8
     - 4607.7
     - 18.9
     - 9.3
   * - ``port_to_partition``
     - 4269.3
     - 4570.2
     - 77.2
     - 21.2
   * - ``partition_to_port``
     - 7076.2
     - 7266.4
     - 183.8
     - 80.1
   * - ``top_to_partition``
     - 9091.0
     - 9503.9
     - 150.7
     - 42.5
   * - ``partition_to_top``
     - 9074.8
     - 9450.4
     - 96.6
     - 50.1
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 8927.1
     - 9378.1
     - 34.3
     - 9.9
   * - ``inside_u_lane1``
     - 8927.1
     - 9378.1
     - 34.3
     - 9.9
   * - ``inside_u_lane2``
     - 8927.1
     - 9378.1
     - 34.3
     - 9.9
   * - ``inside_u_lane3``
     - 8927.1
     - 9378.1
     - 34.3
     - 9.9
   * - ``inside_u_coalescer``
     - 8931.6
     - 9394.9 *
     - 29.6
     - 10.9

No path was found in ``partition_to_partition`` in any mode or corner.
Unconstrained paths belong to no group.

Summary lines of the four reports::

   FLAT setup mode func corner slow wns_ns 0.0140 tns_ns 0.0000 violations 0
   FLAT hold mode func corner slow wns_ns 0.0158 tns_ns 0.0000 violations 0
   FLAT setup mode func corner fast wns_ns 0.1257 tns_ns 0.0000 violations 0
   FLAT hold mode func corner fast wns_ns 0.0093 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner slow wns_ns 3.8252 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner slow wns_ns 0.0189 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner fast wns_ns 3.9033 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner fast wns_ns 0.0093 tns_ns 0.0000 violations 0

Worst setup path of each group in the functional mode at the slow corner, and
worst hold path at the fast corner::

   slow setup port_to_port 47.2 from ctrl_rst_n to s_axil_wready
   slow setup top 14.0 from m_axi_wready to u_axi_write.aw_ahead_q[3]$_DFF_P_/D
   slow setup port_to_partition 88.1 from scan_in[10] to u_lane0/u_hint_queue.g_entry[4].value[27]$_DFF_P_/SI
   slow setup partition_to_port 78.6 from u_lane0/u_row_buffer.g_slot[1].g_beat[6].value[41]$_DFF_P_/QN to scan_out[8]
   slow setup top_to_partition 189.1 from u_axi_write.wr_ready[3]$_DFF_P_/QN to u_lane3/u_evict.g_buffer[1].beat[18]$_DFF_P_/D
   slow setup partition_to_top 111.5 from u_lane3/u_fetch.row[9]$_DFFE_PP_/QN to u_axi_read.u_request.sum_low_q[29]$_DFF_P_/D
   slow setup inside_u_lane0 38.1 from u_lane0/u_update.u_weight_update.u_mul.s3_unrounded[0]$_DFF_P_/QN to u_lane0/u_update.u_weight_update.u_mul.product[29]$_DFF_P_/D
   slow setup inside_u_lane1 38.1 from u_lane1/u_update.u_weight_update.u_mul.s3_unrounded[0]$_DFF_P_/QN to u_lane1/u_update.u_weight_update.u_mul.product[29]$_DFF_P_/D
   slow setup inside_u_lane2 38.1 from u_lane2/u_update.u_weight_update.u_mul.s3_unrounded[0]$_DFF_P_/QN to u_lane2/u_update.u_weight_update.u_mul.product[29]$_DFF_P_/D
   slow setup inside_u_lane3 38.1 from u_lane3/u_update.u_weight_update.u_mul.s3_unrounded[0]$_DFF_P_/QN to u_lane3/u_update.u_weight_update.u_mul.product[29]$_DFF_P_/D
   slow setup inside_u_coalescer 42.6 from u_coalescer/u_sumsq.g_square[0].u_square.magnitude_3[17]$_DFF_P_/QN to u_coalescer/u_sumsq.g_pair[0].u_pair.s2_small_aligned[1]$_DFF_P_/D
   fast hold top 9.3 from u_axi_write.order_entry[7][2]$_DFFE_PP_/QN to u_axi_write.order_entry[7][1]$_DFFE_PP_/SI
   fast hold port_to_partition 15.7 from scan_in[6] to u_coalescer/u_sumsq.g_square[0].u_square.magnitude_3[14]$_DFF_P_/SI
   fast hold partition_to_port 81.4 from u_lane3/u_hint_queue.g_entry[4].value[31]$_DFF_P_/QN to scan_out[21]
   fast hold top_to_partition 21.0 from u_grad_slice.g_entry[0].value_q[84]$_DFF_P_/QN to u_coalescer/u_input.skid_beat[84]$_DFFE_PP_/D
   fast hold partition_to_top 24.5 from u_coalescer/u_hint.g_lane[2].row_held[2]$_DFF_P_/QN to g_link[2].u_link_stage.out_hint_row[2]$_DFF_P_/D
   fast hold inside_u_lane0 9.9 from u_lane0/u_update.u_weight_update.weight_d2[25]$_DFF_P_/QN to u_lane0/u_update.u_weight_update.weight_d1[8]$_DFF_P_/SI
   fast hold inside_u_lane1 9.9 from u_lane1/u_update.u_weight_update.weight_d2[25]$_DFF_P_/QN to u_lane1/u_update.u_weight_update.weight_d1[8]$_DFF_P_/SI
   fast hold inside_u_lane2 9.9 from u_lane2/u_update.u_weight_update.weight_d2[25]$_DFF_P_/QN to u_lane2/u_update.u_weight_update.weight_d1[8]$_DFF_P_/SI
   fast hold inside_u_lane3 9.9 from u_lane3/u_update.u_weight_update.weight_d2[25]$_DFF_P_/QN to u_lane3/u_update.u_weight_update.weight_d1[8]$_DFF_P_/SI
   fast hold inside_u_coalescer 10.9 from u_coalescer/u_merge.tag_d[1][4]$_DFF_P_/QN to u_coalescer/u_merge.tag_d[2][4]$_DFF_P_/SI

Partition pins with the least setup slack in the functional mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Setup slack
   * - eou_lane ``scan_out``
     - ``u_lane0/scan_out[0]``
     - 79
   * - eou_coalescer ``scan_out``
     - ``u_coalescer/scan_out[3]``
     - 87
   * - eou_lane ``scan_in``
     - ``u_lane0/scan_in[2]``
     - 88
   * - eou_lane ``rd_req_row``
     - ``u_lane3/rd_req_row[9]``
     - 112
   * - eou_lane ``wr_req_kind``
     - ``u_lane3/wr_req_kind``
     - 144

And with the least hold slack at the fast corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Hold slack
   * - eou_coalescer ``scan_in``
     - ``u_coalescer/scan_in[2]``
     - 16
   * - eou_coalescer ``grad_row``
     - ``u_coalescer/grad_row[20]``
     - 21
   * - eou_coalescer ``grad_data``
     - ``u_coalescer/grad_data[41]``
     - 23
   * - eou_coalescer ``hint_row``
     - ``u_coalescer/hint_row[66]``
     - 24
   * - eou_coalescer ``grad_last``
     - ``u_coalescer/grad_last``
     - 27
