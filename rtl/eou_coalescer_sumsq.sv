// Sum of squares of a finished row, in the order that the specification fixes.
// Each beat's four squares are added in pairs and the pairs summed into q_k,
// which goes into one of four interleaved partial sums s_m (m = k mod 4). After
// beat 15 one adder forms (s0 + s1) + (s2 + s3) over its next seven cycles.
module eou_coalescer_sumsq #(
    parameter int MERGE_COLUMNS = 4,
    localparam int STEP_BITS = (MERGE_COLUMNS == 4) ? 4 : 5
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rounded_valid,
    input  logic [STEP_BITS-1:0] rounded_step,
    // A square has no use for the sign bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16*MERGE_COLUMNS-1:0] rounded,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        sumsq_valid,
    output logic [31:0] sumsq,

    output logic        idle
);

    localparam int COLUMNS = MERGE_COLUMNS;
    localparam int PAIRS = MERGE_COLUMNS / 2;
    localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

    // Squares
    logic [31:0] square [COLUMNS];
    logic [1:0]  square_valid;
    logic [STEP_BITS-1:0] square_tag [2];

    for (genvar c = 0; c < COLUMNS; c++) begin : g_square
        eou_bf16_square u_square (
            .clk       (clk),
            .magnitude (rounded[16*c +: 15]),
            .square    (square[c])
        );
    end

    // Pair sums
    logic [31:0] pair [PAIRS];
    logic [2:0]  pair_valid;
    logic [STEP_BITS-1:0] pair_tag [3];
    logic [3:0]  pair_beat;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        eou_fp32_add u_pair (
            .clk (clk),
            .a   (square[2*p]),
            .b   (square[2*p+1]),
            .sum (pair[p])
        );
    end

    assign pair_beat = pair_tag[2][STEP_BITS-1 -: 4];

    // Beat sums q_k
    logic        beat_in_valid;
    logic [31:0] beat_a;
    logic [31:0] beat_b;
    logic [31:0] beat_sum;
    logic [2:0]  beat_valid;
    logic [3:0]  beat_tag [3];

    generate
        if (PAIRS == 2) begin : g_four
            assign beat_in_valid = pair_valid[2];
            assign beat_a = pair[0];
            assign beat_b = pair[1];
        end else begin : g_two
            logic [31:0] low_pair;
            logic        pair_half;

            assign pair_half = pair_tag[2][0];

            // The halves of a beat leave the pair adder on consecutive cycles
            always_ff @(posedge clk) begin
                if (pair_valid[2] && !pair_half) begin
                    low_pair <= pair[0];
                end
            end

            assign beat_in_valid = pair_valid[2] && pair_half;
            assign beat_a = low_pair;
            assign beat_b = pair[0];
        end
    endgenerate

    eou_fp32_add u_beat (
        .clk (clk),
        .a   (beat_a),
        .b   (beat_b),
        .sum (beat_sum)
    );

    // Partial sums s_m. The first q of each s_m goes through the adder with -0,
    // which returns it unchanged, so that every update lands in s_m three cycles
    // after its q and the previous row's s_m stay intact for the final sum.
    logic [31:0] partial [4];
    logic [31:0] partial_b;
    logic [31:0] partial_sum;
    logic [2:0]  partial_valid;
    logic [3:0]  partial_tag [3];
    logic [3:0]  beat_k;
    logic [3:0]  partial_k;

    assign beat_k = beat_tag[2];
    assign partial_k = partial_tag[2];
    assign partial_b = (beat_k < 4'd4) ? NEGATIVE_ZERO : partial[beat_k[1:0]];

    eou_fp32_add u_partial (
        .clk (clk),
        .a   (beat_sum),
        .b   (partial_b),
        .sum (partial_sum)
    );

    always_ff @(posedge clk) begin
        if (partial_valid[2]) begin
            partial[partial_k[1:0]] <= partial_sum;
        end
    end

    // Final sum on one adder: s0 + s1, then s2 + s3, then the two halves
    logic        finish;
    logic [7:1]  phase;
    logic [31:0] final_a;
    logic [31:0] final_b;
    logic [31:0] final_sum;
    logic [31:0] first_half;

    assign finish = partial_valid[2] && (partial_k == 4'd15);

    always_comb begin
        if (finish) begin
            final_a = partial[0];
            final_b = partial[1];
        end else if (phase[1]) begin
            final_a = partial[2];
            final_b = partial[3];
        end else begin
            final_a = first_half;
            final_b = final_sum;
        end
    end

    eou_fp32_add u_final (
        .clk (clk),
        .a   (final_a),
        .b   (final_b),
        .sum (final_sum)
    );

    always_ff @(posedge clk) begin
        if (phase[3]) begin
            first_half <= final_sum;
        end
    end

    // Valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            square_valid <= 2'd0;
            pair_valid <= 3'd0;
            beat_valid <= 3'd0;
            partial_valid <= 3'd0;
            phase <= 7'd0;
        end else begin
            square_valid <= {square_valid[0], rounded_valid};
            pair_valid <= {pair_valid[1:0], square_valid[1]};
            beat_valid <= {beat_valid[1:0], beat_in_valid};
            partial_valid <= {partial_valid[1:0], beat_valid[2]};
            phase <= {phase[6:1], finish};
        end
    end

    // Tags
    always_ff @(posedge clk) begin
        square_tag[0] <= rounded_step;
        square_tag[1] <= square_tag[0];
        pair_tag[0] <= square_tag[1];
        pair_tag[1] <= pair_tag[0];
        pair_tag[2] <= pair_tag[1];
        beat_tag[0] <= pair_beat;
        beat_tag[1] <= beat_tag[0];
        beat_tag[2] <= beat_tag[1];
        partial_tag[0] <= beat_k;
        partial_tag[1] <= partial_tag[0];
        partial_tag[2] <= partial_tag[1];
    end

    assign sumsq_valid = phase[7];
    assign sumsq = final_sum;

    assign idle = (square_valid == 2'd0) && (pair_valid == 3'd0) && (beat_valid == 3'd0) && (partial_valid == 3'd0) && !finish && (phase == 7'd0);

endmodule
