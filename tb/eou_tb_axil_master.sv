`timescale 1ns/1ps

// AXI4-Lite master on clk, using ctrl_phase as its clock enable
module eou_tb_axil_master
    import eou_tb_pkg::*;
(
    input  logic        clk,
    input  logic        ctrl_phase,
    input  logic        ctrl_rst_n,
    input  logic        rst_n,

    output logic [7:0]  awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [7:0]  araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    // Ready delays in control cycles, drawn between these limits
    int bready_delay_min = 0;
    int bready_delay_max = 0;
    int rready_delay_min = 0;
    int rready_delay_max = 0;
    int timeout = 4000;
    random_source rng;

    // While set, an idle address bus carries an address from the other side of
    // the map's end, so that a response taken from the bus after the transfer
    // differs from the one its own address asks for
    bit swap_idle_addresses = 0;

    function automatic bit [7:0] other_side(bit [7:0] address);
        return address >= MAP_END ? 8'h08 : 8'hFC;
    endfunction

    // Cycles of the last transfers, for checks that depend on edges
    longint last_aw_cycle;
    longint last_w_cycle;
    longint last_done_cycle;
    longint last_ar_cycle;


    // A control reset that falls and rises between two control edges still
    // resets the master at the next one
    bit reset_seen = 0;
    // While set, the master leaves its reset when ctrl_rst_n rises instead, and
    // may raise a valid at the first control edge after it, as AXI allows
    bit release_on_rise = 0;
    always @(negedge ctrl_rst_n) reset_seen = 1;
    always @(posedge clk) if (ctrl_phase === 1) reset_seen <= 0;

    // Returns after the next edge at which the control clock rises
    task automatic phase_edge();
        do @(posedge clk); while (ctrl_phase !== 1);
    endtask

    // Requests from the test, served one write and one read at a time
    bit [7:0] write_address;
    bit [31:0] write_data;
    bit [3:0] write_strobes;
    int write_aw_delay;
    int write_w_delay;
    int write_requests;
    int write_finished;
    bit write_completed;

    bit [7:0] read_address;
    int read_requests;
    int read_finished;
    bit read_completed;
    bit [31:0] read_data;

    // Write channel state
    bit write_active;
    bit aw_done;
    bit w_done;
    bit write_taken;
    int aw_wait;
    int w_wait;
    int b_wait;
    int write_elapsed;
    // Edges at which the response waited for its ready
    int b_stalls;
    bit b_reported;

    // Read channel state
    bit read_active;
    bit ar_done;
    int r_wait;
    int read_elapsed;
    int r_stalls;
    bit r_reported;

    initial begin
        rng = new(64'h1A71);
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        arvalid = 0;
        rready = 0;
        awaddr = 0;
        wdata = 0;
        wstrb = 0;
        araddr = 0;
        write_requests = 0;
        write_finished = 0;
        read_requests = 0;
        read_finished = 0;
        write_active = 0;
        read_active = 0;
    end

    function automatic void end_write(bit completed);
        write_active = 0;
        write_completed = completed;
        write_finished++;
        awvalid <= 0;
        wvalid <= 0;
        bready <= 0;
    endfunction

    function automatic void end_read(bit completed);
        read_active = 0;
        read_completed = completed;
        read_finished++;
        arvalid <= 0;
        rready <= 0;
    endfunction

    always @(posedge clk) begin
        if (ctrl_phase === 1) begin
            if (!ctrl_rst_n || reset_seen && !release_on_rise) begin
                // The port's reset drops whatever is in progress
                if (write_active) end_write(0);
                if (read_active) end_read(0);
                awvalid <= 0;
                wvalid <= 0;
                bready <= 0;
                arvalid <= 0;
                rready <= 0;
            end else begin
                // Transfers open when the reset fell are lost
                if (reset_seen) begin
                    if (write_active) end_write(0);
                    if (read_active) end_read(0);
                end
                if (!write_active && write_requests != write_finished) begin
                    write_active = 1;
                    aw_done = 0;
                    w_done = 0;
                    aw_wait = write_aw_delay;
                    w_wait = write_w_delay;
                    b_wait = bready_delay_max > 0 ? rng.range(bready_delay_min, bready_delay_max) : 0;
                    write_elapsed = 0;
                    b_stalls = 0;
                    b_reported = 0;
                    if (swap_idle_addresses) awaddr <= other_side(write_address);
                end else if (write_active) begin
                    // A B at the edge of the last handshake was raised before it
                    write_taken = aw_done && w_done;
                    if (awvalid && awready) begin
                        aw_done = 1;
                        last_aw_cycle = cycle;
                        awvalid <= 0;
                        if (swap_idle_addresses) awaddr <= other_side(write_address);
                    end
                    if (wvalid && wready) begin
                        w_done = 1;
                        last_w_cycle = cycle;
                        wvalid <= 0;
                    end
                    if (aw_done && w_done) last_done_cycle = last_aw_cycle > last_w_cycle ? last_aw_cycle : last_w_cycle;
                    if (bvalid && !write_taken) begin
                        if (!b_reported) begin
                            fail($sformatf("register write to %02h: B response before the write was taken (AW %0s, W %0s)",
                                           write_address, aw_done ? "taken" : "open", w_done ? "taken" : "open"));
                        end
                        b_reported = 1;
                    end else if (bvalid) begin
                        // Checked at every edge of the wait, not only at the transfer
                        if (bresp !== register_response(write_address) && !b_reported) begin
                            fail($sformatf("register write to %02h: response %b, expected %b", write_address, bresp,
                                           register_response(write_address)));
                            b_reported = 1;
                        end
                        if (bready) end_write(1);
                        else b_stalls++;
                    end
                end
                if (write_active) begin
                    if (!aw_done && !awvalid) begin
                        if (aw_wait == 0) begin
                            awvalid <= 1;
                            awaddr <= write_address;
                        end else begin
                            aw_wait--;
                        end
                    end
                    if (!w_done && !wvalid) begin
                        if (w_wait == 0) begin
                            wvalid <= 1;
                            wdata <= write_data;
                            wstrb <= write_strobes;
                        end else begin
                            w_wait--;
                        end
                    end
                    if (aw_done && w_done && !bready) begin
                        if (b_wait == 0) bready <= 1;
                        else b_wait--;
                    end
                    write_elapsed++;
                    if (write_elapsed > timeout) begin
                        fail($sformatf("register write to %02h not finished after %0d control cycles (AW %0s, W %0s, no B)",
                                       write_address, timeout, aw_done ? "taken" : "open", w_done ? "taken" : "open"));
                        end_write(0);
                    end
                end

                if (!read_active && read_requests != read_finished) begin
                    read_active = 1;
                    ar_done = 0;
                    r_wait = rready_delay_max > 0 ? rng.range(rready_delay_min, rready_delay_max) : 0;
                    read_elapsed = 0;
                    r_stalls = 0;
                    r_reported = 0;
                end else if (read_active) begin
                    if (arvalid && arready) begin
                        ar_done = 1;
                        last_ar_cycle = cycle;
                        arvalid <= 0;
                        if (swap_idle_addresses) araddr <= other_side(read_address);
                    end
                    if (rvalid && !ar_done) begin
                        fail($sformatf("register read of %02h: R before the AR was taken", read_address));
                    end else if (rvalid) begin
                        // Outside the map the data are zero as well
                        if ((rresp !== register_response(read_address) || (read_address >= MAP_END && rdata !== 0)) && !r_reported) begin
                            fail($sformatf("register read of %02h: response %b data %08h, expected %b", read_address, rresp, rdata,
                                           register_response(read_address)));
                            r_reported = 1;
                        end
                        if (rready) begin
                            read_data = rdata;
                            end_read(1);
                        end else begin
                            r_stalls++;
                        end
                    end
                end
                if (read_active) begin
                    if (!ar_done && !arvalid) begin
                        arvalid <= 1;
                        araddr <= read_address;
                    end
                    if (ar_done && !rready) begin
                        if (r_wait == 0) rready <= 1;
                        else r_wait--;
                    end
                    read_elapsed++;
                    if (read_elapsed > timeout) begin
                        fail($sformatf("register read of %02h not finished after %0d control cycles (AR %0s, no R)",
                                       read_address, timeout, ar_done ? "taken" : "open"));
                        end_read(0);
                    end
                end
            end
        end
    end

    // Two writes beside the request queue, which serves one write at a time.
    // The second is offered at the edge at which both handshakes of the first
    // are seen, while the first B is still owed. The queue must be idle and no
    // reset may come while they run.
    bit [7:0] pair_addresses[2];
    bit [31:0] pair_data[2];
    bit pair_active = 0;
    int pair_w_wait;
    int pair_aw_taken;
    int pair_w_taken;
    int pair_aw_offered;
    int pair_w_offered;
    int pair_responses;
    int pair_edges;

    task automatic write_behind(input bit [7:0] addresses[2], input bit [31:0] data[2], input int w_delay,
                                output int responses);
        pair_addresses = addresses;
        pair_data = data;
        pair_w_wait = w_delay;
        pair_aw_taken = 0;
        pair_w_taken = 0;
        pair_aw_offered = 0;
        pair_w_offered = 0;
        pair_responses = 0;
        pair_edges = 0;
        pair_active = 1;
        while (pair_active) @(posedge clk);
        responses = pair_responses;
    endtask

    always @(posedge clk) begin
        int both_taken;
        if (ctrl_phase === 1 && pair_active) begin
            pair_edges++;

            // Handshakes at this edge
            both_taken = pair_aw_taken < pair_w_taken ? pair_aw_taken : pair_w_taken;
            if (awvalid && awready) begin
                pair_aw_taken++;
                awvalid <= 0;
            end
            if (wvalid && wready) begin
                pair_w_taken++;
                wvalid <= 0;
            end
            if (bvalid && bready) begin
                if (pair_responses >= both_taken) begin
                    fail($sformatf("register write to %02h: B response before both handshakes of the write (AW %0s, W %0s)",
                                   pair_addresses[pair_responses], pair_aw_taken > pair_responses ? "taken" : "open",
                                   pair_w_taken > pair_responses ? "taken" : "open"));
                end else if (bresp !== register_response(pair_addresses[pair_responses])) begin
                    fail($sformatf("register write to %02h: response %b, expected %b", pair_addresses[pair_responses], bresp,
                                   register_response(pair_addresses[pair_responses])));
                end
                pair_responses++;
            end

            // Requests for the next edge
            bready <= 1;
            if (pair_aw_offered == 0) begin
                awvalid <= 1;
                awaddr <= pair_addresses[0];
                pair_aw_offered = 1;
            end
            if (pair_w_offered == 0) begin
                if (pair_w_wait == 0) begin
                    wvalid <= 1;
                    wdata <= pair_data[0];
                    wstrb <= 4'hF;
                    pair_w_offered = 1;
                end else begin
                    pair_w_wait--;
                end
            end
            if (pair_aw_offered == 1 && pair_aw_taken == 1 && pair_w_taken == 1) begin
                awvalid <= 1;
                awaddr <= pair_addresses[1];
                wvalid <= 1;
                wdata <= pair_data[1];
                wstrb <= 4'hF;
                pair_aw_offered = 2;
                pair_w_offered = 2;
            end

            if (pair_responses == 2 || pair_edges > timeout) begin
                for (int i = pair_responses; i < 2; i++) begin
                    fail($sformatf("register write to %02h not finished after %0d control cycles (AW %0s, W %0s, no B)",
                                   pair_addresses[i], timeout,
                                   pair_aw_taken > i ? "taken" : pair_aw_offered > i ? "open" : "not offered",
                                   pair_w_taken > i ? "taken" : pair_w_offered > i ? "open" : "not offered"));
                end
                awvalid <= 0;
                wvalid <= 0;
                bready <= 0;
                pair_active = 0;
            end
        end
    end

    // Checks of the slave's outputs at every control edge
    logic last_bvalid;
    logic last_bready;
    logic [1:0] last_bresp;
    logic last_rvalid;
    logic last_rready;
    logic [33:0] last_r;
    initial begin
        last_bvalid = 0;
        last_rvalid = 0;
    end
    // clk_ctrl edges since ctrl_rst_n fell. The valids are low at once, the readies
    // from the second edge.
    int reset_edges = 0;
    always @(posedge clk) begin
        if (ctrl_phase === 1) begin
            if (!ctrl_rst_n || reset_seen) begin
                if (bvalid !== 0 || rvalid !== 0 || reset_edges >= 2 && (awready !== 0 || wready !== 0 || arready !== 0)) begin
                    fail($sformatf("register port outputs during control reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   awready, wready, arready, bvalid, rvalid));
                end
                reset_edges <= reset_edges + 1;
                last_bvalid <= 0;
                last_rvalid <= 0;
            end else begin
                reset_edges <= 0;
                if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
                    fail($sformatf("register port control is unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   awready, wready, arready, bvalid, rvalid));
                end
                if (last_bvalid && !last_bready && (bvalid !== 1 || bresp !== last_bresp)) begin
                    fail($sformatf("register B changed before it was taken: response %b, then valid %b response %b", last_bresp, bvalid, bresp));
                end
                if (last_rvalid && !last_rready && (rvalid !== 1 || {rdata, rresp} !== last_r)) begin
                    fail($sformatf("register R changed before it was taken: data %08h response %b, then valid %b data %08h response %b",
                                   last_r[33:2], last_r[1:0], rvalid, rdata, rresp));
                end
                last_bvalid <= bvalid;
                last_bready <= bready;
                last_bresp <= bresp;
                last_rvalid <= rvalid;
                last_rready <= rready;
                last_r <= {rdata, rresp};
            end
        end
    end

endmodule
