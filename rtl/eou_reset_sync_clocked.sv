// Reset synchronizer whose assertion and release both follow clock edges, bypassed in test mode.
// Its stages are cleared asynchronously only at power-on, while the clock is
// stopped, so the registers behind it never see a reset edge between clock edges.
module eou_reset_sync_clocked (
    input  logic clk,
    input  logic power_on_n,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic first_q;
    logic second_q;

    // The reset input is sampled here, while the other synchronizers of the same
    // pin use it as an asynchronous clear
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk or negedge power_on_n) begin
        if (!power_on_n) begin
            first_q  <= 1'b0;
            second_q <= 1'b0;
        end else begin
            first_q  <= reset_in_n;
            second_q <= first_q;
        end
    end
    /* verilator lint_on SYNCASYNCNET */

    assign reset_out_n = test_mode ? reset_in_n : second_q;

endmodule
