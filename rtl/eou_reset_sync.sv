// Reset synchronizer: asynchronous assertion, release after two clock edges, bypassed in test mode
module eou_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic first_q;
    logic second_q;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            first_q  <= 1'b0;
            second_q <= 1'b0;
        end else begin
            first_q  <= 1'b1;
            second_q <= first_q;
        end
    end

    assign reset_out_n = test_mode ? reset_in_n : second_q;

endmodule
