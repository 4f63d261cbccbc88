// Round-robin choice of one of four requests, starting after the last one granted
module eou_round_robin (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] request,
    output logic [3:0] grant
);

    logic [1:0] last_q;

    always_comb begin
        logic       found;
        logic [1:0] lane;

        grant = 4'b0000;
        found = 1'b0;
        for (int step = 1; step <= 4; step++) begin
            lane = last_q + 2'(step);
            if (request[lane] && !found) begin
                grant[lane] = 1'b1;
                found       = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_q <= 2'd3;
        end else if (grant != 4'b0000) begin
            last_q <= {grant[3] || grant[2], grant[3] || grant[1]};
        end
    end

endmodule
