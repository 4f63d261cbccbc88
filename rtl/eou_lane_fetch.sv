// Lane fetch register: holds one miss and issues its weight and accumulator reads.
// The reads are requested only when the write-back table holds no write-back of
// the row and no eviction is still reading the old row out of the same way.
module eou_lane_fetch #(
    parameter int WAY_BITS = 5
) (
    input  logic                clk,
    input  logic                rst_n,

    // Miss from the lookup
    input  logic                miss,
    input  logic [WAY_BITS-1:0] miss_way,
    input  logic [31:0]         miss_row,
    output logic                busy,
    output logic [WAY_BITS-1:0] way,
    output logic [31:0]         row,

    // Table checks
    input  logic                row_held,
    input  logic                way_held,

    // Read requests
    output logic                rd_req_valid,
    input  logic                rd_req_ready,
    output logic [31:0]         rd_req_row,
    output logic                rd_req_kind,
    output logic                issue
);

    logic accept;

    assign issue  = busy && !rd_req_valid && !row_held && !way_held;
    assign accept = rd_req_valid && rd_req_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            rd_req_valid <= 1'b0;
            rd_req_kind  <= 1'b0;
        end else begin
            if (miss) begin
                busy <= 1'b1;
            end else if (accept && rd_req_kind) begin
                busy <= 1'b0;
            end

            // Weights first, then the accumulator
            if (issue) begin
                rd_req_valid <= 1'b1;
                rd_req_kind  <= 1'b0;
            end else if (accept) begin
                rd_req_valid <= !rd_req_kind;
                rd_req_kind  <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (miss) begin
            way <= miss_way;
            row <= miss_row;
        end
    end

    assign rd_req_row = row;

endmodule
