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

    // Ready delays in control cycles, drawn up to these limits
    int bready_delay_max = 0;
    int rready_delay_max = 0;
    int timeout = 4000;
    random_source rng;

    // Cycles of the last transfers, for checks that depend on edges
    longint last_aw_cycle;
    longint last_w_cycle;
    longint last_done_cycle;
    longint last_ar_cycle;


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
    int aw_wait;
    int w_wait;
    int b_wait;
    int write_elapsed;

    // Read channel state
    bit read_active;
    bit ar_done;
    int r_wait;
    int read_elapsed;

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
            if (!ctrl_rst_n) begin
                // The port's reset drops whatever is in progress
                if (write_active) end_write(0);
                if (read_active) end_read(0);
                awvalid <= 0;
                wvalid <= 0;
                bready <= 0;
                arvalid <= 0;
                rready <= 0;
            end else begin
                if (!write_active && write_requests != write_finished) begin
                    write_active = 1;
                    aw_done = 0;
                    w_done = 0;
                    aw_wait = write_aw_delay;
                    w_wait = write_w_delay;
                    b_wait = bready_delay_max > 0 ? rng.range(0, bready_delay_max) : 0;
                    write_elapsed = 0;
                end else if (write_active) begin
                    if (awvalid && awready) begin
                        aw_done = 1;
                        last_aw_cycle = cycle;
                        awvalid <= 0;
                    end
                    if (wvalid && wready) begin
                        w_done = 1;
                        last_w_cycle = cycle;
                        wvalid <= 0;
                    end
                    if (aw_done && w_done) last_done_cycle = last_aw_cycle > last_w_cycle ? last_aw_cycle : last_w_cycle;
                    if (bready && bvalid) begin
                        if (bresp !== 2'b00) fail($sformatf("register write to %02h: response %b", write_address, bresp));
                        end_write(1);
                    end else if (bvalid && !(aw_done && w_done)) begin
                        fail($sformatf("register write to %02h: B response before the write was taken", write_address));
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
                        fail($sformatf("register write to %02h not finished after %0d control cycles", write_address, timeout));
                        end_write(0);
                    end
                end

                if (!read_active && read_requests != read_finished) begin
                    read_active = 1;
                    ar_done = 0;
                    r_wait = rready_delay_max > 0 ? rng.range(0, rready_delay_max) : 0;
                    read_elapsed = 0;
                end else if (read_active) begin
                    if (arvalid && arready) begin
                        ar_done = 1;
                        last_ar_cycle = cycle;
                        arvalid <= 0;
                    end
                    if (rready && rvalid) begin
                        read_data = rdata;
                        if (rresp !== 2'b00) fail($sformatf("register read of %02h: response %b", read_address, rresp));
                        end_read(1);
                    end else if (rvalid && !ar_done) begin
                        fail($sformatf("register read of %02h: R before the AR was taken", read_address));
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
                        fail($sformatf("register read of %02h not finished after %0d control cycles", read_address, timeout));
                        end_read(0);
                    end
                end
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
    always @(posedge clk) begin
        if (ctrl_phase === 1) begin
            if (!ctrl_rst_n) begin
                if (awready !== 0 || wready !== 0 || arready !== 0 || bvalid !== 0 || rvalid !== 0) begin
                    fail($sformatf("register port outputs during control reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   awready, wready, arready, bvalid, rvalid));
                end
                last_bvalid <= 0;
                last_rvalid <= 0;
            end else begin
                if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
                    fail($sformatf("register port control is unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                                   awready, wready, arready, bvalid, rvalid));
                end
                if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp)) fail("register B changed before it was taken");
                if (last_rvalid && !last_rready && (!rvalid || {rdata, rresp} != last_r)) fail("register R changed before it was taken");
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
