// Square of a BF16 magnitude as FP32, two stages. An 8-bit significand squared fits
// in 16 bits, so the product is exact and only the exponent range can flush it
// to zero or take it to infinity.
module eou_bf16_square (
    input  logic        clk,
    input  logic [14:0] magnitude,
    output logic [31:0] square
);

    localparam logic [31:0] QNAN = 32'h7FC0_0000;
    localparam logic [31:0] INFINITY = 32'h7F80_0000;

    // Stage 1: significand product and doubled exponent
    logic [7:0]  exponent;
    logic [7:0]  significand;
    logic        is_nan;
    logic        is_inf;
    logic        is_zero;

    assign exponent = magnitude[14:7];
    assign significand = {1'b1, magnitude[6:0]};
    assign is_nan = (exponent == 8'hFF) && (magnitude[6:0] != 7'd0);
    assign is_inf = (exponent == 8'hFF) && (magnitude[6:0] == 7'd0);
    assign is_zero = (exponent == 8'd0);

    logic        nan_2;
    logic        inf_2;
    logic        zero_2;
    logic [15:0] product_2;
    logic [9:0]  exponent_2;

    always_ff @(posedge clk) begin
        nan_2 <= is_nan;
        inf_2 <= is_inf;
        zero_2 <= is_zero;
        product_2 <= significand * significand;
        exponent_2 <= {1'b0, exponent, 1'b0} - 10'd127;
    end

    // Stage 2: normalize and pack
    logic              carry;
    logic signed [9:0] result_exponent;
    logic [22:0]       fraction;
    logic              underflow;
    logic              overflow;

    assign carry = product_2[15];
    assign result_exponent = $signed(exponent_2) + $signed({9'd0, carry});
    assign fraction = carry ? {product_2[14:0], 8'd0} : {product_2[13:0], 9'd0};
    assign underflow = (result_exponent < 10'sd1);
    assign overflow = (result_exponent > 10'sd254);

    always_ff @(posedge clk) begin
        if (nan_2) begin
            square <= QNAN;
        end else if (inf_2 || overflow) begin
            square <= INFINITY;
        end else if (zero_2 || underflow) begin
            square <= 32'd0;
        end else begin
            square <= {1'b0, result_exponent[7:0], fraction};
        end
    end

endmodule
