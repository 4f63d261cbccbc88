// Weight update w - step * g, one element a cycle, six cycles from input to result
module eou_weight_update (
    input  logic        clk,
    input  logic [31:0] weight,
    input  logic [15:0] gradient,
    input  logic [31:0] step,
    output logic [31:0] weight_new
);

    // Product, three cycles
    logic [31:0] product;

    eou_fp32_bf16_mul u_mul (
        .clk     (clk),
        .a       (step),
        .b       (gradient),
        .product (product)
    );

    // Weight delayed to meet the product
    logic [31:0] weight_d1;
    logic [31:0] weight_d2;
    logic [31:0] weight_d3;

    always_ff @(posedge clk) begin
        weight_d1 <= weight;
        weight_d2 <= weight_d1;
        weight_d3 <= weight_d2;
    end

    // Difference, three cycles
    eou_fp32_add u_add (
        .clk (clk),
        .a   (weight_d3),
        .b   ({~product[31], product[30:0]}),
        .sum (weight_new)
    );

endmodule
