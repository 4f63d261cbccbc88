// Power-on of the top from an unknown state, with every input idle
`timescale 1ns/1ps

module fourstate_tb;

    localparam real PERIOD_NS = 1.25;
    localparam int RESET_CYCLES = 16;
    localparam int GAP_CYCLES = 24;
    localparam int IDLE_CYCLES = 600;
    localparam int ALONE_CYCLES = 100;
    localparam int AFTER_CYCLES = 200;

    // A domain's outputs must be known from this many clk cycles after its reset is released
    localparam int SETTLE_CYCLES = 8;

    // Ports of the unit
    logic         clk = 1'b0;
    logic         rst_n;
    logic         ctrl_rst_n;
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
    logic         s_axil_bready = 1'b0;
    logic [7:0]   s_axil_araddr = '0;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready = 1'b0;

    eou dut (.*);

    always #(PERIOD_NS / 2) clk = ~clk;

    // Control outputs by domain
    localparam int CORE_OUTPUTS = 6;
    localparam int CONTROL_OUTPUTS = 5;

    string core_names [CORE_OUTPUTS] = '{"grad_ready", "m_axi_arvalid", "m_axi_rready",
                                         "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready"};
    string control_names [CONTROL_OUTPUTS] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                                               "s_axil_arready", "s_axil_rvalid"};

    logic [CORE_OUTPUTS-1:0] core_outputs;
    logic [CONTROL_OUTPUTS-1:0] control_outputs;

    assign core_outputs = {m_axi_bready, m_axi_wvalid, m_axi_awvalid, m_axi_rready, m_axi_arvalid, grad_ready};
    assign control_outputs = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready};

    // Release order
    string order;
    int core_release = -1;
    int control_release = -1;
    int cycle = 0;

    initial begin
        if (!$value$plusargs("order=%s", order)) begin
            order = "core_first";
        end
        if (order != "core_first" && order != "control_first") begin
            $fatal(1, "FOURSTATE unknown order %s", order);
        end
    end

    // Both resets go from unknown to asserted just after time 0, so that every asynchronous reset sees the edge
    initial begin
        #(PERIOD_NS / 10);
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        if (order == "core_first") begin
            rst_n = 1'b1;
            core_release = cycle;
        end else begin
            ctrl_rst_n = 1'b1;
            control_release = cycle;
        end

        repeat (GAP_CYCLES) @(negedge clk);
        if (order == "core_first") begin
            ctrl_rst_n = 1'b1;
            control_release = cycle;
        end else begin
            rst_n = 1'b1;
            core_release = cycle;
        end

        repeat (IDLE_CYCLES) @(negedge clk);

        // Each reset alone: the other domain and the divider keep running, and every output stays known
        rst_n = 1'b0;
        repeat (ALONE_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (AFTER_CYCLES) @(negedge clk);
        ctrl_rst_n = 1'b0;
        repeat (ALONE_CYCLES) @(negedge clk);
        ctrl_rst_n = 1'b1;
        repeat (AFTER_CYCLES) @(negedge clk);
        report();
        $finish;
    end

    // Samples in mid-cycle, where every output has settled
    int core_samples [CORE_OUTPUTS];
    int core_unknown [CORE_OUTPUTS];
    int core_first_unknown [CORE_OUTPUTS];
    int control_samples [CONTROL_OUTPUTS];
    int control_unknown [CONTROL_OUTPUTS];
    int control_first_unknown [CONTROL_OUTPUTS];
    int phase_samples = 0;
    int phase_unknown = 0;
    int phase_steady = 0;
    int phase_high = 0;
    logic phase_last = 1'bx;

    initial begin
        foreach (core_first_unknown[i]) begin
            core_first_unknown[i] = -1;
        end
        foreach (control_first_unknown[i]) begin
            control_first_unknown[i] = -1;
        end
    end

    function automatic int first_release();
        if (core_release < 0) begin
            return control_release;
        end
        if (control_release < 0) begin
            return core_release;
        end
        return core_release < control_release ? core_release : control_release;
    endfunction

    always @(negedge clk) begin
        cycle <= cycle + 1;

        if (core_release >= 0 && cycle >= core_release + SETTLE_CYCLES) begin
            for (int i = 0; i < CORE_OUTPUTS; i++) begin
                core_samples[i]++;
                if ($isunknown(core_outputs[i])) begin
                    core_unknown[i]++;
                    if (core_first_unknown[i] < 0) begin
                        core_first_unknown[i] = cycle;
                    end
                end
            end
        end

        if (control_release >= 0 && cycle >= control_release + SETTLE_CYCLES) begin
            for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
                control_samples[i]++;
                if ($isunknown(control_outputs[i])) begin
                    control_unknown[i]++;
                    if (control_first_unknown[i] < 0) begin
                        control_first_unknown[i] = cycle;
                    end
                end
            end
        end

        // The divider runs once either reset is released, so ctrl_phase alternates from then on
        if (first_release() >= 0 && cycle >= first_release() + SETTLE_CYCLES) begin
            phase_samples++;
            if ($isunknown(ctrl_phase)) begin
                phase_unknown++;
            end else if (ctrl_phase === phase_last) begin
                phase_steady++;
            end
            if (ctrl_phase === 1'b1) begin
                phase_high++;
            end
        end
        phase_last = ctrl_phase;
    end

    task automatic report();
        int failures = 0;
        $display("FOURSTATE order %s core_release %0d control_release %0d settle %0d", order, core_release,
                 control_release, SETTLE_CYCLES);
        for (int i = 0; i < CORE_OUTPUTS; i++) begin
            $display("FOURSTATE output %s domain core samples %0d unknown %0d first_unknown %0d", core_names[i],
                     core_samples[i], core_unknown[i], core_first_unknown[i]);
            if (core_samples[i] == 0 || core_unknown[i] != 0) begin
                failures++;
            end
        end
        for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
            $display("FOURSTATE output %s domain control samples %0d unknown %0d first_unknown %0d",
                     control_names[i], control_samples[i], control_unknown[i], control_first_unknown[i]);
            if (control_samples[i] == 0 || control_unknown[i] != 0) begin
                failures++;
            end
        end
        $display("FOURSTATE phase ctrl_phase samples %0d unknown %0d steady %0d high %0d", phase_samples,
                 phase_unknown, phase_steady, phase_high);
        if (phase_samples == 0 || phase_unknown != 0 || phase_steady != 0) begin
            failures++;
        end
        if (failures != 0) begin
            $error("FOURSTATE FAIL %0d", failures);
        end else begin
            $display("FOURSTATE PASS");
        end
    endtask

endmodule
