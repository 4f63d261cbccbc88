// Event counters on clk, read by the register block as timed paths
module eou_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        row_taken,
    input  logic [3:0]  lane_update,
    input  logic [3:0]  lane_hit,
    input  logic [3:0]  lane_miss,
    input  logic [3:0]  lane_writeback,
    input  logic        read_error,
    input  logic        write_error,
    output logic [31:0] rows_in,
    output logic [31:0] rows_updated,
    output logic [31:0] hits,
    output logic [31:0] misses,
    output logic [31:0] writebacks,
    output logic [31:0] axi_errors
);

    // Events this cycle, up to four lanes at once
    logic [2:0] increment [6];

    assign increment[0] = 3'(row_taken);
    assign increment[1] = 3'(lane_update[0]) + 3'(lane_update[1]) + 3'(lane_update[2]) + 3'(lane_update[3]);
    assign increment[2] = 3'(lane_hit[0]) + 3'(lane_hit[1]) + 3'(lane_hit[2]) + 3'(lane_hit[3]);
    assign increment[3] = 3'(lane_miss[0]) + 3'(lane_miss[1]) + 3'(lane_miss[2]) + 3'(lane_miss[3]);
    assign increment[4] = 3'(lane_writeback[0]) + 3'(lane_writeback[1]) + 3'(lane_writeback[2]) + 3'(lane_writeback[3]);
    assign increment[5] = 3'(read_error) + 3'(write_error);

    // Counters, each behind a clock gate that opens on an event, a clear or a reset
    logic [31:0] count [6];

    for (genvar i = 0; i < 6; i++) begin : g_counter
        logic        counter_clk;
        logic [31:0] count_q;

        eou_clock_gate u_gate (
            .clk         (clk),
            .enable      (increment[i] != 3'd0 || clear || !rst_n),
            .test_enable (scan_en),
            .clk_gated   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (!rst_n || clear) begin
                count_q <= 32'd0;
            end else begin
                count_q <= count_q + 32'(increment[i]);
            end
        end

        assign count[i] = count_q;
    end

    assign rows_in      = count[0];
    assign rows_updated = count[1];
    assign hits         = count[2];
    assign misses       = count[3];
    assign writebacks   = count[4];
    assign axi_errors   = count[5];

endmodule
