// Row links: row credits and the output registers of each lane
module eou_coalescer_link (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   start,
    output logic [3:0]   ready,
    input  logic [3:0]   beat_valid,
    input  logic [3:0]   beat_first,
    input  logic [7:0]   beat_bank,
    input  logic [255:0] bank_data,

    output logic [3:0]   row_valid,
    output logic [3:0]   row_first,
    output logic [255:0] row_data,
    input  logic [3:0]   row_credit,

    output logic         idle
);

    localparam logic [1:0] CREDITS = 2'd2;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [1:0] credits;
        logic [1:0] bank;
        logic       data_clk;
        logic [63:0] data_held;

        assign ready[lane] = (credits != 2'd0);
        assign bank = beat_bank[2*lane +: 2];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credits <= CREDITS;
                row_valid[lane] <= 1'b0;
                row_first[lane] <= 1'b0;
            end else begin
                credits <= credits - 2'(start[lane]) + 2'(row_credit[lane]);
                row_valid[lane] <= beat_valid[lane];
                row_first[lane] <= beat_valid[lane] && beat_first[lane];
            end
        end

        // Data register
        eou_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (beat_valid[lane]),
            .test_enable (scan_en),
            .clk_gated   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data_held <= bank_data[64*bank +: 64];
        end

        assign row_data[64*lane +: 64] = data_held;
    end

    assign idle = (row_valid == 4'd0);

endmodule
