// Beat issue into the merge pipeline. It follows the position in the stream,
// sends a hint on the first beat of a new row and takes a staging slot on the
// first beat of a last duplicate. A beat is issued only once both are granted,
// so nothing after this point ever stalls. At two merge columns each beat goes
// out as two halves on consecutive cycles.
module eou_coalescer_issue #(
    parameter int MERGE_COLUMNS = 4,
    localparam int STEP_BITS = (MERGE_COLUMNS == 4) ? 4 : 5
) (
    input  logic        clk,
    input  logic        rst_n,

    // Beat from the input stage
    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic [1:0]  beat_lane,
    input  logic        beat_last,
    input  logic        beat_last_dup,
    output logic        beat_take,

    // Hint credits and hint send
    input  logic [3:0]  hint_ready,
    output logic        hint_send,

    // Staging slot
    input  logic        slot_ready,
    input  logic [5:0]  slot_free,
    output logic        slot_take,

    // Issued beat or half beat
    output logic        issue_valid,
    output logic        issue_first,
    output logic        issue_last,
    output logic [STEP_BITS-1:0] issue_step,
    output logic [1:0]  issue_merge_slot,
    output logic [5:0]  issue_stage_slot,
    output logic [16*MERGE_COLUMNS-1:0] issue_data,

    output logic        idle
);

    localparam int HALVES = 4 / MERGE_COLUMNS;

    logic       new_row;
    logic [3:0] beat_index;
    logic       half;
    logic [1:0] merge_slot;
    logic [5:0] stage_slot;
    logic       first_beat;
    logic       need_hint;
    logic       need_slot;
    logic       last_half;

    assign first_beat = (beat_index == 4'd0) && !half;
    assign need_hint = first_beat && new_row;
    assign need_slot = first_beat && beat_last_dup;

    assign issue_valid = beat_valid && (!need_hint || hint_ready[beat_lane]) && (!need_slot || slot_ready);
    assign last_half = (HALVES == 1) || half;
    assign beat_take = issue_valid && last_half;
    assign hint_send = issue_valid && need_hint;
    assign slot_take = issue_valid && need_slot;

    // Stream position
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            new_row <= 1'b1;
            beat_index <= 4'd0;
            merge_slot <= 2'd0;
        end else if (beat_take) begin
            beat_index <= beat_last ? 4'd0 : beat_index + 4'd1;
            if (beat_last) begin
                new_row <= beat_last_dup;
            end
            if (beat_last && beat_last_dup) begin
                merge_slot <= merge_slot + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (slot_take) begin
            stage_slot <= slot_free;
        end
    end

    generate
        if (HALVES == 2) begin : g_halves
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    half <= 1'b0;
                end else if (issue_valid) begin
                    half <= !half;
                end
            end
            assign issue_data = half ? beat_data[63:32] : beat_data[31:0];
            assign issue_step = {beat_index, half};
        end else begin : g_whole
            assign half = 1'b0;
            assign issue_data = beat_data;
            assign issue_step = beat_index;
        end
    endgenerate

    assign issue_first = new_row;
    assign issue_last = beat_last_dup;
    assign issue_merge_slot = merge_slot;
    assign issue_stage_slot = need_slot ? slot_free : stage_slot;

    assign idle = !beat_valid && new_row && (beat_index == 4'd0) && !half;

endmodule
