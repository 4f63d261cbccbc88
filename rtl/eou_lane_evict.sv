// Lane eviction: reads a row out of the banks into a four-beat write buffer and writes it back.
// The 16 weight beats and then the accumulator are read in bank slots that the
// fill and the update leave free. The buffer is a shift register whose first
// stage drives the write data port. A burst (four weight beats of a part, or
// the accumulator beat) is requested once all its beats are in the buffer, so
// its beats can follow the grant without a gap.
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
    logic                 flight_last;

    // Buffer
    logic [2:0]   buffer_count;
    logic [2:0]   sendable;
    logic [127:0] buffer_data [4];
    logic [3:0]   buffer_last;

    logic reading;
    logic read_grant;
    logic send;
    logic request_accept;
    logic request_due;

    assign job_take       = job_valid && !active;
    assign reading        = active && read_beat != 5'd17 && (buffer_count + {2'd0, flight_valid}) != 3'd4;
    assign read_grant     = bank_read_grant || accumulator_read_grant;
    assign send           = wr_valid && wr_ready;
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
            flight_last        <= read_beat[4] || read_beat[1:0] == 2'b11;
        end
        if (active && !wr_req_valid && request_due) begin
            wr_req_row  <= row;
            wr_req_kind <= request_part[2];
            wr_req_part <= request_part[1:0];
        end
    end

    // Buffer shift and load
    logic [2:0]   count_after_send;
    logic [127:0] load_data;

    assign count_after_send = buffer_count - {2'd0, send};
    assign load_data        = flight_accumulator ? {96'd0, accumulator_read_data} : bank_read_data[flight_pair];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_count <= '0;
            buffer_last  <= '0;
            sendable     <= '0;
            wr_valid     <= 1'b0;
        end else begin
            buffer_count <= count_after_send + {2'd0, flight_valid};
            for (int i = 0; i < 4; i++) begin
                if (flight_valid && count_after_send == i[2:0]) begin
                    buffer_last[i] <= flight_last;
                end else if (send) begin
                    buffer_last[i] <= (i == 3) ? 1'b0 : buffer_last[i+1];
                end
            end
            if (request_accept) begin
                sendable <= sendable - {2'd0, send} + (request_part[2] ? 3'd1 : 3'd4);
                wr_valid <= 1'b1;
            end else begin
                sendable <= sendable - {2'd0, send};
                wr_valid <= (sendable - {2'd0, send}) != 3'd0;
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_buffer
        logic load;
        logic buffer_clk;

        assign load = flight_valid && count_after_send == i;

        eou_clock_gate u_buffer_gate (
            .clk         (clk),
            .enable      (load || send),
            .test_enable (scan_en),
            .clk_gated   (buffer_clk)
        );

        logic [127:0] next_beat;
        logic [127:0] beat;

        if (i == 3) begin : g_tail
            assign next_beat = load_data;
        end else begin : g_inner
            assign next_beat = load ? load_data : buffer_data[i+1];
        end

        always_ff @(posedge buffer_clk) begin
            beat <= next_beat;
        end

        assign buffer_data[i] = beat;
    end

    assign wr_data = buffer_data[0];
    assign wr_last = buffer_last[0];
    assign idle    = !active && buffer_count == 3'd0;

endmodule
