`timescale 1ns/1ps

// Register port and register clock gates against resets that fall between clock edges
module reset_edges_tb;

    localparam real PERIOD_NS = 1.25;
    localparam int OFFSETS = 16;
    localparam int HOLD_CYCLES = 12;
    localparam int SETTLE_CYCLES = 16;
    localparam int TIMEOUT_EDGES = 64;

    // Ports of the unit
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ctrl_rst_n = 1'b1;
    logic         ctrl_phase;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [23:0]  scan_in = '0;
    logic [23:0]  scan_out;

    logic         grad_valid = 1'b0;
    logic         grad_ready;
    logic [63:0]  grad_data = '0;
    logic [31:0]  grad_row = '0;
    logic         grad_last = 1'b0;
    logic         grad_last_dup = 1'b0;

    logic [3:0]   m_axi_arid;
    logic [47:0]  m_axi_araddr;
    logic [7:0]   m_axi_arlen;
    logic [2:0]   m_axi_arsize;
    logic [1:0]   m_axi_arburst;
    logic         m_axi_arvalid;
    logic         m_axi_arready = 1'b0;
    logic [3:0]   m_axi_rid = '0;
    logic [127:0] m_axi_rdata = '0;
    logic [1:0]   m_axi_rresp = '0;
    logic         m_axi_rlast = 1'b0;
    logic         m_axi_rvalid = 1'b0;
    logic         m_axi_rready;
    logic [3:0]   m_axi_awid;
    logic [47:0]  m_axi_awaddr;
    logic [7:0]   m_axi_awlen;
    logic [2:0]   m_axi_awsize;
    logic [1:0]   m_axi_awburst;
    logic         m_axi_awvalid;
    logic         m_axi_awready = 1'b0;
    logic [127:0] m_axi_wdata;
    logic [15:0]  m_axi_wstrb;
    logic         m_axi_wlast;
    logic         m_axi_wvalid;
    logic         m_axi_wready = 1'b0;
    logic [3:0]   m_axi_bid = '0;
    logic [1:0]   m_axi_bresp = '0;
    logic         m_axi_bvalid = 1'b0;
    logic         m_axi_bready;

    logic [7:0]   s_axil_awaddr = '0;
    logic         s_axil_awvalid = 1'b0;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata = '0;
    logic [3:0]   s_axil_wstrb = '0;
    logic         s_axil_wvalid = 1'b0;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready = 1'b1;
    logic [7:0]   s_axil_araddr = '0;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready = 1'b1;

    eou dut (.*);

    always #(PERIOD_NS / 2) clk = ~clk;

    int errors = 0;
    int cycle = 0;
    string reset_name = "power-on";

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("CHECK FAIL cycle %0d: %s", cycle, message);
    endfunction

    always @(posedge clk) cycle <= cycle + 1;

    // Register master on clk with ctrl_phase as its clock enable. Writes go to
    // RATE, EPSILON and the four base words in turn, each followed at once by the
    // next, and reads run beside them.
    localparam int WRITE_TARGETS = 6;
    bit [7:0] write_targets [WRITE_TARGETS] = '{8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C};
    bit traffic = 0;
    int write_index = 0;
    int read_index = 0;
    int writes_done = 0;
    int reads_done = 0;
    bit write_open = 0;
    bit read_open = 0;
    int write_wait = 0;
    int read_wait = 0;

    always @(posedge clk) begin
        if (ctrl_phase === 1) begin
            if (ctrl_rst_n !== 1) begin
                write_open = 0;
                read_open = 0;
                s_axil_awvalid <= 1'b0;
                s_axil_wvalid <= 1'b0;
                s_axil_arvalid <= 1'b0;
            end else begin
                if (s_axil_awvalid && s_axil_awready) s_axil_awvalid <= 1'b0;
                if (s_axil_wvalid && s_axil_wready) s_axil_wvalid <= 1'b0;
                if (write_open && s_axil_bvalid === 1) begin
                    write_open = 0;
                    writes_done++;
                end
                if (!write_open && traffic) begin
                    write_open = 1;
                    write_wait = 0;
                    s_axil_awaddr <= write_targets[write_index % WRITE_TARGETS];
                    s_axil_wdata <= 32'h3C000000 + 32'(write_index);
                    s_axil_wstrb <= 4'hF;
                    s_axil_awvalid <= 1'b1;
                    s_axil_wvalid <= 1'b1;
                    write_index++;
                end
                if (s_axil_arvalid && s_axil_arready) s_axil_arvalid <= 1'b0;
                if (read_open && s_axil_rvalid === 1) begin
                    read_open = 0;
                    reads_done++;
                end
                if (!read_open && traffic) begin
                    read_open = 1;
                    read_wait = 0;
                    s_axil_araddr <= write_targets[read_index % WRITE_TARGETS];
                    s_axil_arvalid <= 1'b1;
                    read_index++;
                end

                // The port must not hang while the core is out of reset
                if (rst_n === 1) begin
                    if (write_open && ++write_wait > TIMEOUT_EDGES) begin
                        fail($sformatf("register write to %02h open for %0d clk_ctrl edges", s_axil_awaddr, TIMEOUT_EDGES));
                        write_open = 0;
                    end
                    if (read_open && ++read_wait > TIMEOUT_EDGES) begin
                        fail($sformatf("register read of %02h open for %0d clk_ctrl edges", s_axil_araddr, TIMEOUT_EDGES));
                        read_open = 0;
                    end
                end
            end
        end
    end

    // The readies and both gate enables may change only at a rising edge of
    // clk_ctrl. Each change is judged at the next falling edge of clk against the
    // time of the last rising edge of clk_ctrl.
    logic [4:0] watched;
    string watched_names [5] = '{"s_axil_awready", "s_axil_wready", "s_axil_arready",
                                 "u_config_gate.enable", "u_read_gate.enable"};

    assign watched = {dut.u_regs.u_read_gate.enable, dut.u_regs.u_config_gate.enable,
                      s_axil_arready, s_axil_wready, s_axil_awready};

    bit judging = 0;
    realtime control_edge = -1.0;
    realtime change_times[$];
    logic [4:0] change_from[$];
    logic [4:0] change_to[$];
    logic [4:0] last_watched;
    int changes = 0;
    int changes_off_edge = 0;

    always @(posedge dut.clk_ctrl) control_edge = $realtime;

    always @(watched) begin
        if (judging) begin
            change_times.push_back($realtime);
            change_from.push_back(last_watched);
            change_to.push_back(watched);
        end
        last_watched = watched;
    end

    always @(negedge clk) begin
        foreach (change_times[i]) begin
            changes++;
            if (change_times[i] != control_edge) begin
                changes_off_edge++;
                for (int b = 0; b < 5; b++) begin
                    if (change_from[i][b] !== change_to[i][b]) begin
                        fail($sformatf("%s went from %b to %b at %.3f ns, off the clk_ctrl edge at %.3f ns (%s)", watched_names[b],
                                       change_from[i][b], change_to[i][b], change_times[i], control_edge, reset_name));
                    end
                end
            end
        end
        change_times.delete();
        change_from.delete();
        change_to.delete();
    end

    // One reset falls at an offset into the clk_ctrl period while writes and reads run
    int resets = 0;

    task automatic reset_at(input bit control, input real fraction);
        reset_name = $sformatf("%s falling %.3f ns after a clk_ctrl edge", control ? "ctrl_rst_n" : "rst_n",
                               2.0 * PERIOD_NS * fraction);
        @(posedge dut.clk_ctrl);
        #(2.0 * PERIOD_NS * fraction);
        if (control) ctrl_rst_n = 1'b0;
        else rst_n = 1'b0;
        resets++;
        repeat (HOLD_CYCLES) @(posedge clk);
        #(PERIOD_NS * 0.3);
        if (control) ctrl_rst_n = 1'b1;
        else rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
    endtask

    initial begin
        real fraction;
        int writes_before;

        // Power-on with both resets, the control domain released first
        #(PERIOD_NS / 10);
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #(PERIOD_NS * 0.3);
        ctrl_rst_n = 1'b1;
        repeat (4) @(posedge clk);
        #(PERIOD_NS * 0.3);
        rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
        last_watched = watched;
        judging = 1;
        traffic = 1;
        repeat (SETTLE_CYCLES) @(posedge clk);

        // Each reset at offsets spread over one clk_ctrl period, clear of both clk edges
        for (int control = 0; control < 2; control++) begin
            for (int k = 0; k < OFFSETS; k++) begin
                fraction = (real'(k) + 0.3) / real'(OFFSETS);
                writes_before = writes_done;
                reset_at(control != 0, fraction);
                if (writes_done == writes_before) fail($sformatf("no register write completed around %s", reset_name));
            end
            // And 25 ps before the clk_ctrl edge
            reset_at(control != 0, 0.99);
        end
        reset_name = "traffic after the last reset";
        traffic = 0;
        repeat (SETTLE_CYCLES) @(posedge clk);

        $display("FIGURE reset_edges_resets %0d", resets);
        $display("FIGURE reset_edges_register_writes %0d", writes_done);
        $display("FIGURE reset_edges_register_reads %0d", reads_done);
        $display("FIGURE reset_edges_changes %0d", changes);
        $display("FIGURE reset_edges_changes_off_edge %0d", changes_off_edge);
        if (changes == 0) fail("no change of a ready or gate enable was judged");
        if (errors == 0) $display("CHECK PASS");
        else $display("CHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule
