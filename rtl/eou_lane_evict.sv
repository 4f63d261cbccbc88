// Lane eviction: reads a whole row out of the banks into the row store and writes it back.
// The 16 weight beats and then the accumulator are read in bank slots that the
// fill and the update leave free. The store holds all 17 beats, so the read-out
// never waits for the write channel and the way is free for its fetch soon after
// the job starts. Beat b of a row goes to entry b, and the beats leave in order
// through an output register that drives the write data port. A burst (four
// weight beats of a part, or the accumulator beat) is requested once all its
// beats are in the store, so its beats can follow the grant without a gap.
module eou_lane_evict #(
    parameter int WAY_BITS = 5,
    parameter int BANKS    = 2,
    localparam int BANK_BITS = $clog2(BANKS)
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Write-back to run
    input  logic                   job_valid,
    input  logic [31:0]            job_row,
    input  logic [WAY_BITS-1:0]    job_way,
    output logic                   job_take,
    output logic                   readout_done,

    // Bank read
    output logic                   bank_read_request,
    output logic [BANK_BITS-1:0]   bank_read_index,
    output logic [7:0]             bank_read_address,
    input  logic                   bank_read_grant,
    input  logic [BANKS-1:0][127:0] bank_read_data,

    // Accumulator read
    output logic                   accumulator_read_request,
    output logic [WAY_BITS-1:0]    accumulator_way,
    input  logic                   accumulator_read_grant,
    input  logic [31:0]            accumulator_read_data,

    // Write requests
    output logic                   wr_req_valid,
    input  logic                   wr_req_ready,
    output logic [31:0]            wr_req_row,
    output logic                   wr_req_kind,
    output logic [1:0]             wr_req_part,

    // Write data
    output logic                   wr_valid,
    input  logic                   wr_ready,
    output logic [127:0]           wr_data,
    output logic                   wr_last,

    output logic                   idle
);

    // Job: beats 0 to 15 are weights, beat 16 the accumulator
    logic                 active;
    logic [31:0]          row;
    logic [WAY_BITS-1:0]  way;
    logic [4:0]           read_beat;
    logic [4:0]           loaded_beats;
    logic [2:0]           request_part;

    // The bank of the read in flight keeps its name from the 32-row lane, whose banks are pairs of macros
    logic                 flight_valid;
    logic                 flight_accumulator;
    logic [BANK_BITS-1:0] flight_pair;
    logic [4:0]           flight_beat;

    // Store and output register
    logic [4:0]   stored;
    logic [4:0]   move_beat;
    logic         out_full;
    logic [4:0]   sendable;

    logic reading;
    logic read_grant;
    logic send;
    logic move;
    logic request_accept;
    logic request_due;

    // The store is a ring in beat order, so the next beat read goes to the entry
    // that the count of stored and in-flight beats leaves free
    assign job_take       = job_valid && !active;
    assign reading        = active && read_beat != 5'd17 && (stored + {4'd0, flight_valid}) != 5'd17;
    assign read_grant     = bank_read_grant || accumulator_read_grant;
    assign send           = wr_valid && wr_ready;
    assign move           = stored != 5'd0 && (!out_full || send);
    assign request_accept = wr_req_valid && wr_req_ready;

    assign bank_read_request        = reading && !read_beat[4];
    assign bank_read_index          = read_beat[BANK_BITS-1:0];
    assign bank_read_address        = {way, read_beat[3:BANK_BITS]};
    assign accumulator_read_request = reading && read_beat[4];
    assign accumulator_way          = way;

    // A burst is due once its last beat is loaded
    always_comb begin
        if (request_part == 3'd4) begin
            request_due = loaded_beats == 5'd17;
        end else begin
            request_due = loaded_beats >= {request_part[1:0], 2'b11} + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active       <= 1'b0;
            read_beat    <= '0;
            loaded_beats <= '0;
            request_part <= '0;
            flight_valid <= 1'b0;
            wr_req_valid <= 1'b0;
            readout_done <= 1'b0;
        end else begin
            flight_valid <= read_grant;
            readout_done <= flight_valid && flight_accumulator;

            if (job_take) begin
                active       <= 1'b1;
                read_beat    <= '0;
                loaded_beats <= '0;
                request_part <= '0;
            end else begin
                if (read_grant) begin
                    read_beat <= read_beat + 5'd1;
                end
                if (flight_valid) begin
                    loaded_beats <= loaded_beats + 5'd1;
                end
                if (request_accept) begin
                    request_part <= request_part + 3'd1;
                    if (request_part == 3'd4) begin
                        active <= 1'b0;
                    end
                end
            end

            if (request_accept) begin
                wr_req_valid <= 1'b0;
            end else if (active && !wr_req_valid && request_due) begin
                wr_req_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_take) begin
            row <= job_row;
            way <= job_way;
        end
        if (read_grant) begin
            flight_accumulator <= read_beat[4];
            flight_pair        <= read_beat[BANK_BITS-1:0];
            flight_beat        <= read_beat;
        end
        if (active && !wr_req_valid && request_due) begin
            wr_req_row  <= row;
            wr_req_kind <= request_part[2];
            wr_req_part <= request_part[1:0];
        end
    end

    // Counts and pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stored    <= '0;
            move_beat <= '0;
            out_full  <= 1'b0;
            sendable  <= '0;
            wr_valid  <= 1'b0;
        end else begin
            stored <= stored + {4'd0, flight_valid} - {4'd0, move};
            if (move) begin
                move_beat <= move_beat == 5'd16 ? 5'd0 : move_beat + 5'd1;
            end
            out_full <= move || (out_full && !send);
            if (request_accept) begin
                sendable <= sendable - {4'd0, send} + (request_part[2] ? 5'd1 : 5'd4);
                wr_valid <= 1'b1;
            end else begin
                sendable <= sendable - {4'd0, send};
                wr_valid <= (sendable - {4'd0, send}) != 5'd0;
            end
        end
    end

    // Row store, one gated entry a beat
    logic [127:0] load_data;
    logic [127:0] store_data [17];

    assign load_data = flight_accumulator ? {96'd0, accumulator_read_data} : bank_read_data[flight_pair];

    for (genvar i = 0; i < 17; i++) begin : g_store
        localparam int WIDTH = i == 16 ? 32 : 128;

        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        eou_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (flight_valid && flight_beat == 5'(i)),
            .test_enable (scan_en),
            .clk_gated   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= load_data[WIDTH-1:0];
        end

        assign store_data[i] = 128'(entry);
    end

    // Output register
    logic out_clk;

    eou_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .clk_gated   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        wr_data <= move_beat[4] ? store_data[16] : store_data[{1'b0, move_beat[3:0]}];
        wr_last <= move_beat[4] || move_beat[1:0] == 2'b11;
    end

    assign idle = !active && stored == 5'd0 && !out_full;

    beat_at_output: assert property (@(posedge clk) disable iff (!rst_n) wr_valid |-> out_full);

endmodule
