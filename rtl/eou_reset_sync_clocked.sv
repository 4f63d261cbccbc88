// Reset synchronizer whose assertion and release both follow clock edges, bypassed in test mode.
// A capture stage is cleared at once by the reset input and set again at the first clock edge
// after the input rises, so a pulse that falls and rises between two edges still reaches the
// clocked stages. Those are cleared asynchronously only at power-on, while the clock is stopped,
// so the registers behind them never see a reset edge between clock edges.
module eou_reset_sync_clocked (
    input  logic clk,
    input  logic power_on_n,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic capture_q;
    logic first_q;
    logic second_q;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            capture_q <= 1'b0;
        end else begin
            capture_q <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge power_on_n) begin
        if (!power_on_n) begin
            first_q  <= 1'b0;
            second_q <= 1'b0;
        end else begin
            first_q  <= capture_q;
            second_q <= first_q;
        end
    end

    assign reset_out_n = test_mode ? reset_in_n : second_q;

endmodule
