.. written by scripts/timing_tables.py (make reports), not by hand

Flat timing by path group at 800 MHz, commit 19a50fa
====================================================

``make check-flat-timing`` timed the routed top with its partitions flat, from
the netlists and parasitics of each level's sign-off run at commit ``19a50fa``,
on 2026-12-23, against the constraints of the 800 MHz grade. A group is named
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
     - 69.1
     - 151.4
     - no path
     - no path
   * - ``top``
     - 72.3
     - 200.0
     - 13.4
     - 8.1
   * - ``port_to_partition``
     - 139.3
     - 361.0
     - 92.4
     - 22.3
   * - ``partition_to_port``
     - 154.9
     - 364.5
     - 183.1
     - 84.1
   * - ``top_to_partition``
     - 348.4
     - 781.5
     - 140.9
     - 31.2
   * - ``partition_to_top``
     - 247.8
     - 648.8
     - 37.0
     - 29.8
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 183.5
     - 636.2
     - 27.5
     - 10.2
   * - ``inside_u_lane1``
     - 183.5
     - 636.2
     - 27.5
     - 10.2
   * - ``inside_u_lane2``
     - 183.5
     - 636.2
     - 27.5
     - 10.2
   * - ``inside_u_lane3``
     - 183.5
     - 636.2
     - 27.5
     - 10.2
   * - ``inside_u_coalescer``
     - 158.2 *
     - 632.6
     - 27.0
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
     - 3816.6
     - 3899.6
     - no path
     - no path
   * - ``top``
     - 4236.7
     - 4587.2
     - 16.7
     - 13.6
   * - ``port_to_partition``
     - 4326.1
     - 4623.6
     - 108.8
     - 32.7
   * - ``partition_to_port``
     - 7041.5
     - 7248.0
     - 220.7
     - 99.6
   * - ``top_to_partition``
     - 9098.4
     - 9533.2
     - 171.7
     - 48.5
   * - ``partition_to_top``
     - 9059.7
     - 9455.8
     - 94.6
     - 52.4
   * - ``partition_to_partition``
     - no path
     - no path
     - no path
     - no path
   * - ``inside_u_lane0``
     - 8939.1
     - 9386.2
     - 38.6
     - 13.4
   * - ``inside_u_lane1``
     - 8939.1
     - 9386.2
     - 38.6
     - 13.4
   * - ``inside_u_lane2``
     - 8939.1
     - 9386.2
     - 38.6
     - 13.4
   * - ``inside_u_lane3``
     - 8939.1
     - 9386.2
     - 38.6
     - 13.4
   * - ``inside_u_coalescer``
     - 8908.2 *
     - 9382.6
     - 27.0
     - 9.8

No path was found in ``partition_to_partition`` in any mode or corner.
Unconstrained paths belong to no group.

Summary lines of the four reports::

   FLAT setup mode func corner slow wns_ns 0.0691 tns_ns 0.0000 violations 0
   FLAT hold mode func corner slow wns_ns 0.0134 tns_ns 0.0000 violations 0
   FLAT setup mode func corner fast wns_ns 0.1514 tns_ns 0.0000 violations 0
   FLAT hold mode func corner fast wns_ns 0.0081 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner slow wns_ns 3.8166 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner slow wns_ns 0.0167 tns_ns 0.0000 violations 0
   FLAT setup mode shift corner fast wns_ns 3.8996 tns_ns 0.0000 violations 0
   FLAT hold mode shift corner fast wns_ns 0.0098 tns_ns 0.0000 violations 0

