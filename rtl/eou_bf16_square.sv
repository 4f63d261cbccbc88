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

    // Stage 1: significand product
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
    logic [7:0]  exponent_2;

    always_ff @(posedge clk) begin
        nan_2 <= is_nan;
        inf_2 <= is_inf;
        zero_2 <= is_zero;
        product_2 <= significand * significand;
        exponent_2 <= exponent;
    end

    // Stage 2: normalize and pack
    logic              carry;
    logic signed [9:0] result_exponent;
    logic [14:0]       fraction;
    logic              underflow;
    logic              overflow;
    logic [22:0]       magnitude_next;

    assign carry = product_2[15];

    // The exponent of the square is 2e - 127, one more when the product carries
    assign result_exponent = $signed({1'b0, exponent_2, carry}) - 10'sd127;
    assign fraction = carry ? product_2[14:0] : {product_2[13:0], 1'b0};
    assign underflow = (result_exponent < 10'sd1);
    assign overflow = (result_exponent > 10'sd254);

    // The sign and the low eight bits of a square are always 0
    always_comb begin
        if (nan_2) begin
            magnitude_next = QNAN[30:8];
        end else if (inf_2 || overflow) begin
            magnitude_next = INFINITY[30:8];
        end else if (zero_2 || underflow) begin
            magnitude_next = 23'd0;
        end else begin
            magnitude_next = {result_exponent[7:0], fraction};
        end
    end

    logic [22:0] magnitude_3;

    always_ff @(posedge clk) begin
        magnitude_3 <= magnitude_next;
    end

    assign square = {1'b0, magnitude_3, 8'd0};

endmodule
