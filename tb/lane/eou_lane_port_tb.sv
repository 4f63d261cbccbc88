`timescale 1ns/1ps

// Port bench of the 32-row lane
module eou_lane_port_tb;
    logic clk;
    logic rst_n;
    logic scan_en;
    logic [3:0] scan_in;
    logic [3:0] scan_out;
    logic hint_valid;
    logic [31:0] hint_row;
    logic hint_credit;
    logic row_valid;
    logic row_first;
    logic [63:0] row_data;
    logic row_credit;
    logic rd_req_valid;
    logic rd_req_ready;
    logic [31:0] rd_req_row;
    logic rd_req_kind;
    logic rd_valid;
    logic rd_kind;
    logic [127:0] rd_data;
    logic wr_req_valid;
    logic wr_req_ready;
    logic [31:0] wr_req_row;
    logic wr_req_kind;
    logic [1:0] wr_req_part;
    logic wr_valid;
    logic wr_ready;
    logic [127:0] wr_data;
    logic wr_last;
    logic wr_resp_valid;
    logic wr_resp_kind;
    logic [31:0] cfg_rate;
    logic [31:0] cfg_eps;
    logic cfg_flush;
    logic stat_flush_done;
    logic stat_idle;
    logic stat_hit;
    logic stat_miss;
    logic stat_writeback;
    logic stat_update;

    eou_lane dut (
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

    eou_lane_port_bench #(.LANE_ROWS(32)) bench (.*);

endmodule