Worst setup path of each group in the functional mode at the slow corner, and
worst hold path at the fast corner::

   slow setup port_to_port 69.1 from rst_n to s_axil_wready
   slow setup top 72.3 from m_axi_wready to u_axi_write.aw_ahead_q[3]$_DFF_P_/D
   slow setup port_to_partition 139.3 from scan_in[6] to u_coalescer/u_staging.u_slots.next_slot[2][1]$_DFFE_PP_/SI
   slow setup partition_to_port 154.9 from u_lane1/u_row_buffer.g_slot[1].g_beat[7].value[5]$_DFF_P_/QN to scan_out[12]
   slow setup top_to_partition 348.4 from u_grad_slice.read_pointer_q$_DFF_P_/QN to u_coalescer/u_input.skid_beat[2]$_DFFE_PP_/D
   slow setup partition_to_top 247.8 from u_lane3/u_fetch.row[4]$_DFFE_PP_/QN to u_axi_read.u_request.sum_low_q[28]$_DFF_P_/D
   slow setup inside_u_lane0 183.5 from u_lane0/u_update.element_gradient[2]$_DFF_P_/QN to u_lane0/u_update.u_weight_update.u_mul.s2_sig[27]$_DFF_P_/D
   slow setup inside_u_lane1 183.5 from u_lane1/u_update.element_gradient[2]$_DFF_P_/QN to u_lane1/u_update.u_weight_update.u_mul.s2_sig[27]$_DFF_P_/D
   slow setup inside_u_lane2 183.5 from u_lane2/u_update.element_gradient[2]$_DFF_P_/QN to u_lane2/u_update.u_weight_update.u_mul.s2_sig[27]$_DFF_P_/D
   slow setup inside_u_lane3 183.5 from u_lane3/u_update.element_gradient[2]$_DFF_P_/QN to u_lane3/u_update.u_weight_update.u_mul.s2_sig[27]$_DFF_P_/D
   slow setup inside_u_coalescer 158.2 from u_coalescer/u_round.word_index[1]$_DFF_P_/QN to u_coalescer/u_staging.g_bank[2].u_bank.u_macro/addr_in[6]
   fast hold top 8.1 from u_regs.weight_base[39]$_DFFE_PP_/QN to u_regs_core.core_weight_base[39]$_DFF_P_/D
   fast hold port_to_partition 22.3 from scan_in[4] to u_coalescer/u_hint.g_lane[2].row_held[6]$_DFF_P_/SI
   fast hold partition_to_port 84.1 from u_lane3/u_hint_queue.g_entry[6].value[3]$_DFF_P_/QN to scan_out[21]
   fast hold top_to_partition 31.2 from u_grad_slice.g_entry[0].value_q[43]$_DFF_P_/QN to u_coalescer/u_input.main_beat[43]$_DFFE_PP_/D
   fast hold partition_to_top 29.8 from u_coalescer/u_hint.g_lane[0].row_held[8]$_DFF_P_/QN to g_link[0].u_link_stage.out_hint_row[8]$_DFF_P_/D
   fast hold inside_u_lane0 10.2 from u_lane0/u_sequencer.u_step.u_add.s2_small_aligned[0]$_DFF_P_/QN to u_lane0/u_sequencer.u_step.u_add.s2_small_aligned[26]$_DFF_P_/SI
   fast hold inside_u_lane1 10.2 from u_lane1/u_sequencer.u_step.u_add.s2_small_aligned[0]$_DFF_P_/QN to u_lane1/u_sequencer.u_step.u_add.s2_small_aligned[26]$_DFF_P_/SI
   fast hold inside_u_lane2 10.2 from u_lane2/u_sequencer.u_step.u_add.s2_small_aligned[0]$_DFF_P_/QN to u_lane2/u_sequencer.u_step.u_add.s2_small_aligned[26]$_DFF_P_/SI
   fast hold inside_u_lane3 10.2 from u_lane3/u_sequencer.u_step.u_add.s2_small_aligned[0]$_DFF_P_/QN to u_lane3/u_sequencer.u_step.u_add.s2_small_aligned[26]$_DFF_P_/SI
   fast hold inside_u_coalescer 9.8 from u_coalescer/u_sumsq.partial_tag[2][1]$_DFF_P_/QN to u_coalescer/u_sumsq.u_partial.s3_exp[1]$_DFF_P_/SI

Partition pins with the least setup slack in the functional mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Setup slack
   * - eou_coalescer ``scan_in``
     - ``u_coalescer/scan_in[2]``
     - 139
   * - eou_lane ``scan_in``
     - ``u_lane1/scan_in[0]``
     - 153
   * - eou_lane ``scan_out``
     - ``u_lane1/scan_out[0]``
     - 155
   * - eou_coalescer ``scan_out``
     - ``u_coalescer/scan_out[3]``
     - 176
   * - eou_lane ``rd_req_row``
     - ``u_lane3/rd_req_row[4]``
     - 248

And with the least hold slack at the fast corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst pin
     - Hold slack
   * - eou_coalescer ``scan_in``
     - ``u_coalescer/scan_in[0]``
     - 22
   * - eou_coalescer ``hint_row``
     - ``u_coalescer/hint_row[8]``
     - 30
   * - eou_coalescer ``grad_data``
     - ``u_coalescer/grad_data[43]``
     - 31
   * - eou_lane ``scan_in``
     - ``u_lane3/scan_in[1]``
     - 31
   * - eou_coalescer ``grad_row``
     - ``u_coalescer/grad_row[0]``
     - 34
