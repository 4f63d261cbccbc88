.. written by scripts/timing_tables.py (make reports), not by hand

Flat timing by path group, commit 9322495
=========================================

``make check-flat-timing`` timed the routed top with its partitions flat, from
the netlists and parasitics of each level's sign-off run at commit ``9322495``,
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
     - 92.1
     - 156.9
     - no path
     - no path
   * - ``top``
     - -3.8
     - 159.2
     - 24.9
     - 5.8
   * - ``port_to_partition``
     - 35.2
     - 304.9
     - 114.6
     - 34.8
   * - ``partition_to_port``
     - 119.9
     - 317.7
     - 259.6
     - 118.8
   * - ``top_to_partition``
     - 193.9
     - 684.9
     - 115.7
     - 11.2
   * - ``partition_to_top``
     - 100.0
     - 535.8
     - 90.0
     - 49.9
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 62.1
     - 588.4
     - 34.6
     - 10.1
   * - ``inside_u_lane1``
     - 62.1
     - 588.4
     - 34.6
     - 10.1
   * - ``inside_u_lane2``
     - 62.1
     - 588.4
     - 34.6
     - 10.1
   * - ``inside_u_lane3``
     - 62.1
     - 588.4
     - 34.6
     - 10.1
   * - ``inside_u_coalescer``
     - 69.7
     - 572.4
     - 30.0
     - 10.2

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
     - 3840.4
     - 3905.5
     - no path
     - no path
   * - ``top``
     - 4129.0
     - 4532.9
     - 40.4
     - 14.5
   * - ``port_to_partition``
     - 4147.1
     - 4542.8
     - 164.7
     - 54.6
   * - ``partition_to_port``
     - 7014.1
     - 7212.9
     - 346.5
     - 168.6
   * - ``top_to_partition``
     - 8981.6
     - 9444.9
     - 131.5
     - 22.3
   * - ``partition_to_top``
     - 8873.3
     - 9362.1
     - 137.8
     - 77.9
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 8850.9
     - 9341.1
     - 38.1
     - 13.6
   * - ``inside_u_lane1``
     - 8850.9
     - 9341.1
     - 38.1
     - 13.6
   * - ``inside_u_lane2``
     - 8850.9
     - 9341.1
     - 38.1
     - 13.6
   * - ``inside_u_lane3``
     - 8850.9
     - 9341.1
     - 38.1
     - 13.6
   * - ``inside_u_coalescer``
     - 8819.7
     - 9322.4
     - 30.0
     - 10.2

No path was found in ``partition_to_partition`` in any mode or corner.
Unconstrained paths belong to no group.

Summary lines of the four reports::

   FLAT setup mode func corner slow wns_ns -0.0038 tns_ns -0.0038 violations 1
   FLAT hold mode func corner slow wns_ns 0.0249 tns_ns 0.0000 violations 0
   FLAT setup mode func corner fast wns_ns 0.1569 tns_ns 0.0000 violations 0
   FLAT hold mode func corner fast wns_ns 0.0058 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner slow wns_ns 3.8404 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner slow wns_ns 0.0300 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner fast wns_ns 3.9055 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner fast wns_ns 0.0102 tns_ns 0.0000 violations 0

