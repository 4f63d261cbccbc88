`timescale 1ns/1ps

// AXI4 memory slave with configurable latency, back-pressure, reordering and error responses
module eou_tb_memory
    import eou_tb_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic [3:0]   arid,
    input  logic [47:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic         arvalid,
    output logic         arready,

    output logic [3:0]   rid,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready,

    input  logic [3:0]   awid,
    input  logic [47:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic         awvalid,
    output logic         awready,

    input  logic [127:0] wdata,
    input  logic [15:0]  wstrb,
    input  logic         wlast,
    input  logic         wvalid,
    output logic         wready,

    output logic [3:0]   bid,
    output logic [1:0]   bresp,
    output logic         bvalid,
    input  logic         bready
);

    // Settings, changed by the test between phases
    int read_latency = 20;
    int read_jitter = 0;
    int write_latency = 20;
    int write_jitter = 0;
    int ar_ready_percent = 100;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int r_gap_percent = 0;
    bit interleave = 0;
    bit reorder = 0;
    int r_error_percent = 0;
    int b_error_percent = 0;
    bit [63:0] seed = 1;

    random_source rng;

    typedef struct packed {
        bit [3:0] id;
        bit [47:0] address;
        bit [7:0] length;
        longint accepted_at;
        longint ready_at;
        bit [7:0] sent;
        bit [2047:0] data;
    } read_t;

    typedef struct packed {
        bit [3:0] id;
        bit [47:0] address;
        bit [7:0] length;
        longint accepted_at;
    } write_address_t;

    typedef struct packed {
        bit [127:0] data;
        bit [15:0] strobes;
    } write_beat_t;

    typedef struct packed {
        bit [3:0] id;
        bit [47:0] address;
        bit [7:0] length;
        longint ready_at;
        bit [2047:0] data;
        bit [255:0] strobes;
    } write_t;

    read_t reads[$];
    write_address_t write_addresses[$];
    write_beat_t write_beats[$];
    write_t writes[$];
    longint read_order[16];
    longint write_order[16];
    int current_read;
    int current_write;

    int reads_accepted;
    int writes_accepted;

    // Last R beat of a read whose latency differs from the present read_latency
    longint other_latency_beat;

    initial begin
        rng = new(seed);
        current_read = -1;
        current_write = -1;
        reads_accepted = 0;
        writes_accepted = 0;
        other_latency_beat = -1;
        for (int i = 0; i < 16; i++) begin
            read_order[i] = 0;
            write_order[i] = 0;
        end
    end

    task automatic restart(bit [63:0] new_seed);
        seed = new_seed;
        rng = new(new_seed);
    endtask

    // Every read still open was taken at this latency, without jitter or a wait for its ID
    function automatic bit reads_at_latency(int latency);
        foreach (reads[i]) if (reads[i].ready_at != reads[i].accepted_at + latency) return 0;
        return 1;
    endfunction

    function automatic int pick_read();
        int eligible[$];
        bit [15:0] seen_ids;
        seen_ids = 0;
        foreach (reads[i]) begin
            if (!seen_ids[reads[i].id]) begin
                seen_ids[reads[i].id] = 1;
                if (reads[i].ready_at <= cycle) eligible.push_back(i);
            end
        end
        if (eligible.size() == 0) return -1;
        if (!interleave) begin
            // Finish the burst in progress before another starts
            foreach (eligible[k]) if (reads[eligible[k]].sent != 0) return eligible[k];
            return eligible[0];
        end
        return eligible[rng.range(0, eligible.size() - 1)];
    endfunction

    function automatic int pick_write();
        int eligible[$];
        bit [15:0] seen_ids;
        seen_ids = 0;
        foreach (writes[i]) begin
            if (!seen_ids[writes[i].id]) begin
                seen_ids[writes[i].id] = 1;
                if (writes[i].ready_at <= cycle) eligible.push_back(i);
            end
        end
        if (eligible.size() == 0) return -1;
        if (!reorder) return eligible[0];
        return eligible[rng.range(0, eligible.size() - 1)];
    endfunction

    function automatic bit [1:0] error_code(int percent);
        if (percent == 0 || !rng.chance(percent)) return 2'b00;
        return rng.chance(50) ? 2'b10 : 2'b11;
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // The fabric is reset with the core, so every transaction is dropped
            reads.delete();
            write_addresses.delete();
            write_beats.delete();
            writes.delete();
            for (int i = 0; i < 16; i++) begin
                read_order[i] = 0;
                write_order[i] = 0;
            end
            current_read = -1;
            arready <= 0;
            awready <= 0;
            wready <= 0;
            rvalid <= 0;
            bvalid <= 0;
            rid <= 0;
            rdata <= 0;
            rresp <= 0;
            rlast <= 0;
            bid <= 0;
            bresp <= 0;
        end else begin
            read_t read;
            write_t write;
            write_address_t write_address;
            write_beat_t beat;
            longint ready_at;
            int index;

            // Read address
            if (arvalid && arready) begin
                read.id = arid;
                read.address = araddr;
                read.length = arlen;
                read.sent = 0;
                read.accepted_at = cycle;
                read.data = 0;
                for (int b = 0; b <= int'(arlen) && b < 16; b++) begin
                    read.data[128*b +: 128] = memory.read(araddr + 48'(16 * b));
                end
                ready_at = cycle + read_latency + (read_jitter > 0 ? rng.range(0, read_jitter) : 0);
                if (ready_at < read_order[arid]) ready_at = read_order[arid];
                read_order[arid] = ready_at;
                read.ready_at = ready_at;
                reads.push_back(read);
                reads_accepted++;
            end

            // Read data
            if (rvalid && rready) begin
                reads[current_read].sent++;
                if (rlast) reads.delete(current_read);
                rvalid <= 0;
                current_read = -1;
            end
            if (!rvalid || rready) begin
                index = (r_gap_percent > 0 && rng.chance(r_gap_percent)) ? -1 : pick_read();
                if (index >= 0) begin
                    if (reads[index].ready_at != reads[index].accepted_at + read_latency) other_latency_beat = cycle;
                    current_read = index;
                    rvalid <= 1;
                    rid <= reads[index].id;
                    rdata <= reads[index].data[128*reads[index].sent +: 128];
                    rlast <= reads[index].sent == reads[index].length;
                    rresp <= error_code(r_error_percent);
                end
            end

            // Write address and data, paired in order
            if (awvalid && awready) begin
                write_address.id = awid;
                write_address.address = awaddr;
                write_address.length = awlen;
                write_address.accepted_at = cycle;
                write_addresses.push_back(write_address);
                writes_accepted++;
            end
            if (wvalid && wready) begin
                beat.data = wdata;
                beat.strobes = wstrb;
                write_beats.push_back(beat);
            end
            if (write_addresses.size() > 0 && write_beats.size() > int'(write_addresses[0].length)) begin
                write_address = write_addresses.pop_front();
                write.id = write_address.id;
                write.address = write_address.address;
                write.length = write_address.length;
                write.data = 0;
                write.strobes = 0;
                for (int b = 0; b <= int'(write.length); b++) begin
                    beat = write_beats.pop_front();
                    if (b < 16) begin
                        write.data[128*b +: 128] = beat.data;
                        write.strobes[16*b +: 16] = beat.strobes;
                    end
                end
                ready_at = cycle + write_latency + (write_jitter > 0 ? rng.range(0, write_jitter) : 0);
                if (ready_at < write_order[write.id]) ready_at = write_order[write.id];
                write_order[write.id] = ready_at;
                write.ready_at = ready_at;
                writes.push_back(write);
            end

            // Write response; the data reach memory when the response is taken
            if (bvalid && bready) begin
                write = writes[current_write];
                for (int b = 0; b <= int'(write.length) && b < 16; b++) begin
                    memory.write(write.address + 48'(16 * b), write.data[128*b +: 128], write.strobes[16*b +: 16]);
                end
                writes.delete(current_write);
                bvalid <= 0;
            end
            if (!bvalid || bready) begin
                index = pick_write();
                if (index >= 0) begin
                    current_write = index;
                    bvalid <= 1;
                    bid <= writes[index].id;
                    bresp <= error_code(b_error_percent);
                end
            end

            arready <= rng.chance(ar_ready_percent);
            awready <= rng.chance(aw_ready_percent);
            wready <= rng.chance(w_ready_percent);
        end
    end

endmodule
