// Lane partition of the 64-row unit: the lane core with a 64-row cache in four 256x128 banks.
module eou64_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // Scan chains are stitched in the layout flow
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    input  logic         hint_valid,
    input  logic [31:0]  hint_row,
    output logic         hint_credit,

    input  logic         row_valid,
    input  logic         row_first,
    input  logic [63:0]  row_data,
    output logic         row_credit,

    output logic         rd_req_valid,
    input  logic         rd_req_ready,
    output logic [31:0]  rd_req_row,
    output logic         rd_req_kind,

    input  logic         rd_valid,
    input  logic         rd_kind,
    input  logic [127:0] rd_data,

    output logic         wr_req_valid,
    input  logic         wr_req_ready,
    output logic [31:0]  wr_req_row,
    output logic         wr_req_kind,
    output logic [1:0]   wr_req_part,

    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [127:0] wr_data,
    output logic         wr_last,

    input  logic         wr_resp_valid,
    input  logic         wr_resp_kind,

    input  logic [31:0]  cfg_rate,
    input  logic [31:0]  cfg_eps,
    input  logic         cfg_flush,

    output logic         stat_flush_done,
    output logic         stat_idle,
    output logic         stat_hit,
    output logic         stat_miss,
    output logic         stat_writeback,
    output logic         stat_update
);

    eou_lane #(
        .ROWS (64)
    ) u_core (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .hint_valid      (hint_valid),
        .hint_row        (hint_row),
        .hint_credit     (hint_credit),
        .row_valid       (row_valid),
        .row_first       (row_first),
        .row_data        (row_data),
        .row_credit      (row_credit),
        .rd_req_valid    (rd_req_valid),
        .rd_req_ready    (rd_req_ready),
        .rd_req_row      (rd_req_row),
        .rd_req_kind     (rd_req_kind),
        .rd_valid        (rd_valid),
        .rd_kind         (rd_kind),
        .rd_data         (rd_data),
        .wr_req_valid    (wr_req_valid),
        .wr_req_ready    (wr_req_ready),
        .wr_req_row      (wr_req_row),
        .wr_req_kind     (wr_req_kind),
        .wr_req_part     (wr_req_part),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_data         (wr_data),
        .wr_last         (wr_last),
        .wr_resp_valid   (wr_resp_valid),
        .wr_resp_kind    (wr_resp_kind),
        .cfg_rate        (cfg_rate),
        .cfg_eps         (cfg_eps),
        .cfg_flush       (cfg_flush),
        .stat_flush_done (stat_flush_done),
        .stat_idle       (stat_idle),
        .stat_hit        (stat_hit),
        .stat_miss       (stat_miss),
        .stat_writeback  (stat_writeback),
        .stat_update     (stat_update)
    );

endmodule
