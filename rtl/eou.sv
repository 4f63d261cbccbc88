// Embedding optimizer unit, top level.
// The top holds the gradient input slice, one register stage of every
// coalescer-to-lane link, the AXI4 master shared by the four lanes, the register
// block and the clock root. Its partitions are the coalescer and four lanes.
module eou (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ctrl_rst_n,
    output logic         ctrl_phase,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [23:0]  scan_in,
    output logic [23:0]  scan_out,

    input  logic         grad_valid,
    output logic         grad_ready,
    input  logic [63:0]  grad_data,
    input  logic [31:0]  grad_row,
    input  logic         grad_last,
    input  logic         grad_last_dup,

    output logic [3:0]   m_axi_arid,
    output logic [47:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [3:0]   m_axi_rid,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    output logic [3:0]   m_axi_awid,
    output logic [47:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,
    output logic [2:0]   m_axi_awsize,
    output logic [1:0]   m_axi_awburst,
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [127:0] m_axi_wdata,
    output logic [15:0]  m_axi_wstrb,
    output logic         m_axi_wlast,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    input  logic [3:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,

    input  logic [7:0]   s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [7:0]   s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready
);

    // Clocks and resets
    logic clk_ctrl;
    logic core_reset_n;
    logic memory_reset_n;
    logic gradient_reset_n;
    logic ctrl_reset_n;
    logic ctrl_valid_reset_n;
    logic core_reset_ctrl_n;
    logic config_reset_n;

    eou_clock_root u_clock_root (
        .clk                (clk),
        .rst_n              (rst_n),
        .ctrl_rst_n         (ctrl_rst_n),
        .test_mode          (test_mode),
        .clk_ctrl           (clk_ctrl),
        .ctrl_phase         (ctrl_phase),
        .core_reset_n       (core_reset_n),
        .memory_reset_n     (memory_reset_n),
        .gradient_reset_n   (gradient_reset_n),
        .ctrl_reset_n       (ctrl_reset_n),
        .ctrl_valid_reset_n (ctrl_valid_reset_n),
        .core_reset_ctrl_n  (core_reset_ctrl_n),
        .config_reset_n     (config_reset_n)
    );

    // Gradient input
    logic        slice_valid;
    logic        slice_ready;
    logic [63:0] slice_data;
    logic [31:0] slice_row;
    logic        slice_last;
    logic        slice_last_dup;
    logic        row_taken;
    logic        slice_busy;

    eou_grad_slice u_grad_slice (
        .clk           (clk),
        .rst_n         (gradient_reset_n),
        .scan_en       (scan_en),
        .grad_valid    (grad_valid),
        .grad_ready    (grad_ready),
        .grad_data     (grad_data),
        .grad_row      (grad_row),
        .grad_last     (grad_last),
        .grad_last_dup (grad_last_dup),
        .out_valid     (slice_valid),
        .out_ready     (slice_ready),
        .out_data      (slice_data),
        .out_row       (slice_row),
        .out_last      (slice_last),
        .out_last_dup  (slice_last_dup),
        .row_taken     (row_taken),
        .busy          (slice_busy)
    );

    // Coalescer
    logic [3:0]   coalescer_hint_valid;
    logic [127:0] coalescer_hint_row;
    logic [3:0]   coalescer_hint_credit;
    logic [3:0]   coalescer_row_valid;
    logic [3:0]   coalescer_row_first;
    logic [255:0] coalescer_row_data;
    logic [3:0]   coalescer_row_credit;
    logic         coalescer_idle;

    eou_coalescer u_coalescer (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4]),
        .grad_valid    (slice_valid),
        .grad_ready    (slice_ready),
        .grad_data     (slice_data),
        .grad_row      (slice_row),
        .grad_last     (slice_last),
        .grad_last_dup (slice_last_dup),
        .hint_valid    (coalescer_hint_valid),
        .hint_row      (coalescer_hint_row),
        .hint_credit   (coalescer_hint_credit),
        .row_valid     (coalescer_row_valid),
        .row_first     (coalescer_row_first),
        .row_data      (coalescer_row_data),
        .row_credit    (coalescer_row_credit),
        .stat_idle     (coalescer_idle)
    );

    // Link stages in the channels
    logic [3:0]   hint_valid;
    logic [127:0] hint_row;
    logic [3:0]   hint_credit;
    logic [3:0]   row_valid;
    logic [3:0]   row_first;
    logic [255:0] row_data;
    logic [3:0]   row_credit;

    for (genvar i = 0; i < 4; i++) begin : g_link
        eou_link_stage u_link_stage (
            .clk             (clk),
            .rst_n           (core_reset_n),
            .scan_en         (scan_en),
            .in_hint_valid   (coalescer_hint_valid[i]),
            .in_hint_row     (coalescer_hint_row[32*i +: 32]),
            .in_row_valid    (coalescer_row_valid[i]),
            .in_row_first    (coalescer_row_first[i]),
            .in_row_data     (coalescer_row_data[64*i +: 64]),
            .out_hint_valid  (hint_valid[i]),
            .out_hint_row    (hint_row[32*i +: 32]),
            .out_row_valid   (row_valid[i]),
            .out_row_first   (row_first[i]),
            .out_row_data    (row_data[64*i +: 64]),
            .in_hint_credit  (hint_credit[i]),
            .in_row_credit   (row_credit[i]),
            .out_hint_credit (coalescer_hint_credit[i]),
            .out_row_credit  (coalescer_row_credit[i])
        );
    end

    // Lane ports, bit or slice i for lane i
    logic [3:0]   rd_req_valid;
    logic [3:0]   rd_req_ready;
    logic [127:0] rd_req_row;
    logic [3:0]   rd_req_kind;
    logic [3:0]   rd_valid;
    logic [3:0]   rd_kind;
    logic [511:0] rd_data;
    logic [3:0]   wr_req_valid;
    logic [3:0]   wr_req_ready;
    logic [127:0] wr_req_row;
    logic [3:0]   wr_req_kind;
    logic [7:0]   wr_req_part;
    logic [3:0]   wr_valid;
    logic [3:0]   wr_ready;
    logic [511:0] wr_data;
    logic [3:0]   wr_last;
    logic [3:0]   wr_resp_valid;
    logic [3:0]   wr_resp_kind;
    logic [31:0]  cfg_rate;
    logic [31:0]  cfg_eps;
    logic         cfg_flush;
    logic [3:0]   lane_flush_done;
    logic [3:0]   lane_idle;
    logic [3:0]   lane_hit;
    logic [3:0]   lane_miss;
    logic [3:0]   lane_writeback;
    logic [3:0]   lane_update;

    eou_lane u_lane0 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .hint_valid      (hint_valid[0]),
        .hint_row        (hint_row[31:0]),
        .hint_credit     (hint_credit[0]),
        .row_valid       (row_valid[0]),
        .row_first       (row_first[0]),
        .row_data        (row_data[63:0]),
        .row_credit      (row_credit[0]),
        .rd_req_valid    (rd_req_valid[0]),
        .rd_req_ready    (rd_req_ready[0]),
        .rd_req_row      (rd_req_row[31:0]),
        .rd_req_kind     (rd_req_kind[0]),
        .rd_valid        (rd_valid[0]),
        .rd_kind         (rd_kind[0]),
        .rd_data         (rd_data[127:0]),
        .wr_req_valid    (wr_req_valid[0]),
        .wr_req_ready    (wr_req_ready[0]),
        .wr_req_row      (wr_req_row[31:0]),
        .wr_req_kind     (wr_req_kind[0]),
        .wr_req_part     (wr_req_part[1:0]),
        .wr_valid        (wr_valid[0]),
        .wr_ready        (wr_ready[0]),
        .wr_data         (wr_data[127:0]),
        .wr_last         (wr_last[0]),
        .wr_resp_valid   (wr_resp_valid[0]),
        .wr_resp_kind    (wr_resp_kind[0]),
        .cfg_rate        (cfg_rate),
        .cfg_eps         (cfg_eps),
        .cfg_flush       (cfg_flush),
        .stat_flush_done (lane_flush_done[0]),
        .stat_idle       (lane_idle[0]),
        .stat_hit        (lane_hit[0]),
        .stat_miss       (lane_miss[0]),
        .stat_writeback  (lane_writeback[0]),
        .stat_update     (lane_update[0])
    );

    eou_lane u_lane1 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .hint_valid      (hint_valid[1]),
        .hint_row        (hint_row[63:32]),
        .hint_credit     (hint_credit[1]),
        .row_valid       (row_valid[1]),
        .row_first       (row_first[1]),
        .row_data        (row_data[127:64]),
        .row_credit      (row_credit[1]),
        .rd_req_valid    (rd_req_valid[1]),
        .rd_req_ready    (rd_req_ready[1]),
        .rd_req_row      (rd_req_row[63:32]),
        .rd_req_kind     (rd_req_kind[1]),
        .rd_valid        (rd_valid[1]),
        .rd_kind         (rd_kind[1]),
        .rd_data         (rd_data[255:128]),
        .wr_req_valid    (wr_req_valid[1]),
        .wr_req_ready    (wr_req_ready[1]),
        .wr_req_row      (wr_req_row[63:32]),
        .wr_req_kind     (wr_req_kind[1]),
        .wr_req_part     (wr_req_part[3:2]),
        .wr_valid        (wr_valid[1]),
        .wr_ready        (wr_ready[1]),
        .wr_data         (wr_data[255:128]),
        .wr_last         (wr_last[1]),
        .wr_resp_valid   (wr_resp_valid[1]),
        .wr_resp_kind    (wr_resp_kind[1]),
        .cfg_rate        (cfg_rate),
        .cfg_eps         (cfg_eps),
        .cfg_flush       (cfg_flush),
        .stat_flush_done (lane_flush_done[1]),
        .stat_idle       (lane_idle[1]),
        .stat_hit        (lane_hit[1]),
        .stat_miss       (lane_miss[1]),
        .stat_writeback  (lane_writeback[1]),
        .stat_update     (lane_update[1])
    );

    eou_lane u_lane2 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[19:16]),
        .scan_out        (scan_out[19:16]),
        .hint_valid      (hint_valid[2]),
        .hint_row        (hint_row[95:64]),
        .hint_credit     (hint_credit[2]),
        .row_valid       (row_valid[2]),
        .row_first       (row_first[2]),
        .row_data        (row_data[191:128]),
        .row_credit      (row_credit[2]),
        .rd_req_valid    (rd_req_valid[2]),
        .rd_req_ready    (rd_req_ready[2]),
        .rd_req_row      (rd_req_row[95:64]),
        .rd_req_kind     (rd_req_kind[2]),
        .rd_valid        (rd_valid[2]),
        .rd_kind         (rd_kind[2]),
        .rd_data         (rd_data[383:256]),
        .wr_req_valid    (wr_req_valid[2]),
        .wr_req_ready    (wr_req_ready[2]),
        .wr_req_row      (wr_req_row[95:64]),
        .wr_req_kind     (wr_req_kind[2]),
        .wr_req_part     (wr_req_part[5:4]),
        .wr_valid        (wr_valid[2]),
        .wr_ready        (wr_ready[2]),
        .wr_data         (wr_data[383:256]),
        .wr_last         (wr_last[2]),
        .wr_resp_valid   (wr_resp_valid[2]),
        .wr_resp_kind    (wr_resp_kind[2]),
        .cfg_rate        (cfg_rate),
        .cfg_eps         (cfg_eps),
        .cfg_flush       (cfg_flush),
        .stat_flush_done (lane_flush_done[2]),
        .stat_idle       (lane_idle[2]),
        .stat_hit        (lane_hit[2]),
        .stat_miss       (lane_miss[2]),
        .stat_writeback  (lane_writeback[2]),
        .stat_update     (lane_update[2])
    );

    eou_lane u_lane3 (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:20]),
        .scan_out        (scan_out[23:20]),
        .hint_valid      (hint_valid[3]),
        .hint_row        (hint_row[127:96]),
        .hint_credit     (hint_credit[3]),
        .row_valid       (row_valid[3]),
        .row_first       (row_first[3]),
        .row_data        (row_data[255:192]),
        .row_credit      (row_credit[3]),
        .rd_req_valid    (rd_req_valid[3]),
        .rd_req_ready    (rd_req_ready[3]),
        .rd_req_row      (rd_req_row[127:96]),
        .rd_req_kind     (rd_req_kind[3]),
        .rd_valid        (rd_valid[3]),
        .rd_kind         (rd_kind[3]),
        .rd_data         (rd_data[511:384]),
        .wr_req_valid    (wr_req_valid[3]),
        .wr_req_ready    (wr_req_ready[3]),
        .wr_req_row      (wr_req_row[127:96]),
        .wr_req_kind     (wr_req_kind[3]),
        .wr_req_part     (wr_req_part[7:6]),
        .wr_valid        (wr_valid[3]),
        .wr_ready        (wr_ready[3]),
        .wr_data         (wr_data[511:384]),
        .wr_last         (wr_last[3]),
        .wr_resp_valid   (wr_resp_valid[3]),
        .wr_resp_kind    (wr_resp_kind[3]),
        .cfg_rate        (cfg_rate),
        .cfg_eps         (cfg_eps),
        .cfg_flush       (cfg_flush),
        .stat_flush_done (lane_flush_done[3]),
        .stat_idle       (lane_idle[3]),
        .stat_hit        (lane_hit[3]),
        .stat_miss       (lane_miss[3]),
        .stat_writeback  (lane_writeback[3]),
        .stat_update     (lane_update[3])
    );

    // Memory port
    logic [47:8] weight_base;
    logic [47:4] accum_base;
    logic        read_error;
    logic        write_error;
    logic        read_busy;
    logic        write_busy;

    eou_axi_read u_axi_read (
        .clk           (clk),
        .rst_n         (memory_reset_n),
        .scan_en       (scan_en),
        .weight_base   (weight_base),
        .accum_base    (accum_base),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_row    (rd_req_row),
        .rd_req_kind   (rd_req_kind),
        .rd_valid      (rd_valid),
        .rd_kind       (rd_kind),
        .rd_data       (rd_data),
        .m_axi_arid    (m_axi_arid),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .error         (read_error),
        .busy          (read_busy)
    );

    eou_axi_write u_axi_write (
        .clk           (clk),
        .rst_n         (memory_reset_n),
        .scan_en       (scan_en),
        .weight_base   (weight_base),
        .accum_base    (accum_base),
        .wr_req_valid  (wr_req_valid),
        .wr_req_ready  (wr_req_ready),
        .wr_req_row    (wr_req_row),
        .wr_req_kind   (wr_req_kind),
        .wr_req_part   (wr_req_part),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_data       (wr_data),
        .wr_last       (wr_last),
        .wr_resp_valid (wr_resp_valid),
        .wr_resp_kind  (wr_resp_kind),
        .m_axi_awid    (m_axi_awid),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awsize  (m_axi_awsize),
        .m_axi_awburst (m_axi_awburst),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_bid     (m_axi_bid),
        .m_axi_bresp   (m_axi_bresp),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .error         (write_error),
        .busy          (write_busy)
    );

    // Counters
    logic        counter_clear;
    logic [31:0] rows_in;
    logic [31:0] rows_updated;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] writebacks;
    logic [31:0] axi_errors;

    eou_counters u_counters (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .clear          (counter_clear),
        .row_taken      (row_taken),
        .lane_update    (lane_update),
        .lane_hit       (lane_hit),
        .lane_miss      (lane_miss),
        .lane_writeback (lane_writeback),
        .read_error     (read_error),
        .write_error    (write_error),
        .rows_in        (rows_in),
        .rows_updated   (rows_updated),
        .hits           (hits),
        .misses         (misses),
        .writebacks     (writebacks),
        .axi_errors     (axi_errors)
    );

    // Registers
    logic        idle;
    logic        flush_all_done;
    logic        flush_any_done;
    logic        error_seen;
    logic [31:0] rate;
    logic [31:0] epsilon;
    logic [47:8] register_weight_base;
    logic [47:4] register_accum_base;
    logic        config_update;
    logic        flush_request;
    logic        clear_request;

    eou_regs u_regs (
        .clk_ctrl           (clk_ctrl),
        .ctrl_reset_n       (ctrl_reset_n),
        .ctrl_valid_reset_n (ctrl_valid_reset_n),
        .core_reset_ctrl_n  (core_reset_ctrl_n),
        .config_reset_n     (config_reset_n),
        .scan_en            (scan_en),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .idle               (idle),
        .flush_all_done     (flush_all_done),
        .flush_any_done     (flush_any_done),
        .error_seen         (error_seen),
        .rows_in            (rows_in),
        .rows_updated       (rows_updated),
        .hits               (hits),
        .misses             (misses),
        .writebacks         (writebacks),
        .axi_errors         (axi_errors),
        .rate               (rate),
        .epsilon            (epsilon),
        .weight_base        (register_weight_base),
        .accum_base         (register_accum_base),
        .config_update      (config_update),
        .flush_request      (flush_request),
        .clear_request      (clear_request)
    );

    // Activity of the top's own registers, for STATUS.IDLE
    logic top_busy;

    assign top_busy = slice_busy || read_busy || write_busy || hint_valid != 4'b0000 || row_valid != 4'b0000
                      || coalescer_hint_credit != 4'b0000 || coalescer_row_credit != 4'b0000;

    eou_regs_core u_regs_core (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .ctrl_phase       (ctrl_phase),
        .config_update    (config_update),
        .rate             (rate),
        .epsilon          (epsilon),
        .weight_base      (register_weight_base),
        .accum_base       (register_accum_base),
        .flush_request    (flush_request),
        .clear_request    (clear_request),
        .lane_flush_done  (lane_flush_done),
        .partitions_idle  (coalescer_idle && lane_idle == 4'b1111),
        .top_busy         (top_busy),
        .read_error       (read_error),
        .write_error      (write_error),
        .cfg_rate         (cfg_rate),
        .cfg_eps          (cfg_eps),
        .core_weight_base (weight_base),
        .core_accum_base  (accum_base),
        .cfg_flush        (cfg_flush),
        .flush_all_done   (flush_all_done),
        .flush_any_done   (flush_any_done),
        .error_seen       (error_seen),
        .idle             (idle),
        .counter_clear    (counter_clear)
    );

    // The top's own chains are stitched in the layout flow
    logic unused_scan;

    assign unused_scan  = ^scan_in[3:0];
    assign scan_out[3:0] = 4'b0000;

endmodule
