// One register stage of the hint and row links between the coalescer and one lane, and of their credits
module eou_link_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_hint_valid,
    input  logic [31:0] in_hint_row,
    input  logic        in_row_valid,
    input  logic        in_row_first,
    input  logic [63:0] in_row_data,
    output logic        out_hint_valid,
    output logic [31:0] out_hint_row,
    output logic        out_row_valid,
    output logic        out_row_first,
    output logic [63:0] out_row_data,
    input  logic        in_hint_credit,
    input  logic        in_row_credit,
    output logic        out_hint_credit,
    output logic        out_row_credit
);

    // Valids and credits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_hint_valid  <= 1'b0;
            out_row_valid   <= 1'b0;
            out_hint_credit <= 1'b0;
            out_row_credit  <= 1'b0;
        end else begin
            out_hint_valid  <= in_hint_valid;
            out_row_valid   <= in_row_valid;
            out_hint_credit <= in_hint_credit;
            out_row_credit  <= in_row_credit;
        end
    end

    // Hint payload
    logic hint_clk;

    eou_clock_gate u_hint_gate (
        .clk         (clk),
        .enable      (in_hint_valid),
        .test_enable (scan_en),
        .clk_gated   (hint_clk)
    );

    always_ff @(posedge hint_clk) begin
        out_hint_row <= in_hint_row;
    end

    // Row payload
    logic row_clk;

    eou_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (in_row_valid),
        .test_enable (scan_en),
        .clk_gated   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        out_row_first <= in_row_first;
        out_row_data  <= in_row_data;
    end

endmodule
