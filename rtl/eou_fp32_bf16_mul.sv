// FP32 by BF16 multiplier, three pipeline stages, round to nearest even with flush to zero.
// Stage 1 forms the 24 x 8 significand product and the exponent sum, stage 2
// normalizes by one bit and takes the rounding decision, and stage 3 rounds and
// packs. A product whose rounded magnitude is below the smallest normal is
// flushed to a zero with the product's sign.
module eou_fp32_bf16_mul (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [15:0] b,
    output logic [31:0] product
);

    localparam logic [31:0] QNAN = 32'h7FC00000;

    // ---------------------------------------------------------------
    // Stage 1: unpack, significand product, exponent sum
    // ---------------------------------------------------------------

    logic [7:0] a_exp;
    logic [7:0] b_exp;
    logic       a_zero;
    logic       b_zero;
    logic       a_nan;
    logic       b_nan;
    logic       a_inf;
    logic       b_inf;

    assign a_exp = a[30:23];
    assign b_exp = b[14:7];
    assign a_zero = (a_exp == 8'd0);
    assign b_zero = (b_exp == 8'd0);
    assign a_nan = (a_exp == 8'hFF) && (a[22:0] != 23'd0);
    assign b_nan = (b_exp == 8'hFF) && (b[6:0] != 7'd0);
    assign a_inf = (a_exp == 8'hFF) && (a[22:0] == 23'd0);
    assign b_inf = (b_exp == 8'hFF) && (b[6:0] == 7'd0);

    logic [31:0] sig_product;
    logic signed [9:0] exp_sum;

    assign sig_product = {1'b1, a[22:0]} * {1'b1, b[6:0]};
    assign exp_sum = $signed({2'b00, a_exp}) + $signed({2'b00, b_exp}) - 10'sd127;

    // Special operands
    logic nan_1;
    logic inf_1;
    logic zero_1;

    assign nan_1 = a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
    assign inf_1 = a_inf || b_inf;
    assign zero_1 = a_zero || b_zero;

    logic              s2_sign;
    logic              s2_nan;
    logic              s2_inf;
    logic              s2_zero;
    logic signed [9:0] s2_exp;
    logic [31:0]       s2_sig;

    always_ff @(posedge clk) begin
        s2_sign <= a[31] ^ b[15];
        s2_nan <= nan_1;
        s2_inf <= inf_1;
        s2_zero <= zero_1;
        s2_exp <= exp_sum;
        s2_sig <= sig_product;
    end

    // ---------------------------------------------------------------
    // Stage 2: normalize, rounding decision
    // ---------------------------------------------------------------

    // The product of two significands in [1, 2) lies in [1, 4)
    logic [22:0]       fraction;
    logic              guard;
    logic              sticky;
    logic signed [9:0] result_exp;

    assign fraction = s2_sig[31] ? s2_sig[30:8] : s2_sig[29:7];
    assign guard = s2_sig[31] ? s2_sig[7] : s2_sig[6];
    assign sticky = s2_sig[31] ? (s2_sig[6:0] != 7'd0) : (s2_sig[5:0] != 6'd0);
    assign result_exp = s2_exp + 10'(s2_sig[31]);

    logic round_up;
    logic underflow;
    logic to_min_normal;
    logic overflow;

    assign round_up = guard && (sticky || fraction[0]);
    assign underflow = (result_exp < 10'sd1);
    assign overflow = (result_exp > 10'sd254);

    // Flushing is decided after rounding, so a carry can lift the product to the smallest normal
    assign to_min_normal = (result_exp == 10'sd0) && (fraction == 23'h7FFFFF) && round_up;

    logic        s3_sign;
    logic        s3_nan;
    logic        s3_inf;
    logic        s3_zero;
    logic        s3_underflow;
    logic        s3_to_min_normal;
    logic        s3_overflow;
    logic        s3_round_up;
    logic [30:0] s3_unrounded;

    always_ff @(posedge clk) begin
        s3_sign <= s2_sign;
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_zero <= s2_zero;
        s3_underflow <= underflow;
        s3_to_min_normal <= to_min_normal;
        s3_overflow <= overflow;
        s3_round_up <= round_up;
        s3_unrounded <= {result_exp[7:0], fraction};
    end

    // ---------------------------------------------------------------
    // Stage 3: round, pack
    // ---------------------------------------------------------------

    // A carry out of the fraction steps the exponent, up to infinity at 255
    logic [30:0] rounded;

    assign rounded = s3_unrounded + 31'(s3_round_up);

    always_ff @(posedge clk) begin
        if (s3_nan) begin
            product <= QNAN;
        end else if (s3_inf) begin
            product <= {s3_sign, 8'hFF, 23'd0};
        end else if (s3_zero) begin
            product <= {s3_sign, 31'd0};
        end else if (s3_to_min_normal) begin
            product <= {s3_sign, 8'h01, 23'd0};
        end else if (s3_underflow) begin
            product <= {s3_sign, 31'd0};
        end else if (s3_overflow) begin
            product <= {s3_sign, 8'hFF, 23'd0};
        end else begin
            product <= {s3_sign, rounded};
        end
    end

endmodule
