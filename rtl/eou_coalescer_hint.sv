// Hint link: one credit counter and one output register set per lane
module eou_coalescer_hint (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         send,
    input  logic [31:0]  row,
    output logic [3:0]   ready,

    output logic [3:0]   hint_valid,
    output logic [127:0] hint_row,
    input  logic [3:0]   hint_credit,

    output logic         idle
);

    localparam logic [4:0] CREDITS = 5'd16;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [4:0] credits;
        logic       spend;
        logic       row_clk;
        logic [31:0] row_held;

        assign spend = send && (row[1:0] == lane[1:0]);
        assign ready[lane] = (credits != 5'd0);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credits <= CREDITS;
                hint_valid[lane] <= 1'b0;
            end else begin
                credits <= credits - 5'(spend) + 5'(hint_credit[lane]);
                hint_valid[lane] <= spend;
            end
        end

        // Row register
        eou_clock_gate u_row_gate (
            .clk         (clk),
            .enable      (spend),
            .test_enable (scan_en),
            .clk_gated   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_held <= row;
        end

        assign hint_row[32*lane +: 32] = row_held;
    end

    assign idle = (hint_valid == 4'd0);

endmodule
