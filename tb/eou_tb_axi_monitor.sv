`timescale 1ns/1ps

// AXI4 protocol and addressing checks on the memory port, feeding the scoreboard
module eou_tb_axi_monitor
    import eou_tb_pkg::*;
(
    input logic         clk,
    input logic         rst_n,
    input logic         grad_ready,

    input logic [3:0]   arid,
    input logic [47:0]  araddr,
    input logic [7:0]   arlen,
    input logic [2:0]   arsize,
    input logic [1:0]   arburst,
    input logic         arvalid,
    input logic         arready,

    input logic [3:0]   rid,
    input logic [127:0] rdata,
    input logic [1:0]   rresp,
    input logic         rlast,
    input logic         rvalid,
    input logic         rready,

    input logic [3:0]   awid,
    input logic [47:0]  awaddr,
    input logic [7:0]   awlen,
    input logic [2:0]   awsize,
    input logic [1:0]   awburst,
    input logic         awvalid,
    input logic         awready,

    input logic [127:0] wdata,
    input logic [15:0]  wstrb,
    input logic         wlast,
    input logic         wvalid,
    input logic         wready,

    input logic [3:0]   bid,
    input logic [1:0]   bresp,
    input logic         bvalid,
    input logic         bready
);

    typedef struct packed {
        bit [3:0] id;
        bit [47:0] address;
        bit [7:0] length;
    } burst_t;

    // Previous edge, for the stability rules
    logic         last_arvalid;
    logic         last_arready;
    logic [64:0]  last_ar;
    logic         last_awvalid;
    logic         last_awready;
    logic [64:0]  last_aw;
    logic         last_wvalid;
    logic         last_wready;
    logic [144:0] last_w;
    logic         last_reset_n;
    bit           burst_open;

    // A W burst may end before its AW arrives, so each side waits in a queue
    burst_t bursts[$];
    bit [143:0] beats[$];
    bit [143:0] finished_beats[$];
    int finished_bursts[$];

    // AWs taken and W bursts begun, for the rule that a W burst is shown only after its AW
    int aw_taken;
    int w_bursts_shown;
    bit w_burst_showing;

    bit trace;
    initial trace = $test$plusargs("trace");

    // The core counts as running once grad_ready has been seen high after the reset
    bit core_running;

    int read_beats;
    int weight_reads;
    int accum_reads;
    int write_bursts;

    function automatic void check_burst(string channel, bit [3:0] id, bit [47:0] address, bit [7:0] length,
                                        bit [2:0] size, bit [1:0] burst, bit is_write);
        longint row;
        bit [47:0] offset;
        if (burst != 2'b01) fail($sformatf("%s burst type %b, expected INCR", channel, burst));
        if (size != 3'b100) fail($sformatf("%s size %b, expected 16-byte beats", channel, size));
        if (id[3] != 0) fail($sformatf("%s ID %h has bit 3 set", channel, id));
        if ({36'b0, address[11:0]} + 48'(16 * (int'(length) + 1)) > 48'd4096) begin
            fail($sformatf("%s at %012h with %0d beats crosses a 4 KB boundary", channel, address, length + 1));
        end
        if (id[2] == 0) begin
            offset = address - board.weight_base;
            if (is_write) begin
                if (length != 3) fail($sformatf("%s weight burst of %0d beats, expected 4", channel, length + 1));
                if (offset[5:0] != 0) fail($sformatf("%s weight address %012h is not a 64-byte part of a row", channel, address));
                row = longint'(offset >> 8);
            end else begin
                if (length != 15) fail($sformatf("%s weight fetch of %0d beats, expected 16", channel, length + 1));
                if (offset[7:0] != 0) fail($sformatf("%s weight address %012h is not the start of a row", channel, address));
                row = longint'(offset >> 8);
            end
        end else begin
            offset = address - board.accum_base;
            if (length != 0) fail($sformatf("%s accumulator burst of %0d beats, expected 1", channel, length + 1));
            if (offset[3:0] != 0) fail($sformatf("%s accumulator address %012h is not a 16-byte slot", channel, address));
            row = longint'(offset >> 4);
        end
        if (row >= 64'h1_0000_0000) begin
            fail($sformatf("%s address %012h is outside the %s table", channel, address, id[2] ? "accumulator" : "weight"));
        end else if (row[1:0] != id[1:0]) begin
            fail($sformatf("%s ID %h for row %0d, whose lane is %0d", channel, id, row, row[1:0]));
        end
    endfunction

    // W beats follow AW order, so the oldest AW owns the oldest finished W burst
    function automatic void pair_bursts();
        bit [127:0] data[$];
        burst_t burst;
        int count;
        while (bursts.size() > 0 && finished_bursts.size() > 0) begin
            burst = bursts.pop_front();
            count = finished_bursts.pop_front();
            data.delete();
            if (count != int'(burst.length) + 1) begin
                fail($sformatf("W burst of %0d beats with WLAST, for an AW of %0d beats", count, burst.length + 1));
            end
            for (int b = 0; b < count; b++) begin
                bit [143:0] beat;
                beat = finished_beats.pop_front();
                if (burst.id[2] == 0 && beat[15:0] != 16'hFFFF) fail($sformatf("weight beat with strobes %04h", beat[15:0]));
                if (burst.id[2] == 1 && beat[15:0] != 16'h000F) fail($sformatf("accumulator beat with strobes %04h", beat[15:0]));
                data.push_back(beat[143:16]);
            end
            board.write_data(burst.id, burst.address, data);
        end
    endfunction

    initial begin
        burst_open = 0;
        core_running = 0;
        read_beats = 0;
        weight_reads = 0;
        accum_reads = 0;
        write_bursts = 0;
        aw_taken = 0;
        w_bursts_shown = 0;
        w_burst_showing = 0;
        last_reset_n = 0;
        last_arvalid = 0;
        last_awvalid = 0;
        last_wvalid = 0;
    end

    always @(posedge clk) begin
        // Valid and ready outputs are low in every cycle of a core reset
        if (!rst_n) begin
            // Outputs are judged once the reset has had an edge to act on
            if (cycle >= 2 && (arvalid !== 0 || awvalid !== 0 || wvalid !== 0 || rready !== 0 || bready !== 0)) begin
                fail($sformatf("memory port outputs during core reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                               arvalid, awvalid, wvalid, rready, bready));
            end
            aw_taken = 0;
            w_bursts_shown = 0;
            w_burst_showing = 0;
            bursts.delete();
            beats.delete();
            finished_beats.delete();
            finished_bursts.delete();
            burst_open = 0;
            core_running = 0;
            last_arvalid <= 0;
            last_awvalid <= 0;
            last_wvalid <= 0;
            last_reset_n <= 0;
        end else begin
            if (grad_ready === 1) core_running = 1;
            if ($isunknown({arvalid, awvalid, wvalid, rready, bready})) begin
                fail($sformatf("memory port control is unknown: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                               arvalid, awvalid, wvalid, rready, bready));
            end
            if (core_running && (rready !== 1 || bready !== 1)) begin
                fail($sformatf("rready %b, bready %b while the core is out of reset", rready, bready));
            end

            // Held until taken, with a steady payload
            if (last_reset_n && last_arvalid && !last_arready && (!arvalid || last_ar != {arid, araddr, arlen, arsize, arburst})) begin
                fail("AR changed before it was taken");
            end
            if (last_reset_n && last_awvalid && !last_awready && (!awvalid || last_aw != {awid, awaddr, awlen, awsize, awburst})) begin
                fail("AW changed before it was taken");
            end
            if (last_reset_n && last_wvalid && !last_wready && (!wvalid || last_w != {wdata, wstrb, wlast})) begin
                fail("W changed before it was taken");
            end
            if (arvalid && $isunknown({arid, araddr, arlen, arsize, arburst})) fail("AR payload unknown");
            if (awvalid && $isunknown({awid, awaddr, awlen, awsize, awburst})) fail("AW payload unknown");
            if (wvalid && $isunknown({wdata, wstrb, wlast})) fail("W payload unknown");

            // Once a burst has started on W its beats follow without a gap
            if (burst_open && !wvalid) fail("gap in a W burst");

            if (wvalid && !w_burst_showing && !burst_open) begin
                if (aw_taken + (awvalid ? 1 : 0) < w_bursts_shown + 1) begin
                    fail($sformatf("first W beat of burst %0d shown before its AW (%0d AWs taken, awvalid %b)",
                                   w_bursts_shown + 1, aw_taken, awvalid));
                end
                w_bursts_shown++;
                w_burst_showing = 1;
            end

            if (arvalid && arready) begin
                if (trace) $display("trace %0d AR id %h addr %012h len %0d", cycle, arid, araddr, arlen);
                check_burst("AR", arid, araddr, arlen, arsize, arburst, 0);
                board.read_address(arid, araddr, arlen);
                if (arid[2]) accum_reads++;
                else weight_reads++;
            end
            if (rvalid && rready) begin
                board.read_response(rid, rresp, rlast);
                read_beats++;
            end
            if (awvalid && awready) begin
                if (trace) $display("trace %0d AW id %h addr %012h len %0d", cycle, awid, awaddr, awlen);
                check_burst("AW", awid, awaddr, awlen, awsize, awburst, 1);
                board.write_address(awid, awaddr, awlen);
                bursts.push_back({awid, awaddr, awlen});
                write_bursts++;
            end
            if (awvalid && awready) aw_taken++;
            if (wvalid && wready && wlast) w_burst_showing = 0;
            if (wvalid && wready) begin
                beats.push_back({wdata, wstrb});
                burst_open = !wlast;
                if (wlast) begin
                    finished_bursts.push_back(beats.size());
                    foreach (beats[b]) finished_beats.push_back(beats[b]);
                    beats.delete();
                end
            end
            pair_bursts();
            if (bvalid && bready) begin
                if (trace) $display("trace %0d B id %h resp %b", cycle, bid, bresp);
                board.write_response(bid, bresp);
            end

            last_arvalid <= arvalid;
            last_arready <= arready;
            last_ar <= {arid, araddr, arlen, arsize, arburst};
            last_awvalid <= awvalid;
            last_awready <= awready;
            last_aw <= {awid, awaddr, awlen, awsize, awburst};
            last_wvalid <= wvalid;
            last_wready <= wready;
            last_w <= {wdata, wstrb, wlast};
            last_reset_n <= 1;
        end
    end

endmodule
