`timescale 1ns/1ps

// Lane testbench at the lane's own ports: a stream of one lane crowded into
// three of the LANE_ROWS / 4 sets, link credits, memory and the port checks
module eou_lane_tb_bench #(
    parameter int LANE_ROWS = 32
) (
    output logic         clk = 0,
    output logic         rst_n = 0,
    output logic         scan_en = 0,
    output logic [3:0]   scan_in = 0,
    input  logic [3:0]   scan_out,
    output logic         hint_valid = 0,
    output logic [31:0]  hint_row = 0,
    input  logic         hint_credit,
    output logic         row_valid = 0,
    output logic         row_first = 0,
    output logic [63:0]  row_data = 0,
    input  logic         row_credit,
    input  logic         rd_req_valid,
    output logic         rd_req_ready = 0,
    input  logic [31:0]  rd_req_row,
    input  logic         rd_req_kind,
    output logic         rd_valid = 0,
    output logic         rd_kind = 0,
    output logic [127:0] rd_data = 0,
    input  logic         wr_req_valid,
    output logic         wr_req_ready = 0,
    input  logic [31:0]  wr_req_row,
    input  logic         wr_req_kind,
    input  logic [1:0]   wr_req_part,
    input  logic         wr_valid,
    output logic         wr_ready = 0,
    input  logic [127:0] wr_data,
    input  logic         wr_last,
    output logic         wr_resp_valid = 0,
    output logic         wr_resp_kind = 0,
    output logic [31:0]  cfg_rate,
    output logic [31:0]  cfg_eps,
    output logic         cfg_flush = 0,
    input  logic         stat_flush_done,
    input  logic         stat_idle,
    input  logic         stat_hit,
    input  logic         stat_miss,
    input  logic         stat_writeback,
    input  logic         stat_update
);

    localparam int ROWS = 160;
    localparam int HINT_CREDITS = 16;
    localparam int ROW_CREDITS = 2;
    localparam longint CYCLE_LIMIT = 40000;
    localparam bit [31:0] RATE = 32'h3C23D70A;
    localparam bit [31:0] EPSILON = 32'h322BCC77;

    // Shortest time from a row's row_credit pulse to its stat_update pulse
    localparam longint CREDIT_TO_UPDATE = 13;
    localparam longint EMPTY_FLUSH_LIMIT = 64;
    longint empty_flush_start;
    longint empty_flush_cycles;

    // Tag bits start above the set, so rows of one set are LANE_ROWS ids apart
    localparam int TAG_SHIFT = $clog2(LANE_ROWS);

    real period_ns = 1.25;

    assign cfg_rate = RATE;
    assign cfg_eps = EPSILON;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    longint cycle = 0;
    int errors = 0;
    int seed = 1;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (errors >= 20) begin
            $display("BENCH FAIL: %0d errors, run stopped", errors);
            $finish;
        end
    endfunction

    always @(posedge clk) begin
        if (cycle > CYCLE_LIMIT) begin
            $display("BENCH FAIL: watchdog, still running after %0d cycles", CYCLE_LIMIT);
            $finish;
        end
    end

    // Random numbers, one stream for each process, the same in every simulator

    function automatic bit [31:0] mix(bit [31:0] value);
        value = (value ^ (value >> 16)) * 32'h7FEB352D;
        value = (value ^ (value >> 15)) * 32'h846CA68B;
        return value ^ (value >> 16);
    endfunction

    function automatic bit [31:0] draw(inout bit [31:0] state);
        state = state + 32'h9E3779B9;
        return mix(state);
    endfunction

    function automatic int pick(inout bit [31:0] state, input int low, input int high);
        return low + int'(draw(state) % 32'(high - low + 1));
    endfunction

    function automatic bit chance(inout bit [31:0] state, input int percent);
        return pick(state, 0, 99) < percent;
    endfunction

    // Memory contents. Every gradient is zero, so a write-back returns the row as it was fetched.

    function automatic bit [31:0] weight_word(bit [31:0] row, int element);
        bit [31:0] hash;
        hash = mix(row * 64 + 32'(element) + 32'h1234);
        return {hash[31], 8'd96 + {3'd0, hash[28:24]}, hash[22:0]};
    endfunction

    function automatic bit [127:0] beat_weights(bit [31:0] row, int beat);
        return {weight_word(row, 4 * beat + 3), weight_word(row, 4 * beat + 2),
                weight_word(row, 4 * beat + 1), weight_word(row, 4 * beat)};
    endfunction

    function automatic bit [31:0] accumulator_word(bit [31:0] row);
        bit [31:0] hash;
        hash = mix(row ^ 32'hA5A50000);
        return {1'b0, 8'd100 + {4'd0, hash[27:24]}, hash[22:0]};
    endfunction

    // Rows of the stream, all of one lane and crowded into three sets, so that
    // hits, rows recurring in flight and dirty evictions all come often

    bit [1:0] lane;
    bit [31:0] stream[$];

    function automatic void build_stream(bit [31:0] state);
        bit [31:0] row;
        for (int i = 0; i < ROWS; i++) begin
            if (i > 0 && chance(state, 20)) begin
                row = stream[i - 1];
            end else if (i > 8 && chance(state, 30)) begin
                row = stream[i - pick(state, 2, 8)];
            end else begin
                row = (32'(pick(state, 0, 11)) << TAG_SHIFT) | (32'(pick(state, 0, 2)) << 2) | 32'(lane);
            end
            stream.push_back(row);
        end
    endfunction

    // Hint link

    int hints_sent = 0;
    int hint_credits = HINT_CREDITS;
    longint hint_cycle[$];
    bit [31:0] hint_state;

    always @(posedge clk) begin
        if (!rst_n) begin
            hint_valid <= 0;
            hints_sent <= 0;
            hint_credits <= HINT_CREDITS;
        end else begin
            hint_valid <= 0;
            if (hints_sent < ROWS && hint_credits + int'(hint_credit) > 0 && chance(hint_state, 60)) begin
                hint_valid <= 1;
                hint_row <= stream[hints_sent];
                hint_cycle.push_back(cycle);
                hints_sent <= hints_sent + 1;
                hint_credits <= hint_credits + int'(hint_credit) - 1;
            end else begin
                hint_credits <= hint_credits + int'(hint_credit);
            end
            if (hint_credits + int'(hint_credit) > HINT_CREDITS) fail("hint_credit beyond the 16 hint entries");
        end
    end

    // Row link: a header with a sum of squares of zero, then 16 beats of zeros

    int rows_sent = 0;
    int row_beat = 0;
    int row_credits = ROW_CREDITS;
    bit [31:0] row_state;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 0;
            rows_sent <= 0;
            row_beat <= 0;
            row_credits <= ROW_CREDITS;
        end else begin
            row_valid <= 0;
            row_first <= 0;
            if (row_beat == 0) begin
                if (rows_sent < hints_sent && cycle >= hint_cycle[rows_sent] + 4 && row_credits + int'(row_credit) > 0
                    && chance(row_state, 50)) begin
                    row_valid <= 1;
                    row_first <= 1;
                    row_data <= {32'd0, stream[rows_sent]};
                    row_beat <= 1;
                    row_credits <= row_credits + int'(row_credit) - 1;
                end else begin
                    row_credits <= row_credits + int'(row_credit);
                end
            end else begin
                row_credits <= row_credits + int'(row_credit);
                if (chance(row_state, 85)) begin
                    row_valid <= 1;
                    row_data <= 64'd0;
                    row_beat <= (row_beat == 16) ? 0 : row_beat + 1;
                    if (row_beat == 16) rows_sent <= rows_sent + 1;
                end
            end
            if (row_credits + int'(row_credit) > ROW_CREDITS) fail("row_credit beyond the two row buffers");
        end
    end

    // Fetches and read data. A fetch is held from its weight request until the
    // last response of its write-back, and the lane must not fetch a row it holds.

    typedef struct {
        bit [31:0] row;
        bit kind;
        longint due;
    } fetch_t;

    fetch_t weight_fetches[$];
    fetch_t accumulator_fetches[$];
    int weight_beat = 0;
    int held[bit [31:0]];
    int weight_requests = 0;
    int accumulator_requests = 0;
    bit [31:0] fetched_row;
    bit accumulator_due = 0;
    bit request_waiting = 0;
    bit [32:0] request_waiting_payload;
    bit [31:0] read_state;

    always @(posedge clk) begin
        fetch_t fetch;
        bit send_weight;
        bit send_accumulator;

        if (!rst_n) begin
            rd_req_ready <= 0;
            rd_valid <= 0;
            weight_fetches.delete();
            accumulator_fetches.delete();
            weight_beat <= 0;
            accumulator_due <= 0;
            request_waiting <= 0;
        end else begin
            if (request_waiting && (!rd_req_valid || {rd_req_kind, rd_req_row} != request_waiting_payload)) begin
                fail("rd_req changed before it was taken");
            end
            request_waiting <= rd_req_valid && !rd_req_ready;
            request_waiting_payload <= {rd_req_kind, rd_req_row};

            if (rd_req_valid && rd_req_ready) begin
                fetch.row = rd_req_row;
                fetch.kind = rd_req_kind;
                fetch.due = cycle + longint'(pick(read_state, 2, 40));
                if (rd_req_row[1:0] != lane) fail($sformatf("fetch of row %0d, which lane %0d does not own", rd_req_row, lane));
                if (!rd_req_kind) begin
                    if (accumulator_due) fail("weight fetch before the accumulator fetch of the row before");
                    if (held.exists(rd_req_row)) fail($sformatf("fetch of row %0d, which the lane still holds", rd_req_row));
                    held[rd_req_row] = 1;
                    fetched_row <= rd_req_row;
                    accumulator_due <= 1;
                    weight_requests <= weight_requests + 1;
                    weight_fetches.push_back(fetch);
                end else begin
                    if (!accumulator_due || rd_req_row != fetched_row) fail($sformatf("accumulator fetch of row %0d without its weights", rd_req_row));
                    accumulator_due <= 0;
                    accumulator_requests <= accumulator_requests + 1;
                    accumulator_fetches.push_back(fetch);
                end
            end
            rd_req_ready <= chance(read_state, 70);

            // One beat a cycle, weights and accumulators interleaved at random
            send_weight = weight_fetches.size() > 0 && weight_fetches[0].due <= cycle;
            send_accumulator = accumulator_fetches.size() > 0 && accumulator_fetches[0].due <= cycle;
            if (send_weight && send_accumulator) begin
                send_weight = chance(read_state, 50);
                send_accumulator = !send_weight;
            end
            if (chance(read_state, 15)) begin
                send_weight = 0;
                send_accumulator = 0;
            end
            rd_valid <= send_weight || send_accumulator;
            if (send_weight) begin
                rd_kind <= 0;
                rd_data <= beat_weights(weight_fetches[0].row, weight_beat);
                if (weight_beat == 15) begin
                    void'(weight_fetches.pop_front());
                    weight_beat <= 0;
                end else begin
                    weight_beat <= weight_beat + 1;
                end
            end else if (send_accumulator) begin
                // Bits above the accumulator are not stored, so they carry noise
                rd_kind <= 1;
                rd_data <= {mix(cycle[31:0]), mix(cycle[31:0] + 1), mix(cycle[31:0] + 2),
                            accumulator_word(accumulator_fetches[0].row)};
                void'(accumulator_fetches.pop_front());
            end
        end
    end

    // Write-backs: five bursts a row, each beat checked against the row as fetched

    typedef struct {
        bit [31:0] row;
        bit kind;
        bit [1:0] part;
        int sent;
    } burst_t;

    typedef struct {
        bit [31:0] row;
        bit kind;
        longint due;
    } response_t;

    burst_t bursts[$];
    response_t responses[$];
    int owed = 0;
    int next_burst = 0;
    bit [31:0] writeback_row;
    int writebacks = 0;
    bit burst_waiting = 0;
    bit [34:0] burst_waiting_payload;
    bit beat_waiting = 0;
    bit [128:0] beat_waiting_payload;
    longint last_response_due = 0;
    bit [31:0] write_state;

    always @(posedge clk) begin
        burst_t burst;
        response_t response;
        bit [127:0] expected;

        if (!rst_n) begin
            wr_req_ready <= 0;
            wr_ready <= 0;
            wr_resp_valid <= 0;
            bursts.delete();
            responses.delete();
            owed <= 0;
            next_burst <= 0;
            burst_waiting <= 0;
            beat_waiting <= 0;
        end else begin
            // Write-port rule: wr_valid is high exactly while a beat of an accepted burst is unsent
            if (wr_valid !== (owed != 0)) begin
                fail($sformatf("wr_valid is %b with %0d beats of accepted bursts unsent", wr_valid, owed));
            end

            if (burst_waiting && (!wr_req_valid || {wr_req_kind, wr_req_part, wr_req_row} != burst_waiting_payload)) begin
                fail("wr_req changed before it was taken");
            end
            burst_waiting <= wr_req_valid && !wr_req_ready;
            burst_waiting_payload <= {wr_req_kind, wr_req_part, wr_req_row};
            if (beat_waiting && (!wr_valid || {wr_last, wr_data} != beat_waiting_payload)) begin
                fail("write beat changed before it was taken");
            end
            beat_waiting <= wr_valid && !wr_ready;
            beat_waiting_payload <= {wr_last, wr_data};

            // Burst requests: weight parts 0 to 3, then the accumulator
            if (wr_req_valid && wr_req_ready) begin
                if (next_burst == 0) begin
                    if (!held.exists(wr_req_row) || held[wr_req_row] != 1) begin
                        fail($sformatf("write-back of row %0d, which the lane does not hold", wr_req_row));
                    end
                    held[wr_req_row] = 2;
                    writeback_row <= wr_req_row;
                    writebacks <= writebacks + 1;
                end else if (wr_req_row != writeback_row) begin
                    fail($sformatf("burst of row %0d inside the write-back of row %0d", wr_req_row, writeback_row));
                end
                if (wr_req_kind != (next_burst == 4) || (next_burst < 4 && wr_req_part != 2'(next_burst))) begin
                    fail($sformatf("burst kind %0d part %0d where burst %0d of a write-back is due",
                                   wr_req_kind, wr_req_part, next_burst));
                end
                burst.row = wr_req_row;
                burst.kind = wr_req_kind;
                burst.part = wr_req_part;
                burst.sent = 0;
                bursts.push_back(burst);
                next_burst <= (next_burst == 4) ? 0 : next_burst + 1;
            end

            // Write beats in request order
            if (wr_valid && wr_ready && bursts.size() > 0) begin
                burst = bursts[0];
                expected = burst.kind ? {96'd0, accumulator_word(burst.row)} : beat_weights(burst.row, 4 * burst.part + burst.sent);
                if (wr_data != expected) begin
                    fail($sformatf("row %0d kind %0d part %0d beat %0d: wr_data %032h, expected %032h",
                                   burst.row, burst.kind, burst.part, burst.sent, wr_data, expected));
                end
                if (wr_last != (burst.sent == (burst.kind ? 0 : 3))) begin
                    fail($sformatf("row %0d kind %0d part %0d beat %0d: wr_last is %b",
                                   burst.row, burst.kind, burst.part, burst.sent, wr_last));
                end
                if (burst.sent == (burst.kind ? 0 : 3)) begin
                    response.row = burst.row;
                    response.kind = burst.kind;
                    response.due = cycle + longint'(pick(write_state, 1, 30));
                    if (response.due <= last_response_due) response.due = last_response_due + 1;
                    last_response_due = response.due;
                    responses.push_back(response);
                    void'(bursts.pop_front());
                end else begin
                    bursts[0].sent = burst.sent + 1;
                end
            end
            owed <= owed + ((wr_req_valid && wr_req_ready) ? (wr_req_kind ? 1 : 4) : 0) - ((wr_valid && wr_ready) ? 1 : 0);

            // Responses in burst order; the accumulator's is the last of a write-back
            wr_resp_valid <= 0;
            if (responses.size() > 0 && responses[0].due <= cycle) begin
                wr_resp_valid <= 1;
                wr_resp_kind <= responses[0].kind;
                if (responses[0].kind) held.delete(responses[0].row);
                void'(responses.pop_front());
            end

            wr_req_ready <= chance(write_state, 60);
            wr_ready <= chance(write_state, 75);
        end
    end

    // Status outputs

    int hits = 0;
    int misses = 0;
    int writeback_pulses = 0;
    int updates = 0;
    longint credit_cycle[$];
    longint closest_update = 1000;
    logic flush_before = 0;

    always @(posedge clk) begin
        longint distance;

        if (!rst_n) begin
            credit_cycle.delete();
        end else begin
            hits <= hits + int'(stat_hit);
            misses <= misses + int'(stat_miss);
            writeback_pulses <= writeback_pulses + int'(stat_writeback);
            updates <= updates + int'(stat_update);
            if (stat_hit && stat_miss) fail("stat_hit and stat_miss in one cycle");
            if (stat_flush_done && !flush_before) fail("stat_flush_done without cfg_flush");
            flush_before <= cfg_flush;

            // Rows are released and counted in the same order, and a row counts only once its last group is written
            if (row_credit) credit_cycle.push_back(cycle);
            if (stat_update) begin
                if (credit_cycle.size() == 0) begin
                    fail("stat_update before the row_credit of its row");
                end else begin
                    distance = cycle - credit_cycle.pop_front();
                    if (distance < closest_update) closest_update = distance;
                    if (distance < CREDIT_TO_UPDATE) begin
                        fail($sformatf("stat_update %0d cycles after the row_credit of its row, expected at least %0d",
                                       distance, CREDIT_TO_UPDATE));
                    end
                end
            end
        end
    end

    // Flush: when it is done, every row fetched has been written back and answered.
    // The test drives its inputs between edges.

    task automatic flush(input string where);
        @(negedge clk);
        cfg_flush = 1;
        do @(negedge clk); while (!stat_flush_done);
        if (held.size() != 0 || bursts.size() != 0 || responses.size() != 0) begin
            fail($sformatf("%s flush done with %0d rows held, %0d bursts and %0d responses open",
                           where, held.size(), bursts.size(), responses.size()));
        end
        cfg_flush = 0;
    endtask

    initial begin
        bit [31:0] stream_state;

        void'($value$plusargs("seed=%d", seed));
        lane = 2'(seed);
        stream_state = 32'(seed) * 32'h01000193;
        hint_state = stream_state ^ 32'h1111;
        row_state = stream_state ^ 32'h2222;
        read_state = stream_state ^ 32'h3333;
        write_state = stream_state ^ 32'h4444;
        build_stream(stream_state);

        repeat (8) @(negedge clk);
        rst_n = 1;

        wait (hints_sent >= ROWS / 2);
        flush("in traffic:");
        wait (updates == ROWS);
        flush("final");
        repeat (4) @(negedge clk);

        if (stat_idle !== 1) fail("stat_idle low after the final flush");
        if (hits + misses != ROWS) fail($sformatf("%0d hits and %0d misses for %0d hints", hits, misses, ROWS));
        if (misses != weight_requests || misses != accumulator_requests) begin
            fail($sformatf("%0d misses, %0d weight and %0d accumulator fetches", misses, weight_requests, accumulator_requests));
        end
        if (writeback_pulses != writebacks || writebacks != weight_requests) begin
            fail($sformatf("%0d stat_writeback pulses, %0d write-backs, %0d fetches", writeback_pulses, writebacks, weight_requests));
        end
        if (credit_cycle.size() != 0) fail($sformatf("%0d row credits without stat_update", credit_cycle.size()));

        // A flush of the empty lane. The unit ends a flush pending across a core
        // reset within 64 cycles of the release, when every lane is empty, so a
        // lane's own walk must take less.
        empty_flush_start = cycle;
        flush("empty");
        empty_flush_cycles = cycle - empty_flush_start;
        if (empty_flush_cycles >= EMPTY_FLUSH_LIMIT) begin
            fail($sformatf("flush of the empty lane took %0d cycles, expected under %0d", empty_flush_cycles, EMPTY_FLUSH_LIMIT));
        end

        $display("lane %0d: %0d rows, %0d hits, %0d misses, %0d write-backs, stat_update at least %0d cycles after row_credit, empty flush %0d cycles",
                 lane, ROWS, hits, misses, writebacks, closest_update, empty_flush_cycles);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule

// The 32-row lane
module eou_lane_tb;
    logic clk;
    logic rst_n;
    logic scan_en;
    logic [3:0] scan_in;
    logic [3:0] scan_out;
    logic hint_valid;
    logic [31:0] hint_row;
    logic hint_credit;
    logic row_valid;
    logic row_first;
    logic [63:0] row_data;
    logic row_credit;
    logic rd_req_valid;
    logic rd_req_ready;
    logic [31:0] rd_req_row;
    logic rd_req_kind;
    logic rd_valid;
    logic rd_kind;
    logic [127:0] rd_data;
    logic wr_req_valid;
    logic wr_req_ready;
    logic [31:0] wr_req_row;
    logic wr_req_kind;
    logic [1:0] wr_req_part;
    logic wr_valid;
    logic wr_ready;
    logic [127:0] wr_data;
    logic wr_last;
    logic wr_resp_valid;
    logic wr_resp_kind;
    logic [31:0] cfg_rate;
    logic [31:0] cfg_eps;
    logic cfg_flush;
    logic stat_flush_done;
    logic stat_idle;
    logic stat_hit;
    logic stat_miss;
    logic stat_writeback;
    logic stat_update;

    eou_lane dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .hint_valid      (hint_valid),
        .hint_row        (hint_row),
        .hint_credit     (hint_credit),
        .row_valid       (row_valid),
        .row_first       (row_first),
        .row_data        (row_data),
        .row_credit      (row_credit),
        .rd_req_valid    (rd_req_valid),
        .rd_req_ready    (rd_req_ready),
        .rd_req_row      (rd_req_row),
        .rd_req_kind     (rd_req_kind),
        .rd_valid        (rd_valid),
        .rd_kind         (rd_kind),
        .rd_data         (rd_data),
        .wr_req_valid    (wr_req_valid),
        .wr_req_ready    (wr_req_ready),
        .wr_req_row      (wr_req_row),
        .wr_req_kind     (wr_req_kind),
        .wr_req_part     (wr_req_part),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_data         (wr_data),
        .wr_last         (wr_last),
        .wr_resp_valid   (wr_resp_valid),
        .wr_resp_kind    (wr_resp_kind),
        .cfg_rate        (cfg_rate),
        .cfg_eps         (cfg_eps),
        .cfg_flush       (cfg_flush),
        .stat_flush_done (stat_flush_done),
        .stat_idle       (stat_idle),
        .stat_hit        (stat_hit),
        .stat_miss       (stat_miss),
        .stat_writeback  (stat_writeback),
        .stat_update     (stat_update)
    );

    eou_lane_tb_bench #(.LANE_ROWS(32)) bench (.*);

endmodule
