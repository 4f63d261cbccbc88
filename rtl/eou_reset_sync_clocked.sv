// Reset synchronizer for the control domain, whose copy of a reset asserts and releases only at
// clk_ctrl edges, bypassed in test mode. A capture flip-flop on clk is cleared at once by the reset
// input and set again at the first clk edge after the input rises. A sampling stage on clk follows
// it, and the output stage on clk_ctrl samples that, so the synchronized reset asserts at the first
// clk_ctrl edge after the first clk edge at which the input reads low, with at least one clk cycle
// for the sampling stage to settle. A reset that is low across a rising edge of clk holds the
// sampling stage low for at least two clk cycles, so the output stage, which samples at every second
// clk edge, sees it.
// The sampling and output stages are cleared asynchronously only at power-on, while clk_ctrl is
// stopped, so the registers behind them never see a reset edge between clock edges.
module eou_reset_sync_clocked (
    input  logic clk,
    input  logic clk_ctrl,
    input  logic power_on_n,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic capture_q;
    logic sample_q;
    logic out_q;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            capture_q <= 1'b0;
        end else begin
            capture_q <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge power_on_n) begin
        if (!power_on_n) begin
            sample_q <= 1'b0;
        end else begin
            sample_q <= capture_q;
        end
    end

    always_ff @(posedge clk_ctrl or negedge power_on_n) begin
        if (!power_on_n) begin
            out_q <= 1'b0;
        end else begin
            out_q <= sample_q;
        end
    end

    assign reset_out_n = test_mode ? reset_in_n : out_q;

endmodule
