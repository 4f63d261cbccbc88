// FP32 square root by radix-4 restoring digit recurrence, two root bits a cycle.
// A load cycle unpacks the operand, the following 13 cycles each pick the largest
// root digit 0 to 3 whose remainder stays non-negative (the three candidates are
// tried in parallel), and finish rounds the 26-bit root to nearest even. The
// remainder is exact, so the result is correctly rounded.
module eou_fp32_sqrt (
    input  logic        clk,
    input  logic        load,
    input  logic        finish,
    input  logic [31:0] operand,
    output logic [31:0] result
);

    localparam logic [31:0] QNAN = 32'h7FC00000;

    // ---------------------------------------------------------------
    // Load: unpack and classify
    // ---------------------------------------------------------------

    logic [7:0] operand_exp;
    logic       operand_zero;
    logic       operand_nan;
    logic       operand_inf;

    assign operand_exp = operand[30:23];
    assign operand_zero = (operand_exp == 8'd0);
    assign operand_nan = (operand_exp == 8'hFF) && (operand[22:0] != 23'd0);
    assign operand_inf = (operand_exp == 8'hFF) && (operand[22:0] == 23'd0);

    // An even biased exponent means an odd true exponent, so the radicand doubles
    logic [25:0] radicand;
    logic [7:0]  root_exp;

    assign radicand = operand_exp[0] ? {1'b0, 1'b1, operand[22:0], 1'b0} : {1'b1, operand[22:0], 2'b00};
    assign root_exp = 8'((9'(operand_exp) + 9'd127) >> 1);

    // ---------------------------------------------------------------
    // Iteration
    // ---------------------------------------------------------------

    // The radicand has 26 bits and 26 zero bits follow it; each step takes four
    logic [25:0] radicand_bits;
    logic [27:0] remainder;
    logic [25:0] root;

    logic [31:0] shifted;
    logic [31:0] root_ext;
    logic [31:0] subtrahend_1;
    logic [31:0] subtrahend_2;
    logic [31:0] subtrahend_3;
    logic [1:0]  digit;
    logic [27:0] next_remainder;

    // Digit d leaves 16 R + bits - (8 Q d + d^2)
    assign shifted = {remainder, radicand_bits[25:22]};
    assign root_ext = {6'd0, root};
    assign subtrahend_1 = (root_ext << 3) + 32'd1;
    assign subtrahend_2 = (root_ext << 4) + 32'd4;
    assign subtrahend_3 = (root_ext << 4) + (root_ext << 3) + 32'd9;

    // The remainder left by the chosen digit fits in 28 bits
    always_comb begin
        if (shifted >= subtrahend_3) begin
            digit = 2'd3;
            next_remainder = shifted[27:0] - subtrahend_3[27:0];
        end else if (shifted >= subtrahend_2) begin
            digit = 2'd2;
            next_remainder = shifted[27:0] - subtrahend_2[27:0];
        end else if (shifted >= subtrahend_1) begin
            digit = 2'd1;
            next_remainder = shifted[27:0] - subtrahend_1[27:0];
        end else begin
            digit = 2'd0;
            next_remainder = shifted[27:0];
        end
    end

    logic       sign;
    logic [7:0] exp;
    logic       zero;
    logic       nan;
    logic       inf;

    always_ff @(posedge clk) begin
        if (load) begin
            radicand_bits <= radicand;
            remainder <= 28'd0;
            root <= 26'd0;
            sign <= operand[31];
            exp <= root_exp;
            zero <= operand_zero;
            nan <= operand_nan || (operand[31] && !operand_zero);
            inf <= operand_inf;
        end else begin
            radicand_bits <= {radicand_bits[21:0], 4'd0};
            remainder <= next_remainder;
            root <= {root[23:0], digit};
        end
    end

    // ---------------------------------------------------------------
    // Finish: round to nearest even, pack
    // ---------------------------------------------------------------

    // The root lies in [1, 2) with its leading one in bit 25
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [30:0] rounded;

    assign guard = root[1];
    assign sticky = root[0] || (remainder != 28'd0);
    assign round_up = guard && (sticky || root[2]);
    assign rounded = {exp, root[24:2]} + 31'(round_up);

    always_ff @(posedge clk) begin
        if (finish) begin
            if (nan) begin
                result <= QNAN;
            end else if (zero) begin
                result <= {sign, 31'd0};
            end else if (inf) begin
                result <= {1'b0, 8'hFF, 23'd0};
            end else begin
                result <= {1'b0, rounded};
            end
        end
    end

endmodule
