// Rounding of finished sums to BF16 and assembly of staging data words
module eou_coalescer_round #(
    parameter int MERGE_COLUMNS = 4,
    localparam int STEP_BITS = (MERGE_COLUMNS == 4) ? 4 : 5
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sum_valid,
    input  logic [STEP_BITS-1:0] sum_step,
    input  logic [5:0]  sum_stage_slot,
    input  logic [32*MERGE_COLUMNS-1:0] sum_data,

    // Staging data word
    output logic        word_valid,
    output logic [9:0]  word_index,
    output logic [63:0] word_data,

    // Rounded values for the sum of squares
    output logic        rounded_valid,
    output logic [STEP_BITS-1:0] rounded_step,
    output logic [16*MERGE_COLUMNS-1:0] rounded,

    output logic        idle
);

    localparam int COLUMNS = MERGE_COLUMNS;

    logic [16*COLUMNS-1:0] rounded_next;
    logic [9:0]            index_next;

    // Round to nearest even, NaN to the canonical NaN
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        logic [31:0] value;
        logic        is_nan;
        logic        round_up;

        assign value = sum_data[32*c +: 32];
        assign is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
        assign round_up = value[15] && (value[16] || (value[14:0] != 15'd0));
        assign rounded_next[16*c +: 16] = is_nan ? 16'h7FC0 : value[31:16] + 16'(round_up);
    end

    // Word w of staging slot s is at linear index 17*s + 1 + w, after the header
    assign index_next = {sum_stage_slot, 4'd0} + 10'(sum_stage_slot) + 10'(sum_step[STEP_BITS-1 -: 4]) + 10'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rounded_valid <= 1'b0;
        end else begin
            rounded_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        rounded_step <= sum_step;
        rounded <= rounded_next;
        word_index <= index_next;
    end

    generate
        if (COLUMNS == 4) begin : g_four
            assign word_valid = rounded_valid;
            assign word_data = rounded;
        end else begin : g_two
            logic [31:0] low_half;

            // The two halves of a beat come on consecutive cycles
            always_ff @(posedge clk) begin
                if (rounded_valid && !rounded_step[0]) begin
                    low_half <= rounded;
                end
            end

            assign word_valid = rounded_valid && rounded_step[0];
            assign word_data = {rounded, low_half};
        end
    endgenerate

    assign idle = !rounded_valid;

endmodule
