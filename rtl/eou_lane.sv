// Lane partition: a four-way cache of FP32 weights and accumulators with the row update.
// Hints are looked up in hint order and allocate ways, misses fetch their row
// once no write-back of it is outstanding, and the rows that arrive from the
// coalescer are stepped and updated one element a cycle. Dirty victims and, on
// a flush, every dirty row are written back in five bursts. The cache holds
// ROWS rows, 32 (the 32-row lane itself) or 64 (the core of eou64_lane).
module eou_lane #(
    parameter int ROWS = 32
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // Scan chains are stitched in the layout flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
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

    assign scan_out = 4'd0;

    // Cache geometry: a bank word is one beat of 128 bits, and a bank holds 256 of them
    localparam int WAY_BITS  = $clog2(ROWS);
    localparam int BANKS     = ROWS / 16;
    localparam int BANK_BITS = $clog2(BANKS);

    // Input registers
    logic        hint_in_valid;
    logic [31:0] hint_in_row;
    logic        row_in_valid;
    logic        row_in_first;
    logic [63:0] row_in_data;
    logic        response_valid;
    logic        response_kind;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hint_in_valid  <= 1'b0;
            row_in_valid   <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            hint_in_valid  <= hint_valid;
            row_in_valid   <= row_valid;
            response_valid <= wr_resp_valid;
        end
    end

    always_ff @(posedge clk) begin
        hint_in_row   <= hint_row;
        row_in_first  <= row_first;
        row_in_data   <= row_data;
        response_kind <= wr_resp_kind;
    end

    // Hint queue
    logic        head_valid;
    logic [31:0] head_row;
    logic        lookup_pop;

    eou_lane_hint_queue u_hint_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (hint_in_valid),
        .push_row   (hint_in_row),
        .pop        (lookup_pop),
        .head_valid (head_valid),
        .head_row   (head_row),
        .credit     (hint_credit)
    );

    // Cache tags, lookup and allocation
    logic                lookup_hit;
    logic                lookup_miss;
    logic [WAY_BITS-1:0] lookup_way;
    logic                inflight_full;
    logic                fetch_busy;
    logic                table_full;
    logic                allocate_valid;
    logic [31:0]         allocate_row;
    logic [WAY_BITS-1:0] allocate_way;
    logic [ROWS-1:0]     way_filled;
    logic                filled;
    logic [WAY_BITS-1:0] filled_way;
    logic                row_done;
    logic [WAY_BITS-1:0] row_done_way;
    logic                flush_active;
    logic                flush_evict;
    logic [WAY_BITS-1:0] flush_way;
    logic                flush_way_ready;
    logic                flush_set_empty;

    eou_lane_tags #(
        .WAY_BITS (WAY_BITS)
    ) u_tags (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_row        (head_row),
        .lookup_hold     (flush_active || inflight_full),
        .fetch_busy      (fetch_busy),
        .table_full      (table_full),
        .lookup_pop      (lookup_pop),
        .lookup_hit      (lookup_hit),
        .lookup_miss     (lookup_miss),
        .lookup_way      (lookup_way),
        .allocate_valid  (allocate_valid),
        .allocate_row    (allocate_row),
        .allocate_way    (allocate_way),
        .filled          (filled),
        .filled_way      (filled_way),
        .way_filled      (way_filled),
        .row_done        (row_done),
        .row_done_way    (row_done_way),
        .flush_evict     (flush_evict),
        .flush_way       (flush_way),
        .flush_way_ready (flush_way_ready),
        .flush_set_empty (flush_set_empty)
    );

    // Fetch
    logic [WAY_BITS-1:0] fetch_way;
    logic [31:0]         fetch_row;
    logic                fetch_issue;
    logic                table_holds_row;
    logic                table_reads_way;

    eou_lane_fetch #(
        .WAY_BITS (WAY_BITS)
    ) u_fetch (
        .clk          (clk),
        .rst_n        (rst_n),
        .miss         (lookup_miss),
        .miss_way     (lookup_way),
        .miss_row     (head_row),
        .busy         (fetch_busy),
        .way          (fetch_way),
        .row          (fetch_row),
        .row_held     (table_holds_row),
        .way_held     (table_reads_way),
        .rd_req_valid (rd_req_valid),
        .rd_req_ready (rd_req_ready),
        .rd_req_row   (rd_req_row),
        .rd_req_kind  (rd_req_kind),
        .issue        (fetch_issue)
    );

    // Write-back table
    logic                table_empty;
    logic                job_valid;
    logic [31:0]         job_row;
    logic [WAY_BITS-1:0] job_way;
    logic                job_take;
    logic                readout_done;

    eou_lane_writeback_table #(
        .WAY_BITS (WAY_BITS)
    ) u_table (
        .clk            (clk),
        .rst_n          (rst_n),
        .allocate       (allocate_valid),
        .allocate_row   (allocate_row),
        .allocate_way   (allocate_way),
        .full           (table_full),
        .empty          (table_empty),
        .job_valid      (job_valid),
        .job_row        (job_row),
        .job_way        (job_way),
        .job_take       (job_take),
        .readout_done   (readout_done),
        .response_valid (response_valid),
        .response_kind  (response_kind),
        .check_row      (fetch_row),
        .check_way      (fetch_way),
        .holds_row      (table_holds_row),
        .reads_way      (table_reads_way)
    );

    // Flush
    logic flush_done;

    // The 64-row walk passes empty sets whole (Derivative with 64-row lane caches, Flush)
    eou_lane_flush #(
        .WAY_BITS        (WAY_BITS),
        .SKIP_EMPTY_SETS (ROWS > 32)
    ) u_flush (
        .clk             (clk),
        .rst_n           (rst_n),
        .request         (cfg_flush),
        .active          (flush_active),
        .evict           (flush_evict),
        .way             (flush_way),
        .way_ready       (flush_way_ready),
        .set_empty       (flush_set_empty),
        .table_empty     (table_empty),
        .done            (flush_done)
    );

    // Fill
    logic                 fill_bank_write;
    logic [BANK_BITS-1:0] fill_bank;
    logic [7:0]           fill_bank_address;
    logic [127:0]         fill_bank_data;
    logic                 fill_accumulator_write;
    logic [WAY_BITS-1:0]  fill_accumulator_way;
    logic [31:0]          fill_accumulator_value;
    logic                 fill_outstanding;

    eou_lane_fill #(
        .WAY_BITS (WAY_BITS),
        .BANKS    (BANKS)
    ) u_fill (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .rd_valid          (rd_valid),
        .rd_kind           (rd_kind),
        .rd_data           (rd_data),
        .fetch_issue       (fetch_issue),
        .fetch_way         (fetch_way),
        .bank_write        (fill_bank_write),
        .bank_index        (fill_bank),
        .bank_address      (fill_bank_address),
        .bank_data         (fill_bank_data),
        .accumulator_write (fill_accumulator_write),
        .accumulator_way   (fill_accumulator_way),
        .accumulator_value (fill_accumulator_value),
        .filled            (filled),
        .filled_way        (filled_way),
        .outstanding       (fill_outstanding)
    );

    // Row buffer
    logic        header_slot;
    logic [1:0]  header_valid;
    logic [31:0] header_sum_squares;
    logic        buffer_slot;
    logic [3:0]  buffer_beat;
    logic [63:0] buffer_data;
    logic [1:0]  buffer_complete;
    logic        buffer_release;
    logic        buffer_empty;

    eou_lane_row_buffer u_row_buffer (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .beat_valid         (row_in_valid),
        .beat_first         (row_in_first),
        .beat_data          (row_in_data),
        .header_slot        (header_slot),
        .header_valid       (header_valid),
        .header_sum_squares (header_sum_squares),
        .read_slot          (buffer_slot),
        .read_beat          (buffer_beat),
        .read_data          (buffer_data),
        .complete           (buffer_complete),
        .release_slot       (buffer_release),
        .credit             (row_credit),
        .empty              (buffer_empty)
    );

    // Step sequencing
    logic                step_read_request;
    logic                step_write_request;
    logic [WAY_BITS-1:0] step_way;
    logic [31:0]         step_accumulator;
    logic                step_read_grant;
    logic                step_write_grant;
    logic [31:0]         accumulator_read_data;
    logic                ready_valid;
    logic [WAY_BITS-1:0] ready_way;
    logic                ready_slot;
    logic [31:0]         ready_step;
    logic                ready_take;
    logic                sequencer_idle;

    eou_lane_row_sequencer #(
        .WAY_BITS (WAY_BITS)
    ) u_sequencer (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .scan_en                   (scan_en),
        .lookup_valid              (lookup_pop),
        .lookup_way                (lookup_way),
        .inflight_full             (inflight_full),
        .way_filled                (way_filled),
        .header_slot               (header_slot),
        .header_valid              (header_valid),
        .header_sum_squares        (header_sum_squares),
        .row_complete              (buffer_complete),
        .accumulator_read_request  (step_read_request),
        .accumulator_write_request (step_write_request),
        .accumulator_way           (step_way),
        .accumulator_value         (step_accumulator),
        .accumulator_read_grant    (step_read_grant),
        .accumulator_write_grant   (step_write_grant),
        .accumulator_read_data     (accumulator_read_data),
        .cfg_rate                  (cfg_rate),
        .cfg_eps                   (cfg_eps),
        .ready_valid               (ready_valid),
        .ready_way                 (ready_way),
        .ready_slot                (ready_slot),
        .ready_step                (ready_step),
        .ready_take                (ready_take),
        .idle                      (sequencer_idle)
    );

    // Update engine
    logic                    update_read_request;
    logic [BANK_BITS-1:0]    update_read_bank;
    logic [7:0]              update_read_address;
    logic                    update_read_grant;
    logic                    update_write_request;
    logic [BANK_BITS-1:0]    update_write_bank;
    logic [7:0]              update_write_address;
    logic [127:0]            update_write_data;
    logic                    update_write_grant;
    logic [BANKS-1:0][127:0] bank_read_data;
    logic                    update_idle;

    eou_lane_update #(
        .WAY_BITS (WAY_BITS),
        .BANKS    (BANKS)
    ) u_update (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .row_valid      (ready_valid),
        .row_way        (ready_way),
        .row_slot       (ready_slot),
        .row_step       (ready_step),
        .row_take       (ready_take),
        .buffer_slot    (buffer_slot),
        .buffer_beat    (buffer_beat),
        .buffer_data    (buffer_data),
        .buffer_release (buffer_release),
        .read_request   (update_read_request),
        .read_bank      (update_read_bank),
        .read_address   (update_read_address),
        .read_grant     (update_read_grant),
        .bank_read_data (bank_read_data),
        .write_request  (update_write_request),
        .write_bank     (update_write_bank),
        .write_address  (update_write_address),
        .write_data     (update_write_data),
        .write_grant    (update_write_grant),
        .row_done       (row_done),
        .row_done_way   (row_done_way),
        .idle           (update_idle)
    );

    // Eviction
    logic                 evict_read_request;
    logic [BANK_BITS-1:0] evict_read_bank;
    logic [7:0]           evict_read_address;
    logic                 evict_read_grant;
    logic                 evict_accumulator_request;
    logic [WAY_BITS-1:0]  evict_accumulator_way;
    logic                 evict_accumulator_grant;
    logic                 evict_idle;

    eou_lane_evict #(
        .WAY_BITS (WAY_BITS),
        .BANKS    (BANKS)
    ) u_evict (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .scan_en                  (scan_en),
        .job_valid                (job_valid),
        .job_row                  (job_row),
        .job_way                  (job_way),
        .job_take                 (job_take),
        .readout_done             (readout_done),
        .bank_read_request        (evict_read_request),
        .bank_read_index          (evict_read_bank),
        .bank_read_address        (evict_read_address),
        .bank_read_grant          (evict_read_grant),
        .bank_read_data           (bank_read_data),
        .accumulator_read_request (evict_accumulator_request),
        .accumulator_way          (evict_accumulator_way),
        .accumulator_read_grant   (evict_accumulator_grant),
        .accumulator_read_data    (accumulator_read_data),
        .wr_req_valid             (wr_req_valid),
        .wr_req_ready             (wr_req_ready),
        .wr_req_row               (wr_req_row),
        .wr_req_kind              (wr_req_kind),
        .wr_req_part              (wr_req_part),
        .wr_valid                 (wr_valid),
        .wr_ready                 (wr_ready),
        .wr_data                  (wr_data),
        .wr_last                  (wr_last),
        .idle                     (evict_idle)
    );

    // Memories
    eou_lane_banks #(
        .BANKS (BANKS)
    ) u_banks (
        .clk                  (clk),
        .fill_write           (fill_bank_write),
        .fill_bank            (fill_bank),
        .fill_address         (fill_bank_address),
        .fill_data            (fill_bank_data),
        .update_write_request (update_write_request),
        .update_write_bank    (update_write_bank),
        .update_write_address (update_write_address),
        .update_write_data    (update_write_data),
        .update_write_grant   (update_write_grant),
        .update_read_request  (update_read_request),
        .update_read_bank     (update_read_bank),
        .update_read_address  (update_read_address),
        .update_read_grant    (update_read_grant),
        .evict_read_request   (evict_read_request),
        .evict_read_bank      (evict_read_bank),
        .evict_read_address   (evict_read_address),
        .evict_read_grant     (evict_read_grant),
        .bank_read_data       (bank_read_data)
    );

    eou_lane_accumulators #(
        .WAY_BITS (WAY_BITS)
    ) u_accumulators (
        .clk                (clk),
        .fill_write         (fill_accumulator_write),
        .fill_way           (fill_accumulator_way),
        .fill_value         (fill_accumulator_value),
        .step_write_request (step_write_request),
        .step_read_request  (step_read_request),
        .step_way           (step_way),
        .step_value         (step_accumulator),
        .step_write_grant   (step_write_grant),
        .step_read_grant    (step_read_grant),
        .evict_read_request (evict_accumulator_request),
        .evict_way          (evict_accumulator_way),
        .evict_read_grant   (evict_accumulator_grant),
        .read_data          (accumulator_read_data)
    );

    // Status outputs
    logic idle;

    assign idle = !hint_in_valid && !head_valid && !row_in_valid && buffer_empty && sequencer_idle
               && update_idle && !fetch_busy && !fill_outstanding && table_empty && evict_idle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_flush_done <= 1'b0;
            stat_idle       <= 1'b0;
            stat_hit        <= 1'b0;
            stat_miss       <= 1'b0;
            stat_writeback  <= 1'b0;
            stat_update     <= 1'b0;
        end else begin
            stat_flush_done <= cfg_flush && flush_done;
            stat_idle       <= idle;
            stat_hit        <= lookup_hit;
            stat_miss       <= lookup_miss;
            stat_writeback  <= allocate_valid;
            stat_update     <= row_done;
        end
    end

endmodule
