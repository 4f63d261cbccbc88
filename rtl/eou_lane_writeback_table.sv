// Lane write-back table: one entry per write-back, from its allocation to its fifth write response.
// Entries are allocated, read out and written in one order, and responses of
// each kind return in request order, so the table is a four-entry queue with
// a pointer per stage: read-out job, read-out done, weight responses and
// accumulator response. An entry is freed when both response pointers have
// passed it.
module eou_lane_writeback_table #(
    parameter int WAY_BITS = 5
) (
    input  logic                clk,
    input  logic                rst_n,

    // New write-back
    input  logic                allocate,
    input  logic [31:0]         allocate_row,
    input  logic [WAY_BITS-1:0] allocate_way,
    output logic                full,
    output logic                empty,

    // Read-out by the eviction
    output logic                job_valid,
    output logic [31:0]         job_row,
    output logic [WAY_BITS-1:0] job_way,
    input  logic                job_take,
    input  logic                readout_done,

    // Write responses
    input  logic                response_valid,
    input  logic                response_kind,

    // Checks for the fetch register
    input  logic [31:0]         check_row,
    input  logic [WAY_BITS-1:0] check_way,
    output logic                holds_row,
    output logic                reads_way
);

    logic [31:0]         entry_row [4];
    logic [WAY_BITS-1:0] entry_way [4];
    logic [3:0]          entry_valid;
    logic [3:0]          entry_waiting;
    logic [3:0]          entry_reading;

    // Response pointers carry a wrap bit, since all four entries can be past one of them
    logic [1:0]  allocate_pointer;
    logic [1:0]  job_pointer;
    logic [1:0]  readout_pointer;
    logic [2:0]  weight_pointer;
    logic [1:0]  weight_count;
    logic [2:0]  accumulator_pointer;
    logic [2:0]  free_pointer;

    logic weight_response;
    logic accumulator_response;
    logic weights_written;
    logic release_entry;

    assign weight_response      = response_valid && !response_kind;
    assign accumulator_response = response_valid && response_kind;
    assign weights_written      = weight_response && weight_count == 2'd3;

    // The oldest entry is free once both kinds of response have moved past it
    assign release_entry = entry_valid[free_pointer[1:0]] && free_pointer != weight_pointer && free_pointer != accumulator_pointer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid         <= '0;
            entry_waiting       <= '0;
            entry_reading       <= '0;
            allocate_pointer    <= '0;
            job_pointer         <= '0;
            readout_pointer     <= '0;
            weight_pointer      <= '0;
            weight_count        <= '0;
            accumulator_pointer <= '0;
            free_pointer        <= '0;
        end else begin
            for (int e = 0; e < 4; e++) begin
                if (allocate && allocate_pointer == 2'(e)) begin
                    entry_valid[e]   <= 1'b1;
                    entry_waiting[e] <= 1'b1;
                    entry_reading[e] <= 1'b1;
                end else begin
                    if (release_entry && free_pointer[1:0] == 2'(e)) begin
                        entry_valid[e] <= 1'b0;
                    end
                    if (job_take && job_pointer == 2'(e)) begin
                        entry_waiting[e] <= 1'b0;
                    end
                    if (readout_done && readout_pointer == 2'(e)) begin
                        entry_reading[e] <= 1'b0;
                    end
                end
            end

            if (allocate) begin
                allocate_pointer <= allocate_pointer + 2'd1;
            end
            if (job_take) begin
                job_pointer <= job_pointer + 2'd1;
            end
            if (readout_done) begin
                readout_pointer <= readout_pointer + 2'd1;
            end
            if (weight_response) begin
                weight_count <= weight_count + 2'd1;
            end
            if (weights_written) begin
                weight_pointer <= weight_pointer + 3'd1;
            end
            if (accumulator_response) begin
                accumulator_pointer <= accumulator_pointer + 3'd1;
            end
            if (release_entry) begin
                free_pointer <= free_pointer + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (allocate) begin
            entry_row[allocate_pointer] <= allocate_row;
            entry_way[allocate_pointer] <= allocate_way;
        end
    end

    assign full      = &entry_valid;
    assign empty     = ~|entry_valid;
    assign job_valid = entry_waiting[job_pointer];
    assign job_row   = entry_row[job_pointer];
    assign job_way   = entry_way[job_pointer];

    // Fetch checks
    always_comb begin
        holds_row = 1'b0;
        reads_way = 1'b0;
        for (int e = 0; e < 4; e++) begin
            if (entry_valid[e] && entry_row[e] == check_row) begin
                holds_row = 1'b1;
            end
            if (entry_reading[e] && entry_way[e] == check_way) begin
                reads_way = 1'b1;
            end
        end
    end

    // At most one write-back of a row is outstanding, so a new one never finds its row here
    logic allocate_repeats;

    always_comb begin
        allocate_repeats = 1'b0;
        for (int e = 0; e < 4; e++) begin
            if (entry_valid[e] && entry_row[e] == allocate_row) begin
                allocate_repeats = 1'b1;
            end
        end
    end

    one_writeback_per_row: assert property (@(posedge clk) disable iff (!rst_n) allocate |-> !allocate_repeats);

endmodule
