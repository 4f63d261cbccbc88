// Reset synchronizer: asynchronous assertion, release after STAGES clock edges, bypassed in test mode
module eou_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic [STAGES-1:0] stages_q;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stages_q <= '0;
        end else begin
            stages_q <= {stages_q[STAGES-2:0], 1'b1};
        end
    end

    assign reset_out_n = test_mode ? reset_in_n : stages_q[STAGES-1];

endmodule
