// Lane tags: valid, dirty, filled, tag and pin count of every way, with the lookup.
// The hint at the head of the queue is looked up in one cycle: four tag
// compares in its set, the hit way or else the next unpinned way from the set's
// round-robin pointer, and the allocation with its pin count. A dirty victim
// goes to the write-back table, a clean one is dropped. The flush walk reuses
// the same write-back path one way at a time.
module eou_lane_tags #(
    parameter int WAY_BITS = 5,
    localparam int WAYS = 2 ** WAY_BITS
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // Lookup of the queue head
    input  logic                head_valid,
    input  logic [31:0]         head_row,
    input  logic                lookup_hold,
    input  logic                fetch_busy,
    input  logic                table_full,
    output logic                lookup_pop,
    output logic                lookup_hit,
    output logic                lookup_miss,
    output logic [WAY_BITS-1:0] lookup_way,

    // Write-back of a victim or of a flushed way
    output logic                allocate_valid,
    output logic [31:0]         allocate_row,
    output logic [WAY_BITS-1:0] allocate_way,

    // Fill complete
    input  logic                filled,
    input  logic [WAY_BITS-1:0] filled_way,
    output logic [WAYS-1:0]     way_filled,

    // Update finished
    input  logic                row_done,
    input  logic [WAY_BITS-1:0] row_done_way,

    // Flush walk
    input  logic                flush_evict,
    input  logic [WAY_BITS-1:0] flush_way,
    output logic                flush_way_ready,
    output logic                flush_set_empty
);

    // Four ways a set; the set is row[WAY_BITS-1:2] and the tag the bits above it
    localparam int SET_BITS = WAY_BITS - 2;
    localparam int SETS     = WAYS / 4;
    localparam int TAG_BITS = 32 - WAY_BITS;

    // Way state; way index is {set, way in set}
    logic [WAYS-1:0]     valid;
    logic [WAYS-1:0]     dirty;
    logic [WAYS-1:0]     fill_done;
    logic [TAG_BITS-1:0] tag [WAYS];
    logic [4:0]          pin [WAYS];
    logic [1:0]          pointer [SETS];
    logic [1:0]          lane_bits;

    // Lookup
    logic [SET_BITS-1:0] set;
    logic [TAG_BITS-1:0] head_tag;
    logic [3:0]          hit_in_set;
    logic                hit;
    logic [1:0]          hit_index;
    logic                victim_found;
    logic [1:0]          victim_index;
    logic [WAY_BITS-1:0] victim_way;
    logic                victim_dirty;
    logic                allocate_ok;

    assign set      = head_row[WAY_BITS-1:2];
    assign head_tag = head_row[31:WAY_BITS];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            hit_in_set[k] = valid[{set, 2'(k)}] && tag[{set, 2'(k)}] == head_tag;
        end
    end

    always_comb begin
        hit       = |hit_in_set;
        hit_index = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (hit_in_set[k]) begin
                hit_index = 2'(k);
            end
        end
    end

    // Victim of every set: the next unpinned way from the set's pointer. It is
    // registered, which is exact for the lookup because a lookup never follows
    // another in the next cycle. A pin lowered in the cycle before is seen one
    // cycle late.
    logic [SETS-1:0] set_victim_found;
    logic [1:0]      set_victim_index [SETS];
    logic [SETS-1:0] set_victim_dirty;

    always_ff @(posedge clk) begin
        for (int s = 0; s < SETS; s++) begin
            logic [1:0] candidate;
            set_victim_found[s] <= 1'b0;
            set_victim_index[s] <= pointer[s];
            set_victim_dirty[s] <= 1'b0;
            for (int k = 3; k >= 0; k--) begin
                candidate = pointer[s] + 2'(k);
                if (pin[{SET_BITS'(s), candidate}] == 5'd0) begin
                    set_victim_found[s] <= 1'b1;
                    set_victim_index[s] <= candidate;
                    set_victim_dirty[s] <= valid[{SET_BITS'(s), candidate}] && dirty[{SET_BITS'(s), candidate}];
                end
            end
        end
    end

    assign victim_found = set_victim_found[set];
    assign victim_index = set_victim_index[set];

    assign victim_way   = {set, victim_index};
    assign victim_dirty = set_victim_dirty[set];
    assign allocate_ok  = victim_found && !fetch_busy && !(victim_dirty && table_full);

    assign lookup_pop  = head_valid && !lookup_hold && (hit || allocate_ok);
    assign lookup_hit  = lookup_pop && hit;
    assign lookup_miss = lookup_pop && !hit;
    assign lookup_way  = hit ? {set, hit_index} : victim_way;

    // Flush walk
    logic flush_dirty;

    assign flush_dirty     = valid[flush_way] && dirty[flush_way];
    assign flush_way_ready = !valid[flush_way] || (pin[flush_way] == 5'd0 && !(flush_dirty && table_full));
    assign flush_set_empty = !(|valid[{flush_way[WAY_BITS-1:2], 2'd0} +: 4]);

    // Write-back requests; the lane number comes from the hints
    logic lookup_evict;
    logic flush_take;

    assign lookup_evict   = lookup_miss && victim_dirty;
    assign flush_take     = flush_evict && flush_way_ready;
    assign allocate_valid = lookup_evict || (flush_take && flush_dirty);
    assign allocate_way   = flush_evict ? flush_way : victim_way;
    assign allocate_row   = {tag[allocate_way], allocate_way[WAY_BITS-1:2], lane_bits};

    always_ff @(posedge clk) begin
        if (lookup_pop) begin
            lane_bits <= head_row[1:0];
        end
    end

    // State updates
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid     <= '0;
            dirty     <= '0;
            fill_done <= '0;
            for (int w = 0; w < WAYS; w++) begin
                pin[w] <= '0;
            end
            for (int s = 0; s < SETS; s++) begin
                pointer[s] <= '0;
            end
        end else begin
            for (int w = 0; w < WAYS; w++) begin
                logic raise;
                logic lower;
                raise = lookup_pop && lookup_way == WAY_BITS'(w);
                lower = row_done && row_done_way == WAY_BITS'(w);
                if (raise && !lower) begin
                    pin[w] <= pin[w] + 5'd1;
                end else if (lower && !raise) begin
                    pin[w] <= pin[w] - 5'd1;
                end

                if (lookup_miss && victim_way == WAY_BITS'(w)) begin
                    valid[w]     <= 1'b1;
                    dirty[w]     <= 1'b0;
                    fill_done[w] <= 1'b0;
                end else begin
                    if (flush_take && flush_way == WAY_BITS'(w)) begin
                        valid[w] <= 1'b0;
                    end
                    if (lower) begin
                        dirty[w] <= 1'b1;
                    end
                    if (filled && filled_way == WAY_BITS'(w)) begin
                        fill_done[w] <= 1'b1;
                    end
                end
            end

            if (lookup_miss) begin
                pointer[set] <= victim_index + 2'd1;
            end
        end
    end

    // Tag registers, each behind its own clock gate
    for (genvar w = 0; w < WAYS; w++) begin : g_tag
        logic                tag_clk;
        logic [TAG_BITS-1:0] value;

        eou_clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (lookup_miss && victim_way == w),
            .test_enable (scan_en),
            .clk_gated   (tag_clk)
        );

        always_ff @(posedge tag_clk) begin
            value <= head_tag;
        end

        assign tag[w] = value;
    end

    assign way_filled = fill_done;

endmodule
