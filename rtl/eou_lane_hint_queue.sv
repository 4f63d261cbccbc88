// Lane hint queue: 16 row ids in arrival order, head in a fixed register
module eou_lane_hint_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [31:0] push_row,
    input  logic        pop,
    output logic        head_valid,
    output logic [31:0] head_row,
    output logic        credit
);

    // Entries shift toward entry 0 on every pop, so the head never needs a read mux.
    // The shift happens in the cycle after the pop, which keeps the lookup out of
    // the queue's timing, and the head reads invalid in that cycle.
    localparam int DEPTH = 16;

    logic [DEPTH-1:0] occupied;
    logic [31:0]      entry [DEPTH];
    logic             shift;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shift <= 1'b0;
        end else begin
            shift <= pop;
        end
    end

    // Occupancy, kept as a thermometer code
    logic [DEPTH-1:0] occupied_shifted;
    logic [DEPTH-1:0] write_select;

    assign occupied_shifted = shift ? (occupied >> 1) : occupied;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (i == 0) begin
                write_select[i] = push && !occupied_shifted[0];
            end else begin
                write_select[i] = push && occupied_shifted[i-1] && !occupied_shifted[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupied <= '0;
        end else begin
            occupied <= occupied_shifted | write_select;
        end
    end

    // Entry registers, each behind its own clock gate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        load;
        logic [31:0] next_row;
        logic        entry_clk;

        assign load = write_select[i] || shift;

        if (i == DEPTH - 1) begin : g_last
            assign next_row = push_row;
        end else begin : g_inner
            assign next_row = write_select[i] ? push_row : entry[i+1];
        end

        eou_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .clk_gated   (entry_clk)
        );

        logic [31:0] value;

        always_ff @(posedge entry_clk) begin
            value <= next_row;
        end

        assign entry[i] = value;
    end

    assign head_valid = occupied[0] && !shift;
    assign head_row   = entry[0];

    // Credit for the freed entry
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= 1'b0;
        end else begin
            credit <= shift;
        end
    end

endmodule