Worst setup path of each group in the functional mode at the slow corner, and
worst hold path at the fast corner::

   slow setup port_to_port 92.1 from rst_n to s_axil_arready
   slow setup top -3.8 from m_axi_wready to u_axi_write.u_w_queue.u_head_gate.u_icg/ENA
   slow setup port_to_partition 35.2 from scan_in[15] to u_lane1/u_update.g_write_entry[1].g_element[0].value[2]$_DFF_P_/SI
   slow setup partition_to_port 119.9 from u_lane1/u_row_buffer.g_slot[0].g_beat[13].value[53]$_DFF_P_/QN to scan_out[12]
   slow setup top_to_partition 193.9 from u_axi_write.wr_ready[3]$_DFF_P_/QN to u_lane3/u_evict.g_buffer[1].beat[95]$_DFF_P_/D
   slow setup partition_to_top 100.0 from u_lane3/u_evict.wr_req_kind$_DFFE_PP_/QN to u_axi_write.u_request.sum_low_q[27]$_DFF_P_/D
   slow setup inside_u_lane0 62.1 from u_lane0/u_sequencer.u_step.u_sqrt.root[0]$_DFF_P_/QN to u_lane0/u_sequencer.u_step.u_sqrt.remainder[27]$_DFF_P_/D
   slow setup inside_u_lane1 62.1 from u_lane1/u_sequencer.u_step.u_sqrt.root[0]$_DFF_P_/QN to u_lane1/u_sequencer.u_step.u_sqrt.remainder[27]$_DFF_P_/D
   slow setup inside_u_lane2 62.1 from u_lane2/u_sequencer.u_step.u_sqrt.root[0]$_DFF_P_/QN to u_lane2/u_sequencer.u_step.u_sqrt.remainder[27]$_DFF_P_/D
   slow setup inside_u_lane3 62.1 from u_lane3/u_sequencer.u_step.u_sqrt.root[0]$_DFF_P_/QN to u_lane3/u_sequencer.u_step.u_sqrt.remainder[27]$_DFF_P_/D
   slow setup inside_u_coalescer 69.7 from u_coalescer/u_merge.g_column[1].u_add.s2_small_aligned[0]$_DFF_P_/QN to u_coalescer/u_merge.g_column[1].u_add.s3_lead_zeros[1]$_DFF_P_/D
   fast hold top 5.8 from g_link[3].u_link_stage.out_hint_row[10]$_DFF_P_/QN to g_link[3].u_link_stage.out_hint_credit$_DFF_P_/SI
   fast hold port_to_partition 34.8 from scan_in[5] to u_coalescer/u_staging.g_info[1].slot_held[0]$_DFF_P_/SI
   fast hold partition_to_port 118.8 from u_lane3/u_row_buffer.g_slot[0].g_beat[13].value[53]$_DFF_P_/QN to scan_out[20]
   fast hold top_to_partition 11.2 from g_link[2].u_link_stage.out_row_data[18]$_DFF_P_/QN to u_lane2/row_in_data[18]$_DFF_P_/D
   fast hold partition_to_top 49.9 from u_coalescer/u_link.g_lane[3].data_held[35]$_DFF_P_/QN to g_link[3].u_link_stage.out_row_data[35]$_DFF_P_/D
   fast hold inside_u_lane0 10.1 from u_lane0/u_hint_queue.g_entry[2].value[1]$_DFF_P_/QN to u_lane0/u_hint_queue.g_entry[1].value[13]$_DFF_P_/SI
   fast hold inside_u_lane1 10.1 from u_lane1/u_hint_queue.g_entry[2].value[1]$_DFF_P_/QN to u_lane1/u_hint_queue.g_entry[1].value[13]$_DFF_P_/SI
   fast hold inside_u_lane2 10.1 from u_lane2/u_hint_queue.g_entry[2].value[1]$_DFF_P_/QN to u_lane2/u_hint_queue.g_entry[1].value[13]$_DFF_P_/SI
   fast hold inside_u_lane3 10.1 from u_lane3/u_hint_queue.g_entry[2].value[1]$_DFF_P_/QN to u_lane3/u_hint_queue.g_entry[1].value[13]$_DFF_P_/SI
   fast hold inside_u_coalescer 10.2 from u_coalescer/u_merge.g_column[3].u_add.s2_small_aligned[2]$_DFF_P_/QN to u_coalescer/u_input.main_beat[35]$_DFFE_PP_/SI

Partition pins with the least setup slack in the functional mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Setup slack
   * - eou_lane ``scan_in``
     - ``u_lane1/scan_in[3]``
     - 35
   * - eou_lane ``wr_req_kind``
     - ``u_lane3/wr_req_kind``
     - 100
   * - eou_lane ``scan_out``
     - ``u_lane1/scan_out[0]``
     - 120
   * - eou_lane ``rd_req_row``
     - ``u_lane3/rd_req_row[0]``
     - 121
   * - eou_lane ``wr_last``
     - ``u_lane3/wr_last``
     - 123

And with the least hold slack at the fast corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Hold slack
   * - eou_lane ``row_data``
     - ``u_lane2/row_data[18]``
     - 11
   * - eou_lane ``hint_row``
     - ``u_lane3/hint_row[3]``
     - 12
   * - eou_coalescer ``grad_data``
     - ``u_coalescer/grad_data[39]``
     - 14
   * - eou_lane ``row_first``
     - ``u_lane2/row_first``
     - 17
   * - eou_coalescer ``grad_last``
     - ``u_coalescer/grad_last``
     - 17
