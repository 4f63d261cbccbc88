// Adagrad step unit of a lane: a' = a + sumsq / 64, then step = rate / (sqrt(a') + eps).
// Inputs are taken on start, the mean is an exponent decrement, and one shared
// FP32 adder forms first a' and then sqrt(a') + eps around the radix-4 square
// root. The radix-4 divider gives the step 37 cycles after start, when done
// pulses. Every stage is rounded as a separate FP32 operation.
module eou_lane_step (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    output logic        busy,
    input  logic [31:0] accumulator,
    input  logic [31:0] sum_squares,
    input  logic [31:0] rate,
    input  logic [31:0] epsilon,
    output logic        done,
    output logic [31:0] accumulator_new,
    output logic [31:0] step
);

    // Schedule, in cycles after the start cycle
    localparam logic [5:0] SQRT_LOAD = 6'd4;
    localparam logic [5:0] SQRT_FINISH = 6'd18;
    localparam logic [5:0] SECOND_ADD = 6'd19;
    localparam logic [5:0] DIV_LOAD = 6'd22;
    localparam logic [5:0] DIV_FINISH = 6'd36;

    // ---------------------------------------------------------------
    // Control
    // ---------------------------------------------------------------

    logic       accept;
    logic [5:0] cycle;

    assign accept = start && !busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            cycle <= 6'd0;
            done <= 1'b0;
        end else begin
            done <= busy && (cycle == DIV_FINISH);
            if (accept) begin
                busy <= 1'b1;
                cycle <= 6'd1;
            end else if (busy) begin
                busy <= (cycle != DIV_FINISH);
                cycle <= cycle + 6'd1;
            end
        end
    end

    // Working registers run only while a step is in progress
    logic clk_work;

    eou_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy || start),
        .test_enable (scan_en),
        .clk_gated   (clk_work)
    );

    // ---------------------------------------------------------------
    // Mean of the squares, sumsq * 2^-6
    // ---------------------------------------------------------------

    // Exact down to the smallest normal, flushed below it
    logic [7:0]  sumsq_exp;
    logic [31:0] mean;

    assign sumsq_exp = sum_squares[30:23];

    always_comb begin
        if (sumsq_exp == 8'hFF) begin
            mean = sum_squares;
        end else if (sumsq_exp > 8'd6) begin
            mean = {sum_squares[31], sumsq_exp - 8'd6, sum_squares[22:0]};
        end else begin
            mean = {sum_squares[31], 31'd0};
        end
    end

    // ---------------------------------------------------------------
    // Operands, taken on start
    // ---------------------------------------------------------------

    logic [31:0] accumulator_q;
    logic [31:0] mean_q;
    logic [31:0] rate_q;
    logic [31:0] epsilon_q;

    always_ff @(posedge clk_work) begin
        if (accept) begin
            accumulator_q <= accumulator;
            mean_q <= mean;
            rate_q <= rate;
            epsilon_q <= epsilon;
        end
    end

    // ---------------------------------------------------------------
    // Shared adder: a + mean, then sqrt(a') + eps
    // ---------------------------------------------------------------

    logic        second_add;
    logic [31:0] root;
    logic [31:0] add_a;
    logic [31:0] add_b;
    logic [31:0] add_sum;

    assign second_add = (cycle >= SECOND_ADD);
    assign add_a = second_add ? root : accumulator_q;
    assign add_b = second_add ? epsilon_q : mean_q;

    eou_fp32_add u_add (
        .clk (clk_work),
        .a   (add_a),
        .b   (add_b),
        .sum (add_sum)
    );

    always_ff @(posedge clk_work) begin
        if (cycle == SQRT_LOAD) begin
            accumulator_new <= add_sum;
        end
    end

    // ---------------------------------------------------------------
    // Square root and division
    // ---------------------------------------------------------------

    eou_fp32_sqrt u_sqrt (
        .clk     (clk_work),
        .load    (cycle == SQRT_LOAD),
        .finish  (cycle == SQRT_FINISH),
        .operand (add_sum),
        .result  (root)
    );

    eou_fp32_div u_div (
        .clk      (clk_work),
        .load     (cycle == DIV_LOAD),
        .finish   (cycle == DIV_FINISH),
        .dividend (rate_q),
        .divisor  (add_sum),
        .quotient (step)
    );

endmodule
