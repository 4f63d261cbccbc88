// Coalescer partition. Gradient beats pass a skid buffer and are issued into the
// merge store, where the duplicates of each row are summed in FP32. The last
// duplicate's sums are rounded to BF16, written to a staging slot and squared
// into the row's sum of squares, which completes the slot's header. Each lane's
// reader then sends its rows in order over the credit-based row link.
module eou_coalescer #(
    parameter int MERGE_COLUMNS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    // Gradient input
    input  logic         grad_valid,
    output logic         grad_ready,
    input  logic [63:0]  grad_data,
    input  logic [31:0]  grad_row,
    input  logic         grad_last,
    input  logic         grad_last_dup,

    // Hint links
    output logic [3:0]   hint_valid,
    output logic [127:0] hint_row,
    input  logic [3:0]   hint_credit,

    // Row links
    output logic [3:0]   row_valid,
    output logic [3:0]   row_first,
    output logic [255:0] row_data,
    input  logic [3:0]   row_credit,

    output logic         stat_idle
);

    localparam int COLUMNS = MERGE_COLUMNS;
    localparam int STEP_BITS = (MERGE_COLUMNS == 4) ? 4 : 5;

    // Scan chains are stitched in the layout flow, so scan_in has no load here
    assign scan_out = 4'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] scan_unused;
    assign scan_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    // The pipelines, staging and queues reset one cycle after rst_n, so that
    // this large reset net has a whole cycle to fan out. The input stage, the
    // credits and the output registers are reset while either copy is low,
    // which keeps every ready and valid output low from the first cycle of a
    // reset and holds the input closed until the rest has been reset.
    logic state_rst_n;
    logic port_rst_n;

    always_ff @(posedge clk) begin
        state_rst_n <= rst_n;
    end

    assign port_rst_n = rst_n && state_rst_n;

    // Input
    logic        beat_valid;
    logic [63:0] beat_data;
    logic [31:0] beat_row;
    logic        beat_last;
    logic        beat_last_dup;
    logic        beat_take;

    eou_coalescer_input u_input (
        .clk           (clk),
        .rst_n         (port_rst_n),
        .grad_valid    (grad_valid),
        .grad_ready    (grad_ready),
        .grad_data     (grad_data),
        .grad_row      (grad_row),
        .grad_last     (grad_last),
        .grad_last_dup (grad_last_dup),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_row      (beat_row),
        .beat_last     (beat_last),
        .beat_last_dup (beat_last_dup),
        .beat_take     (beat_take)
    );

    // Issue
    logic [3:0]            hint_ready;
    logic                  hint_send;
    logic                  slot_ready;
    logic [5:0]            slot_free;
    logic                  slot_take;
    logic                  issue_valid;
    logic                  issue_first;
    logic                  issue_last;
    logic [STEP_BITS-1:0]  issue_step;
    logic [1:0]            issue_merge_slot;
    logic [5:0]            issue_stage_slot;
    logic [16*COLUMNS-1:0] issue_data;
    logic                  issue_idle;

    eou_coalescer_issue #(
        .MERGE_COLUMNS (COLUMNS)
    ) u_issue (
        .clk              (clk),
        .rst_n            (state_rst_n),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_lane        (beat_row[1:0]),
        .beat_last        (beat_last),
        .beat_last_dup    (beat_last_dup),
        .beat_take        (beat_take),
        .hint_ready       (hint_ready),
        .hint_send        (hint_send),
        .slot_ready       (slot_ready),
        .slot_free        (slot_free),
        .slot_take        (slot_take),
        .issue_valid      (issue_valid),
        .issue_first      (issue_first),
        .issue_last       (issue_last),
        .issue_step       (issue_step),
        .issue_merge_slot (issue_merge_slot),
        .issue_stage_slot (issue_stage_slot),
        .issue_data       (issue_data),
        .idle             (issue_idle)
    );

    // Hints
    logic hint_idle;

    eou_coalescer_hint u_hint (
        .clk         (clk),
        .rst_n       (port_rst_n),
        .scan_en     (scan_en),
        .send        (hint_send),
        .row         (beat_row),
        .ready       (hint_ready),
        .hint_valid  (hint_valid),
        .hint_row    (hint_row),
        .hint_credit (hint_credit),
        .idle        (hint_idle)
    );

    // Merge
    logic                  sum_valid;
    logic [STEP_BITS-1:0]  sum_step;
    logic [5:0]            sum_stage_slot;
    logic [32*COLUMNS-1:0] sum_data;
    logic                  merge_idle;

    eou_coalescer_merge #(
        .MERGE_COLUMNS (COLUMNS)
    ) u_merge (
        .clk              (clk),
        .rst_n            (state_rst_n),
        .issue_valid      (issue_valid),
        .issue_first      (issue_first),
        .issue_last       (issue_last),
        .issue_step       (issue_step),
        .issue_merge_slot (issue_merge_slot),
        .issue_stage_slot (issue_stage_slot),
        .issue_data       (issue_data),
        .sum_valid        (sum_valid),
        .sum_step         (sum_step),
        .sum_stage_slot   (sum_stage_slot),
        .sum_data         (sum_data),
        .idle             (merge_idle)
    );

    // Rounding
    logic                  word_valid;
    logic [9:0]            word_index;
    logic [63:0]           word_data;
    logic                  rounded_valid;
    logic [STEP_BITS-1:0]  rounded_step;
    logic [16*COLUMNS-1:0] rounded;
    logic                  round_idle;

    eou_coalescer_round #(
        .MERGE_COLUMNS (COLUMNS)
    ) u_round (
        .clk            (clk),
        .rst_n          (state_rst_n),
        .sum_valid      (sum_valid),
        .sum_step       (sum_step),
        .sum_stage_slot (sum_stage_slot),
        .sum_data       (sum_data),
        .word_valid     (word_valid),
        .word_index     (word_index),
        .word_data      (word_data),
        .rounded_valid  (rounded_valid),
        .rounded_step   (rounded_step),
        .rounded        (rounded),
        .idle           (round_idle)
    );

    // Sum of squares
    logic        sumsq_valid;
    logic [31:0] sumsq;
    logic        sumsq_idle;

    eou_coalescer_sumsq #(
        .MERGE_COLUMNS (COLUMNS)
    ) u_sumsq (
        .clk           (clk),
        .rst_n         (state_rst_n),
        .rounded_valid (rounded_valid),
        .rounded_step  (rounded_step),
        .rounded       (rounded),
        .sumsq_valid   (sumsq_valid),
        .sumsq         (sumsq),
        .idle          (sumsq_idle)
    );

    // Staging
    logic [3:0]   link_ready;
    logic [3:0]   link_start;
    logic [3:0]   link_valid;
    logic [3:0]   link_first;
    logic [7:0]   link_bank;
    logic [255:0] bank_data;
    logic         staging_idle;

    eou_coalescer_staging u_staging (
        .clk         (clk),
        .rst_n       (state_rst_n),
        .scan_en     (scan_en),
        .slot_ready  (slot_ready),
        .slot_free   (slot_free),
        .slot_take   (slot_take),
        .slot_row    (beat_row),
        .word_valid  (word_valid),
        .word_index  (word_index),
        .word_data   (word_data),
        .sumsq_valid (sumsq_valid),
        .sumsq       (sumsq),
        .link_ready  (link_ready),
        .link_start  (link_start),
        .link_valid  (link_valid),
        .link_first  (link_first),
        .link_bank   (link_bank),
        .bank_data   (bank_data),
        .idle        (staging_idle)
    );

    // Row links
    logic link_idle;

    eou_coalescer_link u_link (
        .clk        (clk),
        .rst_n      (port_rst_n),
        .scan_en    (scan_en),
        .start      (link_start),
        .ready      (link_ready),
        .beat_valid (link_valid),
        .beat_first (link_first),
        .beat_bank  (link_bank),
        .bank_data  (bank_data),
        .row_valid  (row_valid),
        .row_first  (row_first),
        .row_data   (row_data),
        .row_credit (row_credit),
        .idle       (link_idle)
    );

    // Idle
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            stat_idle <= 1'b0;
        end else begin
            stat_idle <= issue_idle && hint_idle && merge_idle && round_idle && sumsq_idle && staging_idle && link_idle;
        end
    end

endmodule
