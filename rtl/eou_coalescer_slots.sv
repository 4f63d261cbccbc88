// Staging slot bookkeeping: a free map and one linked queue of slots per lane.
// Free slots are a bit map, so that any number of lanes can return slots in one
// cycle and in any order. Each lane's queue links its slots through a shared
// next-slot table with one write port (the append) and one read port, which
// moves a lane's head on after a pop and is shared by the lanes in turn.
module eou_coalescer_slots (
    input  logic        clk,
    input  logic        rst_n,

    // Allocation, lowest free slot first
    output logic        alloc_valid,
    output logic [5:0]  alloc_slot,
    input  logic        alloc_take,

    // Slots returned by the row readers
    input  logic [3:0]  free,
    input  logic [23:0] free_slot,

    // Lane queues
    input  logic        append,
    input  logic [1:0]  append_lane,
    input  logic [5:0]  append_slot,
    input  logic [3:0]  pop,
    output logic [3:0]  head_ready,
    output logic [23:0] head_slot,

    output logic        all_free
);

    localparam int SLOTS = 60;

    // Free map
    logic [SLOTS-1:0] free_map;
    logic [5:0]       first_free;
    logic             any_free;

    always_comb begin
        first_free = 6'd0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (free_map[s]) begin
                first_free = 6'(s);
            end
        end
    end

    assign any_free = (free_map != '0);
    assign all_free = (free_map == {SLOTS{1'b1}});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_map <= {SLOTS{1'b1}};
            alloc_valid <= 1'b0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (alloc_take && alloc_slot == 6'(s)) begin
                    free_map[s] <= 1'b0;
                end
                for (int lane = 0; lane < 4; lane++) begin
                    if (free[lane] && free_slot[6*lane +: 6] == 6'(s)) begin
                        free_map[s] <= 1'b1;
                    end
                end
            end
            // The encoder sees a taken slot one cycle late, so allocation
            // pauses for the cycle after each take
            alloc_valid <= any_free && !alloc_take;
        end
    end

    always_ff @(posedge clk) begin
        alloc_slot <= first_free;
    end

    // Next-slot table
    logic [5:0] next_slot [SLOTS];
    logic [5:0] tail [4];
    logic [5:0] count [4];
    logic [3:0] head_valid;
    logic [3:0] lookup_request;
    logic [1:0] lookup_lane;
    logic [5:0] lookup_next;

    always_ff @(posedge clk) begin
        if (append && count[append_lane] != 6'd0) begin
            next_slot[tail[append_lane]] <= append_slot;
        end
    end

    // Head lookup, lowest lane first
    always_comb begin
        lookup_lane = 2'd0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (lookup_request[lane]) begin
                lookup_lane = 2'(lane);
            end
        end
    end

    always_comb begin
        lookup_next = 6'd0;
        for (int s = 0; s < SLOTS; s++) begin
            if (head_slot[6*lookup_lane +: 6] == 6'(s)) begin
                lookup_next = next_slot[s];
            end
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic       added;
        logic [5:0] remaining;

        assign added = append && (append_lane == lane[1:0]);
        assign remaining = count[lane] - 6'(pop[lane]);
        assign lookup_request[lane] = (count[lane] != 6'd0) && !head_valid[lane];
        assign head_ready[lane] = head_valid[lane];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count[lane] <= 6'd0;
                head_valid[lane] <= 1'b0;
            end else begin
                count[lane] <= remaining + 6'(added);
                if (added && remaining == 6'd0) begin
                    head_valid[lane] <= 1'b1;
                end else if (pop[lane]) begin
                    head_valid[lane] <= 1'b0;
                end else if (lookup_request[lane] && lookup_lane == lane[1:0]) begin
                    head_valid[lane] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (added) begin
                tail[lane] <= append_slot;
            end
            if (added && remaining == 6'd0) begin
                head_slot[6*lane +: 6] <= append_slot;
            end else if (!pop[lane] && lookup_request[lane] && lookup_lane == lane[1:0]) begin
                head_slot[6*lane +: 6] <= lookup_next;
            end
        end
    end

endmodule
