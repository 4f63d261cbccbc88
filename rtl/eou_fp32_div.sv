// FP32 divider by radix-4 restoring digit recurrence, two quotient bits a cycle.
// A load cycle unpacks both operands, prescales the dividend so that the quotient
// lies in [1, 2) and forms three times the divisor. Each of the following 13
// cycles compares the partial remainder against one, two and three divisors in
// parallel, and finish rounds the 26-bit quotient to nearest even with the exact
// remainder as sticky, flushing results whose rounded magnitude is subnormal.
module eou_fp32_div (
    input  logic        clk,
    input  logic        load,
    input  logic        finish,
    input  logic [31:0] dividend,
    input  logic [31:0] divisor,
    output logic [31:0] quotient
);

    localparam logic [31:0] QNAN = 32'h7FC00000;

    // ---------------------------------------------------------------
    // Load: unpack, classify, prescale
    // ---------------------------------------------------------------

    logic [7:0] n_exp;
    logic [7:0] d_exp;
    logic       n_zero;
    logic       d_zero;
    logic       n_nan;
    logic       d_nan;
    logic       n_inf;
    logic       d_inf;

    assign n_exp = dividend[30:23];
    assign d_exp = divisor[30:23];
    assign n_zero = (n_exp == 8'd0);
    assign d_zero = (d_exp == 8'd0);
    assign n_nan = (n_exp == 8'hFF) && (dividend[22:0] != 23'd0);
    assign d_nan = (d_exp == 8'hFF) && (divisor[22:0] != 23'd0);
    assign n_inf = (n_exp == 8'hFF) && (dividend[22:0] == 23'd0);
    assign d_inf = (d_exp == 8'hFF) && (divisor[22:0] == 23'd0);

    logic              below;
    logic [25:0]       first_remainder;
    logic [25:0]       divisor_x3;
    logic signed [9:0] quotient_exp;

    // A dividend significand below the divisor's is doubled, one less in the exponent
    assign below = (dividend[22:0] < divisor[22:0]);
    assign first_remainder = below ? {1'b1, dividend[22:0], 2'b00} : {1'b0, 1'b1, dividend[22:0], 1'b0};
    assign divisor_x3 = {1'b0, 1'b1, divisor[22:0], 1'b0} + {2'b00, 1'b1, divisor[22:0]};
    assign quotient_exp = $signed({2'b00, n_exp}) - $signed({2'b00, d_exp}) + 10'sd127 - 10'(below);

    // ---------------------------------------------------------------
    // Iteration
    // ---------------------------------------------------------------

    logic [25:0] partial;
    logic [23:0] divisor_x1;
    logic [25:0] divisor_x3_q;
    logic [24:0] quotient_bits;

    logic [25:0] divisor_x2;
    logic [1:0]  digit;
    logic [23:0] left;

    assign divisor_x2 = {1'b0, divisor_x1, 1'b0};

    // What is left after the digit is below the divisor, so 24 bits
    always_comb begin
        if (partial >= divisor_x3_q) begin
            digit = 2'd3;
            left = partial[23:0] - divisor_x3_q[23:0];
        end else if (partial >= divisor_x2) begin
            digit = 2'd2;
            left = partial[23:0] - divisor_x2[23:0];
        end else if (partial >= {2'b00, divisor_x1}) begin
            digit = 2'd1;
            left = partial[23:0] - divisor_x1;
        end else begin
            digit = 2'd0;
            left = partial[23:0];
        end
    end

    logic              sign;
    logic signed [9:0] exp;
    logic              nan;
    logic              inf;
    logic              zero;

    always_ff @(posedge clk) begin
        if (load) begin
            partial <= first_remainder;
            divisor_x1 <= {1'b1, divisor[22:0]};
            divisor_x3_q <= divisor_x3;
            quotient_bits <= 25'd0;
            sign <= dividend[31] ^ divisor[31];
            exp <= quotient_exp;
            nan <= n_nan || d_nan || (n_inf && d_inf) || (n_zero && d_zero);
            inf <= n_inf || d_zero;
            zero <= n_zero || d_inf;
        end else begin
            partial <= {left, 2'b00};
            quotient_bits <= {quotient_bits[22:0], digit};
        end
    end

    // ---------------------------------------------------------------
    // Finish: round to nearest even, range, pack
    // ---------------------------------------------------------------

    // The quotient lies in [1, 2), and its leading one has been shifted out
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [30:0] rounded;
    logic        underflow;
    logic        overflow;
    logic        to_min_normal;

    assign guard = quotient_bits[1];
    assign sticky = quotient_bits[0] || (partial != 26'd0);
    assign round_up = guard && (sticky || quotient_bits[2]);
    assign rounded = {exp[7:0], quotient_bits[24:2]} + 31'(round_up);
    assign underflow = (exp < 10'sd1);
    assign overflow = (exp > 10'sd254);

    // Flushing is decided after rounding, so a carry can lift the quotient to the smallest normal
    assign to_min_normal = (exp == 10'sd0) && (quotient_bits[24:2] == 23'h7FFFFF) && round_up;

    always_ff @(posedge clk) begin
        if (finish) begin
            if (nan) begin
                quotient <= QNAN;
            end else if (inf) begin
                quotient <= {sign, 8'hFF, 23'd0};
            end else if (zero) begin
                quotient <= {sign, 31'd0};
            end else if (to_min_normal) begin
                quotient <= {sign, 8'h01, 23'd0};
            end else if (underflow) begin
                quotient <= {sign, 31'd0};
            end else if (overflow) begin
                quotient <= {sign, 8'hFF, 23'd0};
            end else begin
                quotient <= {sign, rounded};
            end
        end
    end

endmodule
