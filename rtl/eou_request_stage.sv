// Request stage of the memory port for one AXI address channel.
// The lanes' requests are granted round-robin with a one-cycle ready pulse, and
// the request taken on that edge goes straight into the low 32 bits of its
// address sum. The upper bits are added from the stored carry in the next cycle,
// combinationally on the way into the channel's queue, so no carry chain is
// longer than 33 bits.
module eou_request_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [47:8]  weight_base,
    input  logic [47:4]  accum_base,
    input  logic         allow,
    input  logic [3:0]   request_valid,
    output logic [3:0]   request_ready,
    input  logic [127:0] request_row,
    input  logic [3:0]   request_kind,
    input  logic [7:0]   request_part,
    output logic         pending,
    output logic         taken,
    output logic [1:0]   taken_lane,
    output logic         taken_kind,
    output logic         out_valid,
    output logic [47:4]  out_address,
    output logic         out_kind,
    output logic [1:0]   out_lane
);

    // Grant
    logic [3:0] grant;

    eou_round_robin u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (allow ? (request_valid & ~request_ready) : 4'b0000),
        .grant   (grant)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_ready <= 4'b0000;
        end else begin
            request_ready <= grant;
        end
    end

    assign pending = request_ready != 4'b0000;

    // Request taken on this edge
    logic [31:0] row;
    logic [1:0]  part;

    always_comb begin
        row        = '0;
        part       = '0;
        taken_kind = 1'b0;
        for (int i = 0; i < 4; i++) begin
            if (request_ready[i]) begin
                row        = row | request_row[32*i +: 32];
                part       = part | request_part[2*i +: 2];
                taken_kind = taken_kind | request_kind[i];
            end
        end
    end

    assign taken      = (request_ready & request_valid) != 4'b0000;
    assign taken_lane = {request_ready[3] || request_ready[2], request_ready[3] || request_ready[1]};

    // Low sum; weights at WEIGHT_BASE + 256*r, accumulators at ACCUM_BASE + 16*r
    logic [31:0] base_low;
    logic [11:0] base_high;

    assign base_low  = taken_kind ? accum_base[35:4] : weight_base[39:8];
    assign base_high = taken_kind ? accum_base[47:36] : {4'b0000, weight_base[47:40]};

    logic        sum_valid_q;
    logic [32:0] sum_low_q;
    logic [11:0] base_high_q;
    logic        kind_q;
    logic [1:0]  part_q;
    logic [1:0]  lane_q;
    logic        sum_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid_q <= 1'b0;
        end else begin
            sum_valid_q <= taken;
        end
    end

    eou_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (pending),
        .test_enable (scan_en),
        .clk_gated   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_low_q   <= {1'b0, base_low} + {1'b0, row};
        base_high_q <= base_high;
        kind_q      <= taken_kind;
        part_q      <= part;
        lane_q      <= taken_lane;
    end

    // High sum and address
    logic [11:0] sum_high;

    assign sum_high = base_high_q + {11'd0, sum_low_q[32]};

    assign out_valid   = sum_valid_q;
    assign out_kind    = kind_q;
    assign out_lane    = lane_q;
    assign out_address = kind_q ? {sum_high, sum_low_q[31:0]} : {sum_high[7:0], sum_low_q[31:0], part_q, 2'b00};

endmodule
