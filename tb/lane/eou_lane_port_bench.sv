`timescale 1ns/1ps

// Lane bench at the lane's own ports, with the unit bench's reference arithmetic and scoreboard
module eou_lane_port_bench
    import eou_tb_pkg::*;
#(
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
    output logic [31:0]  cfg_rate = RATE_RESET,
    output logic [31:0]  cfg_eps = EPSILON_RESET,
    output logic         cfg_flush = 0,
    input  logic         stat_flush_done,
    input  logic         stat_idle,
    input  logic         stat_hit,
    input  logic         stat_miss,
    input  logic         stat_writeback,
    input  logic         stat_update
);

    localparam int HINT_CREDITS = 16;
    localparam int ROW_CREDITS = 2;
    localparam bit [47:0] WEIGHT_TABLE = 48'h0100_0000_0000;
    localparam bit [47:0] ACCUM_TABLE = 48'h0200_0000_0000;

    // Rows of one set of one lane are LANE_ROWS ids apart
    localparam int SET_STRIDE = LANE_ROWS;
    localparam int SETS = LANE_ROWS / 4;

    // Shortest time from a row's row_credit pulse to its stat_update pulse
    localparam longint CREDIT_TO_UPDATE = 13;
    localparam longint EMPTY_FLUSH_LIMIT = 64;

    // Cycles that stat_idle may lag what the bench has outstanding
    localparam int IDLE_LAG = 6;

    real period_ns = 1.25;
    string test_name = "random";
    int seed = 1;
    longint cycle_limit = 60000;
    random_source rng;
    row_crafter crafter;

    // One random sequence for each process, so that every simulator draws the same traffic
    random_source hint_rng;
    random_source row_rng;
    random_source read_rng;
    random_source write_rng;
    bit [1:0] lane = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    always @(posedge clk) begin
        if (cycle > cycle_limit) begin
            $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test_name, cycle_limit);
            $finish;
        end
    end

    // Traffic settings, changed by the tests

    int hint_percent = 60;
    int row_start_percent = 50;
    int row_beat_percent = 85;
    int row_delay = 4;
    int source_interval = 0;
    int staging_rows = 15;
    int read_latency = 20;
    int read_jitter = 20;
    int read_ready_percent = 70;
    int read_gap_percent = 15;
    bit read_in_order = 0;
    int accumulator_bunch = 0;
    int write_latency = 10;
    int write_jitter = 20;
    int write_request_percent = 60;
    int write_ready_percent = 75;
    bit write_shared = 0;

    // Rows and accumulators, as in the unit bench

    int accum_profile = 0;

    function automatic bit [31:0] random_accum();
        int choice;
        if (accum_profile == 0) return {1'b0, 8'(rng.range(123, 129)), 23'(rng.next())};
        choice = rng.range(0, 99);
        if (choice < 4) return 32'h0;
        if (choice < 6) return {1'b0, 8'h00, 23'(rng.next())};
        if (choice < 7) return {1'b1, 8'(rng.range(100, 130)), 23'(rng.next())};
        if (choice < 8) return 32'h7F800000;
        return {1'b0, 8'(rng.range(60, 190)), 23'(rng.next())};
    endfunction

    function automatic void prepare_row(bit [31:0] row);
        bit [47:0] address;
        address = accum_address(board.accum_base, row);
        if (!memory.written(address)) begin
            memory.write(address, {memory.initial_word(address[47:4])[127:32], random_accum()}, 16'hFFFF);
        end
    endfunction

    function automatic void push_row(bit [31:0] row, int duplicates = 1);
        prepare_row(row);
        stream.push_group(row, duplicates, 0);
    endfunction

    // Row instances that leave the coalescer: the rounded row and its sum of
    // squares come from the scoreboard, which also takes the update

    typedef struct {
        bit [31:0] row;
        bit [31:0] sumsq;
        bit [1023:0] grads;
        longint ready;
    } link_row_t;

    link_row_t link_rows[$];
    int groups_taken = 0;

    function automatic bit [31:0] take_group();
        beat_t beat;
        do begin
            beat = stream.beats.pop_front();
            board.grad_beat(beat.data, beat.row, beat.last, beat.last_dup);
        end while (!beat.group_end && stream.beats.size() > 0);
        groups_taken++;
        return beat.row;
    endfunction

    // Credits come back through the top's channel and the coalescer's input register
    logic [1:0] hint_credit_line = 0;
    logic [1:0] row_credit_line = 0;
    logic hint_credit_seen;
    logic row_credit_seen;
    assign hint_credit_seen = hint_credit_line[1];
    assign row_credit_seen = row_credit_line[1];

    always @(posedge clk) begin
        hint_credit_line <= rst_n ? {hint_credit_line[0], hint_credit} : 2'b00;
        row_credit_line <= rst_n ? {row_credit_line[0], row_credit} : 2'b00;
    end

    // Hint link. A hint may be sent at the last edge of a reset, so that the lane
    // meets it in its first cycle out of reset.

    int hints_sent = 0;
    int hint_credits = HINT_CREDITS;
    longint next_hint_cycle = 0;
    bit release_hint = 0;

    function automatic void send_hint();
        link_row_t entry;
        bit [31:0] row;
        update_t update;
        row = take_group();
        update = board.rows[row].updates[board.rows[row].updates.size() - 1];
        entry.row = row;
        entry.sumsq = update.sumsq;
        entry.grads = update.grads;
        entry.ready = cycle + longint'(row_delay);
        link_rows.push_back(entry);
        if (row[1:0] != lane) fail($sformatf("bench: row %0d is not of lane %0d", row, lane));
        hint_valid <= 1;
        hint_row <= row;
        hints_sent <= hints_sent + 1;
    endfunction

    always @(posedge clk) begin
        int credits;
        if (!rst_n) begin
            hint_valid <= 0;
            hints_sent <= 0;
            hint_credits <= HINT_CREDITS;
            if (release_hint && stream.beats.size() > 0) begin
                send_hint();
                hints_sent <= 1;
                hint_credits <= HINT_CREDITS - 1;
            end
        end else begin
            credits = hint_credits + int'(hint_credit_seen);
            hint_valid <= 0;
            if (credits > HINT_CREDITS) fail("hint_credit beyond the 16 hint entries");
            if (stream.beats.size() > 0 && credits > 0 && rows_staged < staging_rows && cycle >= next_hint_cycle
                && hint_rng.chance(hint_percent)) begin
                send_hint();
                credits--;
                if (source_interval > 0) begin
                    next_hint_cycle <= (next_hint_cycle + longint'(source_interval) > cycle) ? next_hint_cycle + longint'(source_interval)
                                                                                             : cycle + 1;
                end
            end
            hint_credits <= credits;
        end
    end

    // Row link: a header with the row id and the sum of squares, then 16 beats
    // of four BF16 elements

    int rows_sent = 0;
    int row_beat = 0;
    int row_credits = ROW_CREDITS;
    link_row_t current_row;

    always @(posedge clk) begin
        int credits;
        if (!rst_n) begin
            row_valid <= 0;
            row_first <= 0;
            rows_sent <= 0;
            row_beat <= 0;
            row_credits <= ROW_CREDITS;
        end else begin
            credits = row_credits + int'(row_credit_seen);
            if (credits > ROW_CREDITS) fail("row_credit beyond the two row buffers");
            row_valid <= 0;
            row_first <= 0;
            if (row_beat == 0) begin
                if (link_rows.size() > 0 && link_rows[0].ready <= cycle && credits > 0 && row_rng.chance(row_start_percent)) begin
                    current_row = link_rows.pop_front();
                    row_valid <= 1;
                    row_first <= 1;
                    row_data <= {current_row.sumsq, current_row.row};
                    row_beat <= 1;
                    credits--;
                end
            end else if (row_rng.chance(row_beat_percent)) begin
                row_valid <= 1;
                row_data <= current_row.grads[64 * (row_beat - 1) +: 64];
                row_beat <= (row_beat == 16) ? 0 : row_beat + 1;
                if (row_beat == 16) rows_sent <= rows_sent + 1;
            end
            row_credits <= credits;
        end
    end

    // Fetches. Data are read when the request is taken, as the memory model of
    // the unit bench does, and weights and accumulators each return in order.

    typedef struct {
        bit [31:0] row;
        bit kind;
        longint due;
        int latency;
        longint order;
        bit [127:0] beats[16];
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
    longint fetch_order = 0;
    bit weight_burst_open = 0;
    bit bunch_open = 0;
    longint bunch_start = -1;
    int outstanding_fetches = 0;

    function automatic bit [3:0] port_id(bit kind, bit [31:0] row);
        return {1'b0, kind, row[1:0]};
    endfunction

    function automatic bit [47:0] burst_address(bit kind, bit [31:0] row, bit [1:0] part);
        if (kind) return accum_address(ACCUM_TABLE, row);
        return weight_address(WEIGHT_TABLE, row) + 48'(64 * int'(part));
    endfunction

    function automatic bit reads_at_latency(int latency);
        foreach (weight_fetches[i]) if (weight_fetches[i].latency != latency) return 0;
        foreach (accumulator_fetches[i]) if (accumulator_fetches[i].latency != latency) return 0;
        return 1;
    endfunction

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
            weight_burst_open <= 0;
            bunch_open <= 0;
            bunch_start <= -1;
            accumulator_due <= 0;
            request_waiting <= 0;
            weight_requests <= 0;
            accumulator_requests <= 0;
            outstanding_fetches <= 0;
        end else begin
            if (request_waiting && (!rd_req_valid || {rd_req_kind, rd_req_row} != request_waiting_payload)) begin
                fail("rd_req changed before it was taken");
            end
            request_waiting <= rd_req_valid && !rd_req_ready;
            request_waiting_payload <= {rd_req_kind, rd_req_row};

            if (rd_req_valid && rd_req_ready) begin
                fetch.row = rd_req_row;
                fetch.kind = rd_req_kind;
                fetch.latency = read_latency;
                fetch.due = cycle + longint'(read_latency) + longint'(read_jitter > 0 ? read_rng.range(0, read_jitter) : 0);
                fetch.order = fetch_order;
                fetch_order++;
                board.read_address(port_id(rd_req_kind, rd_req_row), burst_address(rd_req_kind, rd_req_row, 0),
                                   rd_req_kind ? 8'd0 : 8'd15);
                if (rd_req_row[1:0] != lane) fail($sformatf("fetch of row %0d, which lane %0d does not own", rd_req_row, lane));
                if (!rd_req_kind) begin
                    if (accumulator_due) fail("weight fetch before the accumulator fetch of the row before");
                    if (held.exists(rd_req_row)) fail($sformatf("fetch of row %0d, which the lane still holds", rd_req_row));
                    held[rd_req_row] = 1;
                    fetched_row <= rd_req_row;
                    accumulator_due <= 1;
                    weight_requests <= weight_requests + 1;
                    for (int b = 0; b < 16; b++) fetch.beats[b] = memory.read(weight_address(WEIGHT_TABLE, rd_req_row) + 48'(16 * b));
                    weight_fetches.push_back(fetch);
                end else begin
                    if (!accumulator_due || rd_req_row != fetched_row) fail($sformatf("accumulator fetch of row %0d without its weights", rd_req_row));
                    accumulator_due <= 0;
                    accumulator_requests <= accumulator_requests + 1;
                    fetch.beats[0] = memory.read(accum_address(ACCUM_TABLE, rd_req_row));
                    accumulator_fetches.push_back(fetch);
                end
            end
            rd_req_ready <= read_rng.chance(read_ready_percent);

            // One beat a cycle. The memory of the workload answers in request
            // order without a bubble; elsewhere the kinds interleave at random.
            send_weight = weight_fetches.size() > 0 && weight_fetches[0].due <= cycle;
            send_accumulator = accumulator_fetches.size() > 0 && accumulator_fetches[0].due <= cycle;
            if (accumulator_bunch > 0) begin
                // Accumulators held back and then sent back to back, which keeps the
                // fill on the accumulator store for as many cycles. The release comes
                // a random time after the last request, when the next eviction is under way.
                if (bunch_start < 0 && (accumulator_fetches.size() >= accumulator_bunch
                                        || (accumulator_fetches.size() > 0 && accumulator_fetches[0].due + 400 <= cycle))) begin
                    bunch_start <= cycle + longint'(read_rng.range(0, 30));
                end
                if (bunch_start >= 0 && cycle >= bunch_start) begin
                    bunch_open <= 1;
                    bunch_start <= -1;
                end
                if (accumulator_fetches.size() == 0 || (accumulator_fetches.size() == 1 && send_accumulator && bunch_open)) bunch_open <= 0;
                if (!bunch_open) send_accumulator = 0;
                if (send_accumulator) send_weight = 0;
            end else if (read_in_order) begin
                if (send_weight && send_accumulator) begin
                    send_weight = weight_burst_open || weight_fetches[0].order < accumulator_fetches[0].order;
                    send_accumulator = !send_weight;
                end
            end else begin
                if (send_weight && send_accumulator) begin
                    send_weight = read_rng.chance(50);
                    send_accumulator = !send_weight;
                end
                if (read_rng.chance(read_gap_percent)) begin
                    send_weight = 0;
                    send_accumulator = 0;
                end
            end
            rd_valid <= send_weight || send_accumulator;
            if (send_weight) begin
                rd_kind <= 0;
                rd_data <= weight_fetches[0].beats[weight_beat];
                weight_burst_open <= weight_beat != 15;
                if (weight_beat == 15) begin
                    board.read_response(port_id(0, weight_fetches[0].row), 2'b00, 1);
                    void'(weight_fetches.pop_front());
                    weight_beat <= 0;
                end else begin
                    weight_beat <= weight_beat + 1;
                end
            end else if (send_accumulator) begin
                // Bits above the accumulator carry what memory holds there, which the lane must drop
                rd_kind <= 1;
                rd_data <= accumulator_fetches[0].beats[0];
                board.read_response(port_id(1, accumulator_fetches[0].row), 2'b00, 1);
                void'(accumulator_fetches.pop_front());
            end
            outstanding_fetches <= weight_fetches.size() + accumulator_fetches.size();
        end
    end

    // Write-backs: five bursts a row, each checked by the scoreboard once its
    // beats are in, and written to memory with its response

    typedef struct {
        bit [31:0] row;
        bit kind;
        bit [1:0] part;
        int sent;
    } burst_t;

    typedef struct {
        bit [31:0] row;
        bit kind;
        bit [1:0] part;
        longint due;
        bit [127:0] beats[4];
    } response_t;

    bit [127:0] burst_beats[$];

    burst_t bursts[$];
    response_t weight_responses[$];
    response_t accumulator_responses[$];
    int owed = 0;
    int next_burst = 0;
    bit [31:0] writeback_row;
    int writebacks = 0;
    int responses_due[bit [31:0]];
    bit burst_waiting = 0;
    bit [34:0] burst_waiting_payload;
    bit beat_waiting = 0;
    bit [128:0] beat_waiting_payload;
    longint last_weight_due = 0;
    longint last_accumulator_due = 0;
    int shared_wait = 0;
    int beats_in_burst = 0;
    bit [31:0] writeback_rows[$];
    longint writeback_cycles[$];

    function automatic void respond(ref response_t queue[$]);
        response_t response;
        response = queue.pop_front();
        for (int b = 0; b < (response.kind ? 1 : 4); b++) begin
            memory.write(burst_address(response.kind, response.row, response.part) + 48'(16 * b), response.beats[b],
                         response.kind ? 16'h000F : 16'hFFFF);
        end
        board.write_response(port_id(response.kind, response.row), 2'b00);
        wr_resp_valid <= 1;
        wr_resp_kind <= response.kind;
        if (responses_due.exists(response.row)) begin
            responses_due[response.row]--;
            if (responses_due[response.row] == 0) begin
                responses_due.delete(response.row);
                held.delete(response.row);
            end
        end
    endfunction

    always @(posedge clk) begin
        burst_t burst;
        response_t response;
        bit [127:0] beat_list[$];
        bit send_weight;
        bit send_accumulator;

        if (!rst_n) begin
            wr_req_ready <= 0;
            wr_ready <= 0;
            wr_resp_valid <= 0;
            bursts.delete();
            burst_beats.delete();
            weight_responses.delete();
            accumulator_responses.delete();
            owed <= 0;
            next_burst <= 0;
            burst_waiting <= 0;
            beat_waiting <= 0;
            shared_wait <= 0;
            beats_in_burst <= 0;
            writebacks <= 0;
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
                    responses_due[wr_req_row] = 5;
                    writeback_row <= wr_req_row;
                    writebacks <= writebacks + 1;
                    writeback_rows.push_back(wr_req_row);
                    writeback_cycles.push_back(cycle);
                end else if (wr_req_row != writeback_row) begin
                    fail($sformatf("burst of row %0d inside the write-back of row %0d", wr_req_row, writeback_row));
                end
                if (wr_req_kind != (next_burst == 4) || (next_burst < 4 && wr_req_part != 2'(next_burst))) begin
                    fail($sformatf("burst kind %0d part %0d where burst %0d of a write-back is due",
                                   wr_req_kind, wr_req_part, next_burst));
                end
                board.write_address(port_id(wr_req_kind, wr_req_row), burst_address(wr_req_kind, wr_req_row, wr_req_part),
                                    wr_req_kind ? 8'd0 : 8'd3);
                burst.row = wr_req_row;
                burst.kind = wr_req_kind;
                burst.part = wr_req_part;
                burst.sent = 0;
                bursts.push_back(burst);
                next_burst <= (next_burst == 4) ? 0 : next_burst + 1;
            end

            // Write beats in request order
            if (wr_valid && wr_ready) begin
                if (bursts.size() == 0) begin
                    fail("write beat taken with no burst accepted");
                end else begin
                    burst = bursts[0];
                    if (burst.kind && wr_data[127:32] != 96'd0) begin
                        fail($sformatf("row %0d accumulator beat %032h, expected zeros above bit 31", burst.row, wr_data));
                    end
                    if (wr_last != (burst.sent == (burst.kind ? 0 : 3))) begin
                        fail($sformatf("row %0d kind %0d part %0d beat %0d: wr_last is %b",
                                       burst.row, burst.kind, burst.part, burst.sent, wr_last));
                    end
                    burst_beats.push_back(wr_data);
                    if (burst.sent == (burst.kind ? 0 : 3)) begin
                        beat_list = burst_beats;
                        burst_beats.delete();
                        board.write_data(port_id(burst.kind, burst.row), burst_address(burst.kind, burst.row, burst.part), beat_list);
                        response.row = burst.row;
                        response.kind = burst.kind;
                        response.part = burst.part;
                        foreach (beat_list[b]) response.beats[b] = beat_list[b];
                        response.due = cycle + longint'(write_latency) + longint'(write_jitter > 0 ? write_rng.range(0, write_jitter) : 0);
                        // Responses of one kind come in request order
                        if (burst.kind) begin
                            if (response.due <= last_accumulator_due) response.due = last_accumulator_due + 1;
                            last_accumulator_due = response.due;
                            accumulator_responses.push_back(response);
                        end else begin
                            if (response.due <= last_weight_due) response.due = last_weight_due + 1;
                            last_weight_due = response.due;
                            weight_responses.push_back(response);
                        end
                        void'(bursts.pop_front());
                        if (write_shared) shared_wait <= 3 * (burst.kind ? 1 : 4);
                        beats_in_burst <= 0;
                    end else begin
                        bursts[0].sent = burst.sent + 1;
                        beats_in_burst <= burst.sent + 1;
                    end
                end
            end
            owed <= owed + ((wr_req_valid && wr_req_ready) ? (wr_req_kind ? 1 : 4) : 0) - ((wr_valid && wr_ready) ? 1 : 0);

            // One response a cycle, the earlier due first
            wr_resp_valid <= 0;
            send_weight = weight_responses.size() > 0 && weight_responses[0].due <= cycle;
            send_accumulator = accumulator_responses.size() > 0 && accumulator_responses[0].due <= cycle;
            if (send_weight && send_accumulator) send_weight = weight_responses[0].due <= accumulator_responses[0].due;
            if (send_weight) respond(weight_responses);
            else if (send_accumulator) respond(accumulator_responses);

            // The shared W channel gives the other three lanes a burst of the same size after each of ours
            if (write_shared) begin
                wr_req_ready <= 1;
                if (shared_wait > 0 && !(wr_valid && wr_ready && wr_last)) shared_wait <= shared_wait - 1;
                wr_ready <= shared_wait <= 1 && !(wr_valid && wr_ready && wr_last);
            end else begin
                wr_req_ready <= write_rng.chance(write_request_percent);
                wr_ready <= write_rng.chance(write_ready_percent);
            end
        end
    end

    // Queues that several processes change at an edge are read between edges,
    // so that the result does not depend on the order of the processes
    int rows_staged = 0;
    bit queues_open = 0;

    always @(negedge clk) begin
        rows_staged <= link_rows.size();
        queues_open <= weight_fetches.size() > 0 || accumulator_fetches.size() > 0 || bursts.size() > 0
                       || weight_responses.size() > 0 || accumulator_responses.size() > 0;
    end

    // Status outputs

    int hits = 0;
    int misses = 0;
    int writeback_pulses = 0;
    int updates = 0;
    longint credit_cycle[$];
    longint closest_update = 1000;
    logic flush_before = 0;
    int reset_edges = 0;
    int busy_cycles = 0;
    longint update_cycles[$];

    always @(posedge clk) begin
        longint distance;
        bit outstanding;

        if (!rst_n) begin
            credit_cycle.delete();
            hits <= 0;
            misses <= 0;
            writeback_pulses <= 0;
            updates <= 0;
            busy_cycles <= 0;
            reset_edges <= reset_edges + 1;
            // Registers reset at the first edge, so from the second on every pulse and valid is low
            if (reset_edges >= 1 && (rd_req_valid || wr_req_valid || wr_valid || hint_credit || row_credit || stat_hit || stat_miss
                                     || stat_writeback || stat_update)) begin
                fail("a valid or a pulse of the lane is high in its reset");
            end
        end else begin
            reset_edges <= 0;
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
                update_cycles.push_back(cycle);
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

            // stat_idle only when no hint, row, fetch or write-back is outstanding
            outstanding = hints_sent > hits + misses + int'(stat_hit) + int'(stat_miss) || rows_sent > updates + int'(stat_update)
                          || row_beat != 0 || owed != 0 || queues_open;
            busy_cycles <= outstanding ? busy_cycles + 1 : 0;
            if (stat_idle && outstanding && busy_cycles >= IDLE_LAG) begin
                fail($sformatf("stat_idle high with %0d hints not looked up, %0d rows not updated, %0d fetches and %0d bursts open",
                               hints_sent - hits - misses, rows_sent - updates, weight_fetches.size() + accumulator_fetches.size(),
                               bursts.size() + weight_responses.size() + accumulator_responses.size()));
            end
        end
    end

    // Test steps. Inputs are driven between edges.

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_source(input int timeout = 100000);
        longint start;
        start = cycle;
        while (stream.beats.size() > 0 || link_rows.size() > 0 || row_beat != 0) begin
            @(negedge clk);
            if (cycle - start > timeout) begin
                fail("the lane stopped taking hints or rows");
                return;
            end
        end
    endtask

    task automatic wait_idle(input int timeout = 100000);
        longint start;
        int quiet;
        wait_source(timeout);
        start = cycle;
        quiet = 0;
        while (quiet < 8) begin
            @(negedge clk);
            quiet = (stat_idle === 1 && busy_cycles == 0 && !hint_valid && !row_valid) ? quiet + 1 : 0;
            if (cycle - start > timeout) begin
                fail("the lane did not go idle");
                return;
            end
        end
    endtask

    task automatic set_parameters(input bit [31:0] rate, input bit [31:0] eps);
        wait_idle();
        @(negedge clk);
        cfg_rate = rate;
        cfg_eps = eps;
        board.rate = rate;
        board.eps = eps;
        board.previous_rate = rate;
        board.previous_eps = eps;
    endtask

    // RATE in traffic: rows already taken may use either value
    task automatic change_rate(input bit [31:0] rate);
        @(negedge clk);
        cfg_rate = rate;
        board.new_parameters(rate, board.eps, cycle);
    endtask

    // When the flush is done, every row fetched before it has been written back and answered
    task automatic flush(input string where, input int timeout = 50000);
        longint requested;
        @(negedge clk);
        cfg_flush = 1;
        requested = cycle;
        do begin
            @(negedge clk);
            if (cycle - requested > timeout) begin
                fail($sformatf("%s flush not done after %0d cycles", where, timeout));
                break;
            end
        end while (!stat_flush_done);
        if (held.size() != 0 || bursts.size() != 0 || weight_responses.size() != 0 || accumulator_responses.size() != 0) begin
            fail($sformatf("%s flush done with %0d rows held, %0d bursts and %0d responses open",
                           where, held.size(), bursts.size(), weight_responses.size() + accumulator_responses.size()));
        end
        board.flush_done(requested);
        cfg_flush = 0;
    endtask

    task automatic core_reset(input int length, input bit hint_at_release = 1);
        @(negedge clk);
        rst_n = 0;
        board.core_reset();
        link_rows.delete();
        held.delete();
        responses_due.delete();
        repeat (length - 1) @(negedge clk);
        release_hint = hint_at_release;
        @(negedge clk);
        rst_n = 1;
        release_hint = 0;
    endtask

    task automatic check_counts(input string where);
        wait_idle();
        if (hits + misses != hints_sent) fail($sformatf("%s: %0d hits and %0d misses for %0d hints", where, hits, misses, hints_sent));
        if (misses != weight_requests || misses != accumulator_requests) begin
            fail($sformatf("%s: %0d misses, %0d weight and %0d accumulator fetches", where, misses, weight_requests, accumulator_requests));
        end
        if (writeback_pulses != writebacks) fail($sformatf("%s: %0d stat_writeback pulses for %0d write-backs", where, writeback_pulses, writebacks));
        if (updates != rows_sent) fail($sformatf("%s: %0d stat_update pulses for %0d rows", where, updates, rows_sent));
        if (credit_cycle.size() != 0) fail($sformatf("%s: %0d row credits without stat_update", where, credit_cycle.size()));
    endtask

    // Every run ends with a flush, memory against every update, and a flush of the empty lane
    task automatic end_of_run();
        longint start;
        longint empty_cycles;
        wait_idle();
        flush("final");
        wait_idle();
        check_counts("end of run");
        if (writebacks != weight_requests) fail($sformatf("%0d write-backs for %0d fetches after the final flush", writebacks, weight_requests));
        board.final_check("end of run");
        repeat (4) @(negedge clk);
        if (stat_idle !== 1) fail("stat_idle low after the final flush");

        // The unit ends a flush pending across a core reset within 64 cycles of the
        // release, when every lane is empty, so a lane's own walk must take less
        start = cycle;
        flush("empty");
        empty_cycles = cycle - start;
        if (empty_cycles >= EMPTY_FLUSH_LIMIT) begin
            fail($sformatf("flush of the empty lane took %0d cycles, expected under %0d", empty_cycles, EMPTY_FLUSH_LIMIT));
        end
        note($sformatf("lane %0d: %0d rows, %0d hits, %0d misses, %0d write-backs, stat_update at least %0d cycles after row_credit, empty flush %0d cycles",
                       lane, rows_sent, hits, misses, writebacks, closest_update, empty_cycles));
    endtask

    // Reference arithmetic against the model's vectors

    task automatic check_vectors();
        int file;
        int cases;
        int mismatches;
        string line;
        bit [31:0] op;
        bit [31:0] a;
        bit [31:0] b;
        bit [31:0] c;
        bit [31:0] r;
        bit [31:0] got;
        string path;
        path = "tests/cases/arith_vectors.hex";
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("%s not found", path));
            return;
        end
        cases = 0;
        mismatches = 0;
        op = 1;
        while (op != 0 && $fgets(line, file) > 0) begin
            if ($sscanf(line, "%h %h %h %h %h", op, a, b, c, r) != 5) begin
                op = 1;
                continue;
            end
            if (op == 0) break;
            case (op)
                1: got = fp_add(a, b);
                2: got = fp_mul(a, b);
                3: got = {r[31:16], round_bf16(a)};
                4: got = reference_step(a, b, c);
                5: got = accumulate(a, b);
                6: got = weight_update(a, b, c[15:0]);
                7: got = fp_sqrt(a);
                8: got = fp_div(a, b);
                default: got = ~r;
            endcase
            if (got != r) begin
                mismatches++;
                if (mismatches <= 5) fail($sformatf("%s case %0d: op %0d on %08h %08h %08h gives %08h, model %08h", path, cases, op, a, b, c, got, r));
            end
            cases++;
        end
        $fclose(file);
        if (op != 0) fail($sformatf("%s has no closing case", path));
        note($sformatf("%s: %0d cases, %0d differ", path, cases, mismatches));
    endtask

    // Workload: the traffic of lane 0 in the unit bench's workload run. Every
    // row misses, one row every 68 cycles, every fourth row id, and a memory
    // that answers every beat without a bubble, at each read latency of the
    // unit bench's sweep in turn. Each latency is measured over 64 rows, the
    // lane's share of the unit's window of 256, from update to update, with
    // each end the mean of four updates.

    localparam int LANE_WINDOW = 64;
    localparam int LANE_STEP_ROWS = 20;
    localparam int LONG_LATENCIES[10] = '{128, 140, 144, 152, 160, 170, 180, 192, 224, 256};
    localparam int WORKLOAD_INTERVAL = 68;

    int workload_next_row = 0;

    function automatic real window_rate(int first);
        longint start;
        longint finish;
        start = 0;
        finish = 0;
        for (int i = 0; i < 4; i++) begin
            start += update_cycles[first + i];
            finish += update_cycles[first + LANE_WINDOW + i];
        end
        return real'(finish - start) / real'(4 * LANE_WINDOW);
    endfunction

    bit workload_feeding = 0;

    task automatic feed_workload();
        while (workload_feeding) begin
            if (stream.beats.size() < 16 * 8) begin
                for (int i = 0; i < 8; i++) begin
                    push_row(32'(4 * workload_next_row) | 32'(lane));
                    workload_next_row++;
                end
            end
            @(negedge clk);
        end
    endtask

    task automatic test_workload();
        int latencies[$];
        int window_first;
        real rate;
        real worst;
        real overall;
        int worst_latency;
        for (int latency = 1; latency <= 64; latency++) latencies.push_back(latency);
        for (int i = $size(LONG_LATENCIES) - 1; i >= 0; i--) latencies.push_back(LONG_LATENCIES[i]);
        lane = 0;
        hint_percent = 100;
        row_start_percent = 100;
        row_beat_percent = 100;
        source_interval = WORKLOAD_INTERVAL;
        // 16 beats, then 30 cycles from the last beat to the header at four merge columns
        row_delay = 46;
        read_ready_percent = 100;
        read_jitter = 0;
        read_gap_percent = 0;
        read_in_order = 1;
        read_latency = latencies[0];
        write_latency = 64;
        write_jitter = 0;
        write_shared = 1;
        @(negedge clk);
        rst_n = 1;

        workload_feeding = 1;
        fork
            feed_workload();
        join_none
        worst = 0;
        worst_latency = 0;
        overall = 0;
        foreach (latencies[n]) begin
            if (n == 0) begin
                window_first = 2 * LANE_ROWS;
            end else begin
                read_latency = latencies[n];
                while (!reads_at_latency(latencies[n])) @(negedge clk);
                window_first = update_cycles.size();
                if (latencies[n] - latencies[n - 1] > 1) window_first += LANE_STEP_ROWS;
            end
            while (update_cycles.size() < window_first + LANE_WINDOW + 4) @(negedge clk);
            rate = window_rate(window_first);
            note($sformatf("read latency %0d: %.2f cycles a row over the %0d rows from update %0d", latencies[n], rate,
                           LANE_WINDOW, window_first));
            overall += rate;
            if (rate > worst) begin
                worst = rate;
                worst_latency = latencies[n];
            end
        end
        workload_feeding = 0;
        overall = overall / real'(latencies.size());
        wait_idle();
        note($sformatf("slowest of %0d read latencies: %0d, at %.2f cycles a row", latencies.size(), worst_latency, worst));
        note($sformatf("%.3f cycles a row over the %0d windows", overall, latencies.size()));
        $display("FIGURE lane_cycles_per_row %.2f", overall);

        // A window's ends move by a few cycles with the lane's turns on W, so one
        // window is held to half a cycle a row and the mean of the windows to the row rate
        if (worst >= real'(WORKLOAD_INTERVAL) + 0.5) begin
            fail($sformatf("%.2f cycles a row at read latency %0d, against a row every %0d cycles", worst, worst_latency,
                           WORKLOAD_INTERVAL));
        end
        if (overall >= real'(WORKLOAD_INTERVAL) + 0.02) begin
            fail($sformatf("%.3f cycles a row over the windows, against a row every %0d cycles", overall, WORKLOAD_INTERVAL));
        end
        if (misses != weight_requests || hits != 0) fail($sformatf("workload: %0d hits and %0d misses, every row must miss", hits, misses));
        write_shared = 0;
        end_of_run();
    endtask

    // Rows of one lane crowded into three sets with tags that reach the high id
    // bits, so that hits, rows recurring in flight and dirty evictions come often

    function automatic void push_crowded(int count, ref bit [31:0] tags[$], input int duplicate_percent);
        bit [31:0] rows[$];
        bit [31:0] row;
        int instances[bit [31:0]];
        for (int i = 0; i < count; i++) begin
            if (i > 0 && rng.chance(20)) begin
                row = rows[i - 1];
            end else if (i > 8 && rng.chance(30)) begin
                row = rows[i - rng.range(2, 8)];
            end else begin
                row = (tags[rng.range(0, tags.size() - 1)] * 32'(LANE_ROWS)) | (32'(rng.range(0, 2)) << 2) | 32'(lane);
            end
            // The scoreboard searches every step choice up to seven updates between write-backs
            if (instances.exists(row) && instances[row] >= 5) begin
                row = (32'(rng.next()) * 32'(LANE_ROWS)) | (32'(rng.range(0, 2)) << 2) | 32'(lane);
            end
            instances[row] = instances.exists(row) ? instances[row] + 1 : 1;
            rows.push_back(row);
            push_row(row, rng.chance(duplicate_percent) ? rng.range(2, 3) : 1);
        end
    endfunction

    function automatic void random_tags(ref bit [31:0] tags[$], input int count);
        tags.delete();
        for (int i = 0; i < count; i++) begin
            tags.push_back(i < 4 ? 32'(i) : (rng.next() >> $clog2(LANE_ROWS)));
        end
    endfunction

    task automatic test_random();
        bit [31:0] tags[$];
        lane = 2'(seed);
        random_tags(tags, 12);
        @(negedge clk);
        rst_n = 1;
        push_crowded(80, tags, 10);
        wait (hints_sent >= 60);
        flush("in traffic:");
        push_crowded(80, tags, 10);
        end_of_run();
    endtask

    // Steps over spread accumulators, rates and epsilons, then the special and crafted rows

    task automatic special_batch(input bit [31:0] rate, input bit [31:0] eps, input bit [31:0] first);
        bit [31:0] accums[8];
        bit [31:0] row;
        accums = '{32'h00000000, 32'h80000000, 32'h00000007, 32'h7F800000, 32'hC0000000, 32'h7F7FFFFF, 32'h00800000, 32'h3F800000};
        set_parameters(rate, eps);
        for (int a = 0; a < 8; a++) begin
            for (int profile = 0; profile <= 4; profile++) begin
                row = first + 32'(4 * (5 * a + profile)) + 32'(lane);
                memory.write(accum_address(board.accum_base, row), {memory.initial_word(accum_address(board.accum_base, row) >> 4)[127:32], accums[a]}, 16'hFFFF);
                stream.profile = profile;
                stream.push_group(row, 1, 0);
            end
        end
    endtask

    // Weights of the top exponent against products of the other sign near the
    // top of the range, so that the weight update's addition overflows. The
    // accumulator is 1 and EPSILON 0, so a RATE of 2^127 gives a step near it.
    function automatic void overflow_row(bit [31:0] row);
        bit [1023:0] values;
        bit [2047:0] weights;
        bit [31:0] step;
        bit [31:0] product;
        crafter.prepare(row, 32'h3F800000);
        for (int j = 0; j < 64; j++) values[16*j +: 16] = {1'(rng.next()), 8'(rng.range(120, 127)), 7'(rng.next())};
        step = reference_step(accumulate(32'h3F800000, sum_of_squares(values)), board.rate, board.eps);
        for (int j = 0; j < 64; j++) begin
            product = fp_mul(step, widen(values[16*j +: 16]));
            weights[32*j +: 32] = {product[31] ^ (j % 4 != 0), 8'hFE, 1'b1, 22'(rng.next())};
        end
        for (int b = 0; b < 16; b++) begin
            memory.write(weight_address(board.weight_base, row) + 48'(16 * b), weights[128*b +: 128], 16'hFFFF);
        end
        stream.push_instance(row, values, 1, 0);
        stream.groups_pushed++;
    endfunction

    task automatic test_precision();
        bit [31:0] rates[8];
        bit [31:0] epsilons[8];
        rates = '{32'h3C23D70A, 32'h3F800000, 32'h38D1B717, 32'h3F000000, 32'h40400000, 32'h358637BD, 32'h3DCCCCCD, 32'h42C80000};
        epsilons = '{32'h322BCC77, 32'h00000000, 32'h3C23D70A, 32'h0DA24260, 32'h3727C5AC, 32'h2B8CBCCC, 32'h00000000, 32'h3F800000};
        lane = 2'(seed);
        hint_percent = 90;
        row_start_percent = 90;
        row_beat_percent = 95;
        read_latency = 30;
        read_jitter = 10;
        read_ready_percent = 90;
        write_request_percent = 90;
        write_ready_percent = 90;
        accum_profile = 1;
        stream.profile = 1;
        @(negedge clk);
        rst_n = 1;
        for (int batch = 0; batch < 8; batch++) begin
            set_parameters(rates[batch], epsilons[batch]);
            for (int i = 0; i < 40; i++) push_row(32'(4000 * batch + 28 * i) | 32'(lane), rng.chance(20) ? 2 : 1);
        end

        // Steps of zero, infinity and NaN, and steps that overflow or flush
        special_batch(32'h00000000, 32'h322BCC77, 40000);
        special_batch(32'h3C23D70A, 32'h00000000, 40200);
        special_batch(32'h7F000000, 32'h00000000, 40400);
        special_batch(32'h00800000, 32'h322BCC77, 40600);
        special_batch(32'h3C23D70A, 32'h7F800000, 40800);
        special_batch(32'h3C23D70A, 32'hBF800000, 41000);
        special_batch(32'h3C23D70A, 32'h00000001, 41200);
        special_batch(32'h3F800000, 32'h807FFFFF, 41400);
        // An infinite RATE: infinite steps, and NaN where the divisor is infinite too
        special_batch(32'h7F800000, 32'h322BCC77, 41600);
        // A negative RATE: negative steps, whose sign comes from RATE alone
        special_batch(32'hBC23D70A, 32'h322BCC77, 41800);
        stream.profile = 1;

        // Weight updates that overflow in the addition
        set_parameters(32'h7F000000, 32'h00000000);
        for (int i = 0; i < 8; i++) overflow_row(32'(42000 + 4 * i) | 32'(lane));

        // Weights against their own products, duplicates that cancel, and sums of squares with large or NaN parts
        set_parameters(32'h3C23D70A, 32'h322BCC77);
        for (int i = 0; i < 32; i++) crafter.weights(32'(50000 + 4 * i) | 32'(lane), {1'b0, 8'(rng.range(120, 134)), 23'(rng.next())});
        for (int i = 0; i < 24; i++) crafter.duplicates(32'(51000 + 4 * i) | 32'(lane));
        for (int i = 0; i < 12; i++) crafter.sums_of_squares(32'(52000 + 4 * i) | 32'(lane), i);

        // Products that round up to the smallest normal
        set_parameters(32'h2B800000, 32'h00000000);
        for (int i = 0; i < 16; i++) begin
            if (!crafter.min_normal(32'(53000 + 4 * i) | 32'(lane))) fail("bench: no accumulator found for a row of products at 2^-126");
        end

        // RATE changed in traffic: rows taken 8 cycles after the change use the new value
        set_parameters(32'h3C23D70A, 32'h322BCC77);
        for (int i = 0; i < 40; i++) push_row(32'(54000 + 20 * i) | 32'(lane), 1);
        while (rows_sent < 20) @(negedge clk);
        change_rate(32'h3E800000);
        end_of_run();
    endtask

    // Cache cases of the reference model, with the rows of this bench's lane only

    task automatic read_cache_case(input string name, ref cache_phase phases[$]);
        string path;
        string line;
        string word;
        string case_name;
        int file;
        int size;
        int count;
        int row_count;
        int written_count;
        bit [31:0] value;
        cache_phase phase;
        path = "tests/cases/cache_cases.txt";
        phases.delete();
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("%s not found, cache case %s not run", path, name));
            return;
        end
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "%s %s %d %d", word, case_name, size, count) != 4 || word != "case") continue;
            if (case_name != name || size != LANE_ROWS) continue;
            for (int p = 0; p < count; p++) begin
                phase = new;
                void'($fgets(line, file));
                if ($sscanf(line, "%s %d %d %d %d %d", word, row_count, phase.hits, phase.misses, phase.writebacks,
                            written_count) != 6 || (word != "rows" && word != "held" && word != "flush")) begin
                    fail($sformatf("%s: case %s phase %0d unreadable: %s", path, name, p, line));
                    phases.delete();
                    break;
                end
                phase.flush = word == "flush";
                phase.held = word == "held";
                for (int i = 0; i < row_count + written_count; i++) begin
                    void'($fgets(line, file));
                    void'($sscanf(line, "%h", value));
                    if (value[1:0] != lane) continue;
                    if (i < row_count) phase.rows.push_back(value);
                    else phase.written.push_back(value);
                end
                phases.push_back(phase);
            end
            break;
        end
        $fclose(file);
        if (phases.size() == 0) fail($sformatf("%s has no case %s for %0d-row lanes", path, name, LANE_ROWS));
    endtask

    // The rows that the lane writes back in each phase must be the model's, as a
    // set. A held phase answers reads after HELD_LATENCY cycles, so that every
    // row of the phase stays pinned to its end, as the model assumes.
    localparam int HELD_LATENCY = 2000;

    task automatic run_cache_case(input string name);
        cache_phase phases[$];
        bit [31:0] written[$];
        int first;
        int latency;
        int difference;
        read_cache_case(name, phases);
        foreach (phases[p]) begin
            first = writeback_rows.size();
            latency = read_latency;
            if (phases[p].held) read_latency = HELD_LATENCY;
            if (phases[p].flush) flush($sformatf("%s phase %0d", name, p));
            else foreach (phases[p].rows[i]) push_row(phases[p].rows[i]);
            wait_idle(3 * HELD_LATENCY + 20000);
            read_latency = latency;
            written.delete();
            for (int i = first; i < writeback_rows.size(); i++) written.push_back(writeback_rows[i]);
            written.sort();
            difference = -1;
            foreach (written[i]) begin
                if (difference < 0 && (i >= phases[p].written.size() || written[i] != phases[p].written[i])) difference = i;
            end
            if (difference < 0 && written.size() < phases[p].written.size()) difference = written.size();
            if (difference >= 0) begin
                fail($sformatf("%s phase %0d: rows written back differ from the model's from the %0dth in order (%0d rows, the model gives %0d)",
                               name, p, difference, written.size(), phases[p].written.size()));
            end
        end
        note($sformatf("cache case %s: %0d phases, lane %0d", name, phases.size(), lane));
    endtask

    // In every set, 0 to 4 ways from the pointer pinned by hits behind a slow
    // fetch of another set, then a miss. The miss must take the next unpinned
    // way, or wait for the first pinned row when all four are pinned. A flush
    // first leaves every way invalid, so the four rows that fill the set take
    // the ways from the pointer in order and the pointer comes back to them.
    localparam int PINNED_LATENCY = 600;

    function automatic bit [31:0] set_row(int set, int tag);
        return 32'(tag) * 32'(LANE_ROWS) + 32'(4 * set) + 32'(lane);
    endfunction

    task automatic pinned_sets();
        int latency;
        int first;
        int tag;
        bit [31:0] expected;
        latency = read_latency;
        tag = 1000;
        for (int set = 0; set < SETS; set++) begin
            for (int pinned = 0; pinned <= 4; pinned++) begin
                flush($sformatf("set %0d, %0d ways pinned:", set, pinned));
                for (int i = 0; i < 4; i++) push_row(set_row(set, tag + i));
                wait_idle();
                read_latency = PINNED_LATENCY;
                first = writeback_rows.size();
                push_row(set_row((set + 1) % SETS, tag + 5));
                for (int i = 0; i < pinned; i++) push_row(set_row(set, tag + i));
                push_row(set_row(set, tag + 4));
                wait_idle();
                read_latency = latency;
                expected = set_row(set, tag + (pinned == 4 ? 0 : pinned));
                if (writeback_rows.size() != first + 1 || writeback_rows[first] != expected) begin
                    fail($sformatf("set %0d with %0d ways pinned: %0d rows written back, the first %0d, expected row %0d alone", set,
                                   pinned, writeback_rows.size() - first, writeback_rows.size() > first ? writeback_rows[first] : 0,
                                   expected));
                end
                tag += 8;
            end
        end
        note($sformatf("pinned ways: %0d sets, 0 to 4 ways each", SETS));
    endtask

    task automatic test_recurring();
        int fetches;
        int writes;
        int base_hits;
        lane = 0;
        read_latency = 120;
        read_jitter = 0;
        write_latency = 40;
        hint_percent = 100;
        @(negedge clk);
        rst_n = 1;

        // Rows 3S, 0, S, 2S, 3S, 4S of one set: five fetches, one hit, one write-back
        fetches = weight_requests;
        writes = writebacks;
        base_hits = hits;
        push_row(32'(3 * SET_STRIDE));
        push_row(0);
        push_row(32'(SET_STRIDE));
        push_row(32'(2 * SET_STRIDE));
        push_row(32'(3 * SET_STRIDE));
        push_row(32'(4 * SET_STRIDE));
        wait_idle();
        if (weight_requests - fetches != 5 || hits - base_hits != 1 || writebacks - writes != 1) begin
            fail($sformatf("rows 3S, 0, S, 2S, 3S, 4S: %0d fetches, %0d hits, %0d write-backs, expected 5, 1 and 1",
                           weight_requests - fetches, hits - base_hits, writebacks - writes));
        end

        // Longer chains in one set, with rows recurring several times while pinned
        for (int set = 1; set < SETS; set += 3) begin
            bit [31:0] set_base;
            set_base = 32'(4 * set);
            for (int k = 0; k < 3; k++) begin
                push_row(set_base + 32'(SET_STRIDE * k));
                push_row(set_base + 32'(SET_STRIDE * (k + 3)));
                push_row(set_base);
            end
            push_row(set_base, 2);
            push_row(set_base + 32'(SET_STRIDE * 7));
            push_row(set_base);
        end
        wait_idle();
        check_counts("after the recurring chains");

        // With slow reads the four ways of one set stay pinned, so the hints
        // behind them fill the lane's queue, some of them for rows in flight
        read_latency = 300;
        for (int k = 0; k < 24; k++) push_row(32'(20 + SET_STRIDE * ((k % 5 == 4) ? (k / 5) : k)));
        wait_idle();
        check_counts("after the hint queue filled");

        // Misses whose pointer names a pinned way, in every set
        read_latency = 60;
        flush("before the pinned victims");
        run_cache_case("pinned_victims");
        read_latency = 20;
        pinned_sets();
        end_of_run();
    endtask

    // Flush in traffic with slow writes, a row written back twice, and write-backs up to the table's limit

    task automatic test_flush();
        lane = 0;
        read_latency = 40;
        read_jitter = 0;
        write_latency = 300;
        write_jitter = 40;
        @(negedge clk);
        rst_n = 1;
        for (int i = 0; i < 48; i++) push_row(32'(4 * i));
        wait_source();
        for (int i = 48; i < 88; i++) push_row(32'(4 * i));
        repeat (200) @(negedge clk);
        fork
            flush("in traffic:");
            begin
                // Hints that arrive now wait for the flush, then miss
                repeat (3) @(negedge clk);
                push_row(32);
                push_row(48);
            end
        join
        // Row 32 recurs, is updated, and is evicted by the rest of its set
        push_row(32);
        for (int k = 1; k <= 6; k++) push_row(32 + 32'(SET_STRIDE * k));
        push_row(32);
        wait_idle();

        // Six ids cycling through one set, so that every miss evicts, write-backs
        // pile up to the table's limit and fetches wait for them
        for (int pass = 0; pass < 4; pass++) begin
            for (int k = 0; k < 6; k++) push_row(32'(12 + SET_STRIDE * k));
        end
        wait_idle();
        check_counts("after the write-backs to the table's limit");
        flush("with no traffic");
        board.final_check("after the flush with no traffic");

        // Flush in traffic with fast writes and a crowded stream
        write_latency = 8;
        write_jitter = 8;
        begin
            bit [31:0] tags[$];
            random_tags(tags, 10);
            push_crowded(60, tags, 0);
            wait (hints_sent >= 30);
            flush("in crowded traffic:");
        end
        end_of_run();
    endtask

    // Core reset in traffic: mid-burst, in a flush, and a hint in the first cycle after it

    task automatic test_core_reset();
        bit [31:0] tags[$];
        longint start;
        longint released;
        lane = 1;
        read_latency = 60;
        read_jitter = 20;
        read_ready_percent = 90;
        write_latency = 80;
        write_jitter = 10;
        @(negedge clk);
        rst_n = 1;
        random_tags(tags, 12);
        push_crowded(120, tags, 10);

        // Mid-burst: two beats of a weight part sent, reads open, write-backs under way
        start = cycle;
        while (!(beats_in_burst == 2 && weight_fetches.size() > 0 && writebacks > 4)) begin
            @(negedge clk);
            if (cycle - start > 40000) begin
                fail("no mid-burst moment found for the core reset");
                break;
            end
        end
        note($sformatf("core reset with %0d fetches open and %0d write-backs done", weight_fetches.size(), writebacks));
        core_reset(20);
        wait_idle();
        check_counts("after the core reset");

        // A core reset in a flush with dirty rows and slow writes; the flush then ends at once
        write_latency = 300;
        push_crowded(40, tags, 0);
        wait_idle();
        @(negedge clk);
        cfg_flush = 1;
        repeat (20) @(negedge clk);
        core_reset(10, 0);
        released = cycle;
        while (!stat_flush_done && cycle - released < 200) @(negedge clk);
        if (!stat_flush_done) fail("flush across a core reset not done 200 cycles after the release");
        else if (cycle - released >= EMPTY_FLUSH_LIMIT) fail($sformatf("flush across a core reset took %0d cycles after the release", cycle - released));
        cfg_flush = 0;
        write_latency = 80;

        // Reset while rows wait on the links and hints queue behind slow reads
        read_latency = 400;
        push_crowded(40, tags, 10);
        repeat (300) @(negedge clk);
        core_reset(3);
        read_latency = 60;
        push_crowded(60, tags, 10);
        end_of_run();
    endtask

    // Dirty evictions while accumulators arrive in bunches, so that an eviction's
    // accumulator read waits behind the fill and its burst waits for that read
    task automatic test_bunched();
        lane = 2;
        hint_percent = 100;
        row_start_percent = 100;
        row_beat_percent = 100;
        read_latency = 10;
        read_jitter = 10;
        read_ready_percent = 100;
        read_gap_percent = 0;
        write_latency = 10;
        write_jitter = 10;
        write_request_percent = 100;
        write_ready_percent = 100;
        @(negedge clk);
        rst_n = 1;
        for (int i = 0; i < LANE_ROWS; i++) push_row(32'(4 * i) | 32'(lane));
        wait_idle();
        for (int round = 0; round < 6; round++) begin
            accumulator_bunch = 6 + round;
            for (int i = 0; i < 48; i++) push_row(32'(4 * (LANE_ROWS + 48 * round + i)) | 32'(lane));
            wait_source();
        end
        accumulator_bunch = 0;
        end_of_run();
    endtask

    // Random ready on every channel, long and uneven latencies, gaps on the links and a flush in traffic

    task automatic test_stress();
        bit [31:0] tags[$];
        lane = 3;
        hint_percent = 40;
        row_start_percent = 40;
        row_beat_percent = 70;
        read_latency = 30;
        read_jitter = 150;
        read_ready_percent = 50;
        read_gap_percent = 20;
        write_latency = 30;
        write_jitter = 150;
        write_request_percent = 40;
        write_ready_percent = 60;
        @(negedge clk);
        rst_n = 1;
        random_tags(tags, 20);
        push_crowded(100, tags, 25);
        repeat (3000) @(negedge clk);
        flush("in traffic:");
        push_crowded(60, tags, 25);
        end_of_run();
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        rng = new(64'(seed) * 64'd7919 + 64'd17 + 64'(test_name.len()));
        crafter = new(64'(seed) + 64'd404);
        hint_rng = new(64'(seed) + 64'd1111);
        row_rng = new(64'(seed) + 64'd2222);
        read_rng = new(64'(seed) + 64'd3333);
        write_rng = new(64'(seed) + 64'd4444);
        board = new;
        board.prepare_tables(WEIGHT_TABLE, ACCUM_TABLE);
        memory.seed = 64'(seed) * 64'h1000193 + 64'h5EED;
        stream.rng = new(64'(seed) + 64'd202);
        cycle = 0;
        errors = 0;
        check_vectors();
        case (test_name)
            "workload": cycle_limit = 600000;
            "precision": cycle_limit = 150000;
            "recurring": cycle_limit = 200000;
            default: cycle_limit = 60000;
        endcase
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
        repeat (8) @(negedge clk);
        case (test_name)
            "workload": test_workload();
            "random": test_random();
            "precision": test_precision();
            "recurring": test_recurring();
            "flush": test_flush();
            "core_reset": test_core_reset();
            "stress": test_stress();
            "bunched": test_bunched();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        note($sformatf("test %s ran %0d cycles: %0d rows, %0d fetches, %0d write-backs", test_name, cycle,
                       board.total_groups, board.total_fetches, board.total_writebacks));
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
