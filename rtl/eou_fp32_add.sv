// FP32 adder, three pipeline stages, round to nearest even with flush to zero.
// Stage 1 orders the operands by magnitude and aligns the smaller one, stage 2
// adds or subtracts and counts leading zeros, and stage 3 normalizes, rounds
// and packs. Subnormal inputs read as zero and subnormal results become a zero
// with the exact result's sign, so no path handles denormals.
module eou_fp32_add (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] sum
);

    localparam logic [31:0] QNAN = 32'h7FC00000;

    // ---------------------------------------------------------------
    // Stage 1: unpack, order, align
    // ---------------------------------------------------------------

    logic       a_sign;
    logic       b_sign;
    logic [7:0] a_exp;
    logic [7:0] b_exp;
    logic       a_normal;
    logic       b_normal;
    logic       a_nan;
    logic       b_nan;
    logic       a_inf;
    logic       b_inf;
    logic [30:0] a_mag;
    logic [30:0] b_mag;

    assign a_sign = a[31];
    assign b_sign = b[31];
    assign a_exp = a[30:23];
    assign b_exp = b[30:23];
    assign a_normal = (a_exp != 8'd0);
    assign b_normal = (b_exp != 8'd0);
    assign a_nan = (a_exp == 8'hFF) && (a[22:0] != 23'd0);
    assign b_nan = (b_exp == 8'hFF) && (b[22:0] != 23'd0);
    assign a_inf = (a_exp == 8'hFF) && (a[22:0] == 23'd0);
    assign b_inf = (b_exp == 8'hFF) && (b[22:0] == 23'd0);

    // Subnormal inputs read as zero
    assign a_mag = a_normal ? a[30:0] : 31'd0;
    assign b_mag = b_normal ? b[30:0] : 31'd0;

    // Operand order
    logic        swap;
    logic [7:0]  diff_ab;
    logic [7:0]  diff_ba;
    logic [7:0]  exp_diff;
    logic        large_sign;
    logic [7:0]  large_exp;
    logic [23:0] large_sig;
    logic [23:0] small_sig;
    logic        subtract;

    assign swap = (b_mag > a_mag);
    assign diff_ab = a_mag[30:23] - b_mag[30:23];
    assign diff_ba = b_mag[30:23] - a_mag[30:23];
    assign exp_diff = swap ? diff_ba : diff_ab;
    assign large_sign = swap ? b_sign : a_sign;
    assign large_exp = swap ? b_mag[30:23] : a_mag[30:23];
    assign large_sig = swap ? {b_normal, b_mag[22:0]} : {a_normal, a_mag[22:0]};
    assign small_sig = swap ? {a_normal, a_mag[22:0]} : {b_normal, b_mag[22:0]};
    assign subtract = a_sign ^ b_sign;

    // Alignment: 24 bits, guard, round, then sticky from the rest
    logic [49:0] small_wide;
    logic [49:0] small_shifted;
    logic        shift_out;
    logic [26:0] small_aligned;

    assign small_wide = {small_sig, 26'd0};
    assign shift_out = (exp_diff > 8'd26);
    assign small_shifted = small_wide >> exp_diff[4:0];
    assign small_aligned[26:1] = shift_out ? 26'd0 : small_shifted[49:24];
    assign small_aligned[0] = shift_out ? (small_sig != 24'd0) : (small_shifted[23:0] != 24'd0);

    // Special operands
    logic nan_1;
    logic inf_1;
    logic inf_sign_1;

    assign nan_1 = a_nan || b_nan || (a_inf && b_inf && (a_sign != b_sign));
    assign inf_1 = a_inf || b_inf;
    assign inf_sign_1 = a_inf ? a_sign : b_sign;

    logic        s2_nan;
    logic        s2_inf;
    logic        s2_inf_sign;
    logic        s2_sign;
    logic        s2_both_negative;
    logic        s2_subtract;
    logic [7:0]  s2_exp;
    logic [23:0] s2_large_sig;
    logic [26:0] s2_small_aligned;

    always_ff @(posedge clk) begin
        s2_nan <= nan_1;
        s2_inf <= inf_1;
        s2_inf_sign <= inf_sign_1;
        s2_sign <= large_sign;
        s2_both_negative <= a_sign && b_sign;
        s2_subtract <= subtract;
        s2_exp <= large_exp;
        s2_large_sig <= large_sig;
        s2_small_aligned <= small_aligned;
    end

    // ---------------------------------------------------------------
    // Stage 2: add or subtract, count leading zeros
    // ---------------------------------------------------------------

    logic [27:0] large_ext;
    logic [27:0] small_ext;
    logic [27:0] raw_sum;

    assign large_ext = {1'b0, s2_large_sig, 3'b000};
    assign small_ext = {1'b0, s2_small_aligned};
    assign raw_sum = s2_subtract ? (large_ext - small_ext) : (large_ext + small_ext);

    // Leading zeros of the 28-bit sum
    logic [4:0] lead_zeros;

    always_comb begin
        lead_zeros = 5'd28;
        for (int i = 0; i < 28; i++) begin
            if (raw_sum[i]) begin
                lead_zeros = 5'(27 - i);
            end
        end
    end

    logic        s3_nan;
    logic        s3_inf;
    logic        s3_inf_sign;
    logic        s3_sign;
    logic        s3_both_negative;
    logic [7:0]  s3_exp;
    logic [26:0] s3_sum;
    logic [4:0]  s3_lead_zeros;

    always_ff @(posedge clk) begin
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_inf_sign <= s2_inf_sign;
        s3_sign <= s2_sign;
        s3_both_negative <= s2_both_negative;
        s3_exp <= s2_exp;
        s3_sum <= raw_sum[26:0];
        s3_lead_zeros <= lead_zeros;
    end

    // ---------------------------------------------------------------
    // Stage 3: normalize, round, pack
    // ---------------------------------------------------------------

    // The leading one is shifted out of the top, leaving fraction and round bits
    logic [26:0] normalized;
    logic        sum_zero;
    logic signed [9:0] result_exp;

    assign normalized = s3_sum << s3_lead_zeros;
    assign sum_zero = (s3_lead_zeros == 5'd28);
    assign result_exp = $signed({2'b00, s3_exp}) + 10'sd1 - $signed({5'b00000, s3_lead_zeros});

    // Round to nearest even on bits 3:0 below the kept 24
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [30:0] unrounded;
    logic [30:0] rounded;

    assign guard = normalized[3];
    assign sticky = normalized[2] || normalized[1] || normalized[0];
    assign round_up = guard && (sticky || normalized[4]);
    assign unrounded = {result_exp[7:0], normalized[26:4]};

    // A carry out of the fraction steps the exponent, up to infinity at 255
    assign rounded = unrounded + 31'(round_up);

    logic underflow;
    logic overflow;

    assign underflow = (result_exp < 10'sd1);
    assign overflow = (result_exp > 10'sd254);

    always_ff @(posedge clk) begin
        if (s3_nan) begin
            sum <= QNAN;
        end else if (s3_inf) begin
            sum <= {s3_inf_sign, 8'hFF, 23'd0};
        end else if (sum_zero) begin
            sum <= {s3_both_negative, 31'd0};
        end else if (underflow) begin
            sum <= {s3_sign, 31'd0};
        end else if (overflow) begin
            sum <= {s3_sign, 8'hFF, 23'd0};
        end else begin
            sum <= {s3_sign, rounded};
        end
    end

endmodule
