`timescale 1ns/1ps

// Clock, resets, bus models, scoreboard and tests around the unit under test.
// LANE_ROWS is the number of rows in each lane's cache of that unit.
module eou_tb_bench #(
    parameter int LANE_ROWS = 32
) (
    output logic         clk = 0,
    output logic         rst_n,
    output logic         ctrl_rst_n,
    input  logic         ctrl_phase,
    output logic         test_mode = 0,
    output logic         scan_en = 0,
    output logic [23:0]  scan_in = 0,
    input  logic [23:0]  scan_out,
    output logic         grad_valid,
    input  logic         grad_ready,
    output logic [63:0]  grad_data,
    output logic [31:0]  grad_row,
    output logic         grad_last,
    output logic         grad_last_dup,
    input  logic [3:0]   m_axi_arid,
    input  logic [47:0]  m_axi_araddr,
    input  logic [7:0]   m_axi_arlen,
    input  logic [2:0]   m_axi_arsize,
    input  logic [1:0]   m_axi_arburst,
    input  logic         m_axi_arvalid,
    output logic         m_axi_arready,
    output logic [3:0]   m_axi_rid,
    output logic [127:0] m_axi_rdata,
    output logic [1:0]   m_axi_rresp,
    output logic         m_axi_rlast,
    output logic         m_axi_rvalid,
    input  logic         m_axi_rready,
    input  logic [3:0]   m_axi_awid,
    input  logic [47:0]  m_axi_awaddr,
    input  logic [7:0]   m_axi_awlen,
    input  logic [2:0]   m_axi_awsize,
    input  logic [1:0]   m_axi_awburst,
    input  logic         m_axi_awvalid,
    output logic         m_axi_awready,
    input  logic [127:0] m_axi_wdata,
    input  logic [15:0]  m_axi_wstrb,
    input  logic         m_axi_wlast,
    input  logic         m_axi_wvalid,
    output logic         m_axi_wready,
    output logic [3:0]   m_axi_bid,
    output logic [1:0]   m_axi_bresp,
    output logic         m_axi_bvalid,
    input  logic         m_axi_bready,
    output logic [7:0]   s_axil_awaddr,
    output logic         s_axil_awvalid,
    input  logic         s_axil_awready,
    output logic [31:0]  s_axil_wdata,
    output logic [3:0]   s_axil_wstrb,
    output logic         s_axil_wvalid,
    input  logic         s_axil_wready,
    input  logic [1:0]   s_axil_bresp,
    input  logic         s_axil_bvalid,
    output logic         s_axil_bready,
    output logic [7:0]   s_axil_araddr,
    output logic         s_axil_arvalid,
    input  logic         s_axil_arready,
    input  logic [31:0]  s_axil_rdata,
    input  logic [1:0]   s_axil_rresp,
    input  logic         s_axil_rvalid,
    output logic         s_axil_rready
);
    import eou_tb_pkg::*;

    localparam bit [7:0] STATUS = 8'h00;
    localparam bit [7:0] CONTROL = 8'h04;
    localparam bit [7:0] RATE = 8'h08;
    localparam bit [7:0] EPSILON = 8'h0C;
    localparam bit [7:0] WEIGHT_BASE_LO = 8'h10;
    localparam bit [7:0] WEIGHT_BASE_HI = 8'h14;
    localparam bit [7:0] ACCUM_BASE_LO = 8'h18;
    localparam bit [7:0] ACCUM_BASE_HI = 8'h1C;
    localparam bit [7:0] ROWS_IN = 8'h20;
    localparam bit [7:0] ROWS_UPDATED = 8'h24;
    localparam bit [7:0] HITS = 8'h28;
    localparam bit [7:0] MISSES = 8'h2C;
    localparam bit [7:0] WRITEBACKS = 8'h30;
    localparam bit [7:0] AXI_ERRORS = 8'h34;

    localparam bit [31:0] IDLE = 32'h1;
    localparam bit [31:0] FLUSH_DONE = 32'h2;
    localparam bit [31:0] ERROR = 32'h4;
    localparam bit [31:0] FLUSH_BUSY = 32'h8;

    localparam bit [47:0] WEIGHT_TABLE = 48'h0100_0000_0000;
    localparam bit [47:0] ACCUM_TABLE = 48'h0200_0000_0000;

    // Cache geometry. Four ways a set, so the rows of one set of one lane are
    // LANE_ROWS ids apart, and the unit holds four lanes of LANE_ROWS rows.
    localparam int SETS = LANE_ROWS / 4;
    localparam int SET_STRIDE = 4 * SETS;
    localparam int UNIT_ROWS = 4 * LANE_ROWS;

    // First write-back of the workload's window: row 288 of the 32-row unit, as
    // in release 2.1, and row 320 of the 64-row unit, 64 rows after the caches
    // are full of dirty rows
    localparam int WINDOW_FIRST = LANE_ROWS == 32 ? 160 : 64;

    // Read latencies above 64 in the workload's sweep
    localparam int SWEEP_LONG_LATENCIES[10] = '{128, 140, 144, 152, 160, 170, 180, 192, 224, 256};

    // Clock period
    real period_ns = 1.25;

    eou_tb_source u_source (
        .clk           (clk),
        .rst_n         (rst_n),
        .grad_ready    (grad_ready),
        .grad_valid    (grad_valid),
        .grad_data     (grad_data),
        .grad_row      (grad_row),
        .grad_last     (grad_last),
        .grad_last_dup (grad_last_dup)
    );

    eou_tb_memory u_memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .arid    (m_axi_arid),
        .araddr  (m_axi_araddr),
        .arlen   (m_axi_arlen),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .rid     (m_axi_rid),
        .rdata   (m_axi_rdata),
        .rresp   (m_axi_rresp),
        .rlast   (m_axi_rlast),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready),
        .awid    (m_axi_awid),
        .awaddr  (m_axi_awaddr),
        .awlen   (m_axi_awlen),
        .awvalid (m_axi_awvalid),
        .awready (m_axi_awready),
        .wdata   (m_axi_wdata),
        .wstrb   (m_axi_wstrb),
        .wlast   (m_axi_wlast),
        .wvalid  (m_axi_wvalid),
        .wready  (m_axi_wready),
        .bid     (m_axi_bid),
        .bresp   (m_axi_bresp),
        .bvalid  (m_axi_bvalid),
        .bready  (m_axi_bready)
    );

    eou_tb_axi_monitor u_monitor (
        .clk        (clk),
        .rst_n      (rst_n),
        .grad_ready (grad_ready),
        .arid       (m_axi_arid),
        .araddr     (m_axi_araddr),
        .arlen      (m_axi_arlen),
        .arsize     (m_axi_arsize),
        .arburst    (m_axi_arburst),
        .arvalid    (m_axi_arvalid),
        .arready    (m_axi_arready),
        .rid        (m_axi_rid),
        .rdata      (m_axi_rdata),
        .rresp      (m_axi_rresp),
        .rlast      (m_axi_rlast),
        .rvalid     (m_axi_rvalid),
        .rready     (m_axi_rready),
        .awid       (m_axi_awid),
        .awaddr     (m_axi_awaddr),
        .awlen      (m_axi_awlen),
        .awsize     (m_axi_awsize),
        .awburst    (m_axi_awburst),
        .awvalid    (m_axi_awvalid),
        .awready    (m_axi_awready),
        .wdata      (m_axi_wdata),
        .wstrb      (m_axi_wstrb),
        .wlast      (m_axi_wlast),
        .wvalid     (m_axi_wvalid),
        .wready     (m_axi_wready),
        .bid        (m_axi_bid),
        .bresp      (m_axi_bresp),
        .bvalid     (m_axi_bvalid),
        .bready     (m_axi_bready)
    );

    eou_tb_axil_master u_master (
        .clk        (clk),
        .ctrl_phase (ctrl_phase),
        .ctrl_rst_n (ctrl_rst_n),
        .rst_n      (rst_n),
        .awaddr     (s_axil_awaddr),
        .awvalid    (s_axil_awvalid),
        .awready    (s_axil_awready),
        .wdata      (s_axil_wdata),
        .wstrb      (s_axil_wstrb),
        .wvalid     (s_axil_wvalid),
        .wready     (s_axil_wready),
        .bresp      (s_axil_bresp),
        .bvalid     (s_axil_bvalid),
        .bready     (s_axil_bready),
        .araddr     (s_axil_araddr),
        .arvalid    (s_axil_arvalid),
        .arready    (s_axil_arready),
        .rdata      (s_axil_rdata),
        .rresp      (s_axil_rresp),
        .rvalid     (s_axil_rvalid),
        .rready     (s_axil_rready)
    );

    string test_name = "workload";
    int seed = 1;
    row_crafter crafter;
    longint cycle_limit = 200000;
    random_source rng;

    // Both resets fall just after time 0. A start already at 0 gives the reset
    // synchronizers no falling edge, so from a random start their flops may read
    // released while the control clock is stopped, which the layout never sees.
    initial begin
        rst_n = 1;
        ctrl_rst_n = 1;
        #(0.1);
        rst_n = 0;
        ctrl_rst_n = 0;
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // Watchdog
    always @(posedge clk) begin
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
            $display("BENCH FAIL: watchdog");
            $finish;
        end
    end

    // Register and reset bookkeeping

    bit [31:0] shadow[bit [7:0]];
    // Tickets serve the register port's users in order
    int read_tickets;
    int read_serving;
    int write_tickets;
    int write_serving;
    longint core_release_cycle;
    longint control_release_cycle;
    longint last_memory_busy;
    int w_beats_in_burst;

    function automatic void reset_shadow();
        shadow.delete();
        shadow[RATE] = RATE_RESET;
        shadow[EPSILON] = EPSILON_RESET;
        shadow[WEIGHT_BASE_LO] = 0;
        shadow[WEIGHT_BASE_HI] = 0;
        shadow[ACCUM_BASE_LO] = 0;
        shadow[ACCUM_BASE_HI] = 0;
        board.rate = RATE_RESET;
        board.eps = EPSILON_RESET;
        board.previous_rate = RATE_RESET;
        board.previous_eps = EPSILON_RESET;
        board.parameters_settled = 0;
    endfunction

    function automatic bit [31:0] register_mask(bit [7:0] address);
        case (address)
            RATE, EPSILON: return 32'hFFFFFFFF;
            WEIGHT_BASE_LO: return 32'hFFFFFF00;
            ACCUM_BASE_LO: return 32'hFFFFFFF0;
            WEIGHT_BASE_HI, ACCUM_BASE_HI: return 32'h0000FFFF;
            default: return 0;
        endcase
    endfunction

    function automatic bit [47:0] shadow_weight_base();
        return {shadow[WEIGHT_BASE_HI][15:0], shadow[WEIGHT_BASE_LO]};
    endfunction

    function automatic bit [47:0] shadow_accum_base();
        return {shadow[ACCUM_BASE_HI][15:0], shadow[ACCUM_BASE_LO]};
    endfunction

    task automatic reg_write(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobes = 4'hF,
                             input int aw_delay = 0, input int w_delay = 0);
        bit completed;
        reg_write_raw(address, data, completed, strobes, aw_delay, w_delay);
        if (!completed) fail($sformatf("register write to %02h did not complete", address));
    endtask

    // A write that a control reset may cut short; the shadow learns it only if its B came
    task automatic reg_write_raw(input bit [7:0] address, input bit [31:0] data, output bit completed,
                                 input bit [3:0] strobes = 4'hF, input int aw_delay = 0, input int w_delay = 0);
        bit [31:0] mask;
        bit [7:0] word;
        int ticket;
        ticket = write_tickets++;
        while (write_serving != ticket) @(posedge clk);
        u_master.write_address = address;
        u_master.write_data = data;
        u_master.write_strobes = strobes;
        u_master.write_aw_delay = aw_delay;
        u_master.write_w_delay = w_delay;
        u_master.write_requests++;
        while (u_master.write_finished != u_master.write_requests) @(posedge clk);
        completed = u_master.write_completed;
        write_serving++;
        if (!completed) return;
        word = {address[7:2], 2'b00};
        mask = register_mask(word);
        if (mask != 0) begin
            for (int i = 0; i < 4; i++) begin
                if (strobes[i]) shadow[word][8*i +: 8] = data[8*i +: 8] & mask[8*i +: 8];
            end
            board.new_parameters(shadow[RATE], shadow[EPSILON], cycle);
        end
    endtask

    // A read that a control reset may cut short
    task automatic reg_read_raw(input bit [7:0] address, output bit [31:0] data, output bit completed);
        int ticket;
        ticket = read_tickets++;
        while (read_serving != ticket) @(posedge clk);
        u_master.read_address = address;
        u_master.read_requests++;
        while (u_master.read_finished != u_master.read_requests) @(posedge clk);
        data = u_master.read_data;
        completed = u_master.read_completed;
        read_serving++;
    endtask

    task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
        bit completed;
        reg_read_raw(address, data, completed);
        if (!completed) fail($sformatf("register read of %02h did not complete", address));
    endtask

    task automatic expect_register(input bit [7:0] address, input bit [31:0] expected, input string where);
        bit [31:0] data;
        reg_read(address, data);
        if (data !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, data, expected));
    endtask

    // Value of a register while no row has been taken since power-on
    function automatic bit [31:0] quiet_value(bit [7:0] address);
        bit [7:0] word;
        word = {address[7:2], 2'b00};
        if (shadow.exists(word)) return shadow[word];
        if (word == STATUS) return IDLE;
        return 0;
    endfunction

    // A write and a read started together, with no rows in the unit. The read
    // returns the value from before the write unless its AR transfer comes
    // after the edge on which the write is done.
    task automatic write_and_read(input bit [7:0] write_address, input bit [31:0] data, input bit [3:0] strobes,
                                  input int aw_delay, input int w_delay, input bit [7:0] read_address, input int read_delay,
                                  input string where);
        bit [31:0] value_before;
        bit [31:0] seen;
        bit [31:0] expected;
        value_before = quiet_value(read_address);
        fork
            reg_write(write_address, data, strobes, aw_delay, w_delay);
            begin
                repeat (read_delay) u_master.phase_edge();
                reg_read(read_address, seen);
            end
        join
        expected = u_master.last_ar_cycle <= u_master.last_done_cycle ? value_before : quiet_value(read_address);
        if (seen !== expected) begin
            fail($sformatf("%s: read of %02h with a write to %02h returns %08h, expected %08h (AR at %0d, write done at %0d)",
                           where, read_address, write_address, seen, expected, u_master.last_ar_cycle, u_master.last_done_cycle));
        end
    endtask

    task automatic expect_quiet_registers(input string where);
        for (int address = 0; address < MAP_END; address += 4) expect_register(8'(address), quiet_value(8'(address)), where);
    endtask

    // The scoreboard learns new tables only once every row is back in memory
    task automatic set_tables(input bit [47:0] weights, input bit [47:0] accums);
        reg_write(WEIGHT_BASE_LO, weights[31:0]);
        reg_write(WEIGHT_BASE_HI, {16'b0, weights[47:32]});
        reg_write(ACCUM_BASE_LO, accums[31:0]);
        reg_write(ACCUM_BASE_HI, {16'b0, accums[47:32]});
        board.new_tables(shadow_weight_base(), shadow_accum_base());
    endtask

    task automatic set_parameters(input bit [31:0] rate, input bit [31:0] eps);
        reg_write(RATE, rate);
        reg_write(EPSILON, eps);
        // A row whose step starts 8 cycles after the response takes the new values
        repeat (8) @(posedge clk);
    endtask

    // Resets; each is asserted a third of a cycle after an edge

    task automatic power_on(input int control_first = 0);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 0;
        ctrl_rst_n = 0;
        board.core_reset();
        reset_shadow();
        repeat (20) @(posedge clk);
        #(period_ns * 0.3);
        ctrl_rst_n = 1;
        if (control_first > 0) begin
            repeat (control_first) @(posedge clk);
            #(period_ns * 0.3);
        end
        rst_n = 1;
        @(posedge clk);
        core_release_cycle = cycle;
        control_release_cycle = cycle;
        repeat (8) @(posedge clk);
    endtask

    task automatic assert_core_reset();
        #(period_ns * 0.3);
        rst_n = 0;
        board.core_reset();
    endtask

    task automatic release_core_reset();
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1;
        @(posedge clk);
        core_release_cycle = cycle;
    endtask

    task automatic assert_control_reset();
        #(period_ns * 0.3);
        ctrl_rst_n = 0;
    endtask

    task automatic release_control_reset();
        @(posedge clk);
        #(period_ns * 0.3);
        ctrl_rst_n = 1;
        control_release_cycle = cycle + 1;
    endtask

    // Control reset low across exactly one clk edge, between two clk_ctrl edges.
    // B and R must be low while it is asserted.
    task automatic control_reset_pulse();
        do @(posedge clk); while (ctrl_phase !== 1);
        #(period_ns * 0.5);
        ctrl_rst_n = 0;
        #(period_ns * 0.25);
        if (s_axil_bvalid !== 0 || s_axil_rvalid !== 0) begin
            fail($sformatf("register port during a one-cycle control reset: bvalid %b rvalid %b", s_axil_bvalid, s_axil_rvalid));
        end
        #(period_ns * 0.75);
        ctrl_rst_n = 1;
        control_release_cycle = cycle + 1;
    endtask

    // No B or R at the next control edges, with no transfer open
    task automatic expect_no_response(input int edges, input string where);
        repeat (edges) begin
            u_master.phase_edge();
            if (s_axil_bvalid !== 0 || s_axil_rvalid !== 0) begin
                fail($sformatf("%s: bvalid %b rvalid %b with no register transfer open", where, s_axil_bvalid, s_axil_rvalid));
                return;
            end
        end
    endtask

    // Checks of the register port against the control clock and the core reset

    logic [39:0] last_slave_outputs;
    logic last_phase;
    logic last_core_reset_n;
    // clk_ctrl edges since rst_n fell, and the cycle of the second, after which no transfer is taken
    int core_reset_control_edges = 0;
    longint core_reset_closed_cycle = 0;
    int one_released_edges;
    int both_held_edges;

    // The divider runs whenever one reset is released and is held while both are asserted
    always @(posedge clk) begin
        if (rst_n === 1 || ctrl_rst_n === 1) begin
            both_held_edges <= 0;
            one_released_edges <= one_released_edges + 1;
            if (one_released_edges > 6 && test_mode == 0 && (ctrl_phase === last_phase || $isunknown(ctrl_phase))) begin
                fail($sformatf("ctrl_phase is %b on two edges in a row (rst_n %b, ctrl_rst_n %b)", ctrl_phase, rst_n, ctrl_rst_n));
            end
        end else begin
            one_released_edges <= 0;
            both_held_edges <= both_held_edges + 1;
            if (both_held_edges > 6 && cycle > 8 && ctrl_phase !== 0) begin
                fail($sformatf("ctrl_phase is %b while both resets hold the divider", ctrl_phase));
            end
        end
    end
    always @(posedge clk) begin
        logic [39:0] outputs;
        bit settled;
        outputs = {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid};
        settled = rst_n && ctrl_rst_n && cycle > core_release_cycle + 8 && cycle > control_release_cycle + 8 && test_mode == 0;
        if (settled) begin
            // Outputs on the control clock change only after edges at which ctrl_phase is high
            if (ctrl_phase === 1 && outputs !== last_slave_outputs) begin
                fail($sformatf("register port outputs changed after an edge at which ctrl_phase was low (%h to %h)",
                               last_slave_outputs, outputs));
            end
        end
        // The readies are low from the second clk_ctrl edge after rst_n falls until the core reset ends
        if (rst_n !== 1 && ctrl_phase === 1) begin
            if (core_reset_control_edges >= 2 && (s_axil_awready !== 0 || s_axil_wready !== 0 || s_axil_arready !== 0)) begin
                fail($sformatf("register port ready during core reset: awready %b wready %b arready %b",
                               s_axil_awready, s_axil_wready, s_axil_arready));
            end
            core_reset_control_edges <= core_reset_control_edges + 1;
            if (core_reset_control_edges == 1) core_reset_closed_cycle <= cycle;
        end else if (rst_n === 1) begin
            core_reset_control_edges <= 0;
        end
        last_slave_outputs <= outputs;
        last_phase <= ctrl_phase;
        last_core_reset_n <= rst_n;
    end

    // With port_edge_check set, s_axil_awready, s_axil_wready and s_axil_arready
    // change only at clk edges at which clk_ctrl rises, whatever either reset does
    // between edges; s_axil_bvalid and s_axil_rvalid too while ctrl_rst_n is high.
    // Each change is judged at the next falling edge of clk, against the last
    // rising edge at which ctrl_phase was high.
    bit port_edge_check = 0;
    realtime control_edge_time = -1.0;
    realtime ready_changes[$];
    realtime valid_changes[$];

    always @(posedge clk) if (ctrl_phase === 1) control_edge_time = $realtime;

    always @(s_axil_awready, s_axil_wready, s_axil_arready) begin
        if (port_edge_check) ready_changes.push_back($realtime);
    end

    always @(s_axil_bvalid, s_axil_rvalid) begin
        if (port_edge_check && ctrl_rst_n === 1) valid_changes.push_back($realtime);
    end

    always @(negedge clk) begin
        foreach (ready_changes[i]) begin
            if (ready_changes[i] != control_edge_time) begin
                fail($sformatf("register port ready changed at %.3f ns, off a clk_ctrl edge (last at %.3f ns): awready %b wready %b arready %b, rst_n %b ctrl_rst_n %b",
                               ready_changes[i], control_edge_time, s_axil_awready, s_axil_wready, s_axil_arready, rst_n, ctrl_rst_n));
                break;
            end
        end
        foreach (valid_changes[i]) begin
            if (valid_changes[i] != control_edge_time) begin
                fail($sformatf("register port valid changed at %.3f ns, off a clk_ctrl edge (last at %.3f ns): bvalid %b rvalid %b, rst_n %b",
                               valid_changes[i], control_edge_time, s_axil_bvalid, s_axil_rvalid, rst_n));
                break;
            end
        end
        ready_changes.delete();
        valid_changes.delete();
    end

    // A write to RATE and a read of EPSILON in flight when one reset falls, at the
    // given fraction of the clk_ctrl period after the edge at which the master
    // raised AW, W and AR. The transfers are due at the next clk_ctrl edge. Under
    // rst_n alone both complete, at once or after the reset. Under ctrl_rst_n the
    // master drops them, and RATE holds either its old or its new value.
    task automatic reset_in_access(input bit control, input real fraction, input bit [31:0] value);
        bit [31:0] old_value;
        bit [31:0] seen;
        bit [31:0] data;
        bit write_completed;
        bit read_completed;
        old_value = shadow[RATE];
        fork
            reg_write_raw(RATE, value, write_completed);
            reg_read_raw(EPSILON, data, read_completed);
            begin
                @(posedge s_axil_awvalid);
                #(2.0 * period_ns * fraction);
                if (control) begin
                    ctrl_rst_n = 0;
                    repeat (20) @(posedge clk);
                    release_control_reset();
                end else begin
                    rst_n = 0;
                    board.core_reset();
                    repeat (20) @(posedge clk);
                    release_core_reset();
                end
            end
        join
        reg_read(RATE, seen);
        if (control) begin
            if (seen !== old_value && seen !== value) begin
                fail($sformatf("control reset at %.2f of a clk_ctrl period: RATE reads %08h, neither the old %08h nor the written %08h",
                               fraction, seen, old_value, value));
            end else if (write_completed && seen !== value) begin
                fail($sformatf("control reset at %.2f of a clk_ctrl period: RATE reads %08h after a B for %08h", fraction, seen, value));
            end
            shadow[RATE] = seen;
            board.new_parameters(shadow[RATE], shadow[EPSILON], cycle);
        end else begin
            if (!write_completed) fail($sformatf("core reset at %.2f of a clk_ctrl period: the register write got no B", fraction));
            if (!read_completed) fail($sformatf("core reset at %.2f of a clk_ctrl period: the register read got no R", fraction));
            if (seen !== value) fail($sformatf("core reset at %.2f of a clk_ctrl period: RATE reads %08h, written %08h", fraction, seen, value));
        end
        if (read_completed && data !== shadow[EPSILON]) begin
            fail($sformatf("%s reset at %.2f of a clk_ctrl period: EPSILON reads %08h, expected %08h", control ? "control" : "core",
                           fraction, data, shadow[EPSILON]));
        end
    endtask

    // Offsets of a reset's fall in the clk_ctrl period, clear of both clk edges
    // and down to 50 ps before the edge at which the transfers are due
    localparam real RESET_FRACTIONS[8] = '{0.05, 0.2, 0.35, 0.45, 0.55, 0.7, 0.9, 0.98};

    task automatic resets_in_access(input bit control);
        bit [31:0] rate_before;
        wait_idle();
        rate_before = shadow[RATE];
        foreach (RESET_FRACTIONS[i]) reset_in_access(control, RESET_FRACTIONS[i], 32'h3D000000 + 32'(i));
        reg_write(RATE, rate_before);
        note($sformatf("%0d %s resets in a register write and read", $size(RESET_FRACTIONS), control ? "control" : "core"));
    endtask

    // Memory port activity, for the IDLE check
    always @(posedge clk) begin
        if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rvalid || m_axi_bvalid
            || u_memory.reads.size() > 0 || u_memory.write_addresses.size() > 0
            || u_memory.write_beats.size() > 0 || u_memory.writes.size() > 0) begin
            last_memory_busy <= cycle;
        end
        if (!rst_n) w_beats_in_burst <= 0;
        else if (m_axi_wvalid && m_axi_wready) w_beats_in_burst <= m_axi_wlast ? 0 : w_beats_in_burst + 1;
    end

    // Status and flush

    task automatic read_status(output bit [31:0] status);
        reg_read(STATUS, status);
        if (u_monitor.trace) $display("trace %0d STATUS %08h", cycle, status);
        if (status[31:4] != 0) fail($sformatf("STATUS reads %08h, bits 31:4 set", status));
        if (status[0] && last_memory_busy >= u_master.last_ar_cycle && rst_n) begin
            fail($sformatf("STATUS.IDLE reads 1 at cycle %0d, but the memory port was busy at cycle %0d",
                           u_master.last_ar_cycle, last_memory_busy));
        end
    endtask

    task automatic wait_source(input int timeout = 100000);
        longint start;
        start = cycle;
        while (!u_source.empty()) begin
            @(posedge clk);
            if (cycle - start > timeout) begin
                fail($sformatf("gradient input stalled: %0d beats still waiting", stream.beats.size()));
                return;
            end
        end
    endtask

    task automatic wait_idle(input int timeout = 100000);
        bit [31:0] status;
        longint start;
        wait_source(timeout);
        repeat (8) @(posedge clk);
        start = cycle;
        forever begin
            read_status(status);
            if (status[0]) break;
            if (cycle - start > timeout) begin
                fail($sformatf("STATUS.IDLE still 0 after %0d cycles (STATUS %08h)", timeout, status));
                break;
            end
            repeat (4) @(posedge clk);
        end
    endtask

    // Flush and wait for FLUSH_DONE; with no traffic every cached row must be written back
    task automatic flush(input bit in_traffic = 0, input bit expect_busy = 0, input int timeout = 50000);
        bit [31:0] status;
        longint requested;
        longint start;
        reg_write(CONTROL, 32'h1);
        requested = u_master.last_done_cycle;
        start = cycle;
        read_status(status);
        if (expect_busy && (status[3:1] & 3'b101) != 3'b100) begin
            fail($sformatf("after a flush request with rows to write back, STATUS reads %08h (expected FLUSH_BUSY 1, FLUSH_DONE 0)", status));
        end
        while (!status[1]) begin
            if (!status[3]) fail($sformatf("flush pending but STATUS reads %08h (FLUSH_BUSY 0, FLUSH_DONE 0)", status));
            if (cycle - start > timeout) begin
                fail($sformatf("flush not done after %0d cycles", timeout));
                return;
            end
            read_status(status);
        end
        if (status[3]) fail($sformatf("STATUS reads %08h: FLUSH_DONE and FLUSH_BUSY together", status));
        board.flush_done(in_traffic ? requested : cycle);
    endtask

    task automatic check_counters(input string where);
        bit [31:0] value;
        int expected[6];
        bit [7:0] addresses[6];
        string names[6];
        addresses = '{ROWS_IN, ROWS_UPDATED, HITS, MISSES, WRITEBACKS, AXI_ERRORS};
        names = '{"ROWS_IN", "ROWS_UPDATED", "HITS", "MISSES", "WRITEBACKS", "AXI_ERRORS"};
        expected[0] = board.rows_in;
        expected[1] = board.rows_updated;
        expected[2] = board.rows_updated - board.weight_fetches + board.hits_adjust;
        expected[3] = board.weight_fetches;
        expected[4] = board.writebacks;
        expected[5] = board.error_responses;
        if (board.weight_fetches != board.accum_fetches) begin
            fail($sformatf("%s: %0d weight fetches but %0d accumulator fetches", where, board.weight_fetches, board.accum_fetches));
        end
        for (int i = 0; i < 6; i++) begin
            reg_read(addresses[i], value);
            if (value != 32'(expected[i])) fail($sformatf("%s: %s reads %0d, expected %0d", where, names[i], value, expected[i]));
        end
    endtask

    task automatic check_memory_quiet(input string where);
        if (u_memory.reads.size() != 0 || u_memory.writes.size() != 0 || u_memory.write_addresses.size() != 0
            || u_memory.write_beats.size() != 0) begin
            fail($sformatf("%s: memory still has %0d reads, %0d writes, %0d write addresses and %0d W beats open", where,
                           u_memory.reads.size(), u_memory.writes.size(), u_memory.write_addresses.size(), u_memory.write_beats.size()));
        end
        if (board.cached_count() != 0) fail($sformatf("%s: %0d fetched rows never written back", where, board.cached_count()));
    endtask

    task automatic end_of_run();
        wait_idle();
        flush();
        wait_idle();
        board.final_check("end of run");
        check_memory_quiet("end of run");
        check_counters("end of run");
    endtask

    // Stream helpers

    int acc_profile = 0;

    function automatic bit [31:0] random_accum();
        int pick;
        if (acc_profile == 0) return {1'b0, 8'(rng.range(123, 129)), 23'(rng.next())};
        pick = rng.range(0, 99);
        if (pick < 4) return 32'h0;
        if (pick < 6) return {1'b0, 8'h00, 23'(rng.next())};
        if (pick < 7) return {1'b1, 8'(rng.range(100, 130)), 23'(rng.next())};
        if (pick < 8) return 32'h7F800000;
        return {1'b0, 8'(rng.range(60, 190)), 23'(rng.next())};
    endfunction

    // Gives a row's accumulator slot a sensible value the first time the row is used
    function automatic void prepare_row(bit [31:0] row);
        bit [47:0] address;
        address = accum_address(board.accum_base, row);
        if (!memory.written(address)) begin
            memory.write(address, {memory.initial_word(address[47:4])[127:32], random_accum()}, 16'hFFFF);
        end
    endfunction

    function automatic void push_row(bit [31:0] row, int duplicates = 1, int delay = 0);
        prepare_row(row);
        stream.push_group(row, duplicates, delay);
    endfunction

    function automatic void push_consecutive(bit [31:0] first, int count, int dup_percent = 0, int max_dups = 1);
        for (int i = 0; i < count; i++) begin
            push_row(first + 32'(i), (dup_percent > 0 && rng.chance(dup_percent)) ? rng.range(2, max_dups) : 1);
        end
    endfunction

    // Sorted batches of random ids below id_space (0 for the whole 32-bit range);
    // where batches meet a row can recur
    function automatic void push_batches(int groups, longint id_space, int batch_size, int dup_percent, int max_dups,
                                         int meet_percent, bit [31:0] offset = 0);
        int made;
        bit [31:0] ids[$];
        bit [31:0] sorted[$];
        bit [31:0] previous;
        bit started;
        made = 0;
        started = 0;
        while (made < groups) begin
            ids.delete();
            sorted.delete();
            for (int i = 0; i < batch_size; i++) ids.push_back(id_space == 0 ? rng.next() : 32'(longint'(rng.next()) % id_space));
            ids.sort();
            foreach (ids[i]) if (sorted.size() == 0 || sorted[$] != ids[i]) sorted.push_back(ids[i]);
            if (started && rng.chance(meet_percent)) begin
                // The next batch starts with the row that ended the last one
                sorted.push_front(previous);
            end
            foreach (sorted[i]) begin
                if (made >= groups) break;
                push_row(offset + sorted[i], rng.chance(dup_percent) ? rng.range(2, max_dups) : 1);
                previous = sorted[i];
                started = 1;
                made++;
            end
        end
    endfunction

    // Counter polling during traffic

    longint poll_cycles[$];
    int poll_updated[$];
    bit polling;

    function automatic int count_between(ref longint times[$], input longint after, input longint upto);
        int count = 0;
        foreach (times[i]) if (times[i] > after && times[i] <= upto) count++;
        return count;
    endfunction

    // Every counter is checked against the events seen read_at the ports since the counters were last cleared
    task automatic poll_counters(input longint epoch);
        bit [31:0] value;
        bit [31:0] previous[bit [7:0]];
        bit [7:0] order[4];
        longint read_at;
        int poll_round;
        int lower;
        int upper;
        order = '{ROWS_IN, MISSES, WRITEBACKS, ROWS_UPDATED};
        poll_round = 0;
        while (polling) begin
            bit [7:0] address;
            address = (poll_round % 2 == 0) ? ROWS_UPDATED : order[(poll_round / 2) % 4];
            reg_read(address, value);
            read_at = u_master.last_ar_cycle;
            if (previous.exists(address) && value < previous[address]) begin
                fail($sformatf("counter %02h went down from %0d to %0d", address, previous[address], value));
            end
            previous[address] = value;
            case (address)
                ROWS_IN: begin
                    lower = count_between(board.row_in_cycles, epoch, read_at - 2);
                    upper = count_between(board.row_in_cycles, epoch, read_at);
                end
                MISSES: begin
                    lower = count_between(board.fetch_cycles, epoch, read_at - 2);
                    upper = count_between(board.group_start_cycles, epoch, read_at);
                end
                WRITEBACKS: begin
                    lower = count_between(board.writeback_cycles, epoch, read_at - 2);
                    upper = count_between(board.group_start_cycles, epoch, read_at);
                end
                default: begin
                    lower = 0;
                    upper = count_between(board.group_end_cycles, epoch, read_at);
                    poll_cycles.push_back(read_at);
                    poll_updated.push_back(value);
                end
            endcase
            if (value < 32'(lower) || value > 32'(upper)) begin
                fail($sformatf("counter %02h reads %0d at cycle %0d, expected %0d to %0d from the port events", address, value, read_at, lower, upper));
            end
            poll_round++;
        end
    endtask

    // Cycles per finished row from the ROWS_UPDATED polls, over rows first+1 to first+count
    function automatic real polled_rate(int first, int count);
        int a;
        int b;
        a = -1;
        b = -1;
        foreach (poll_updated[i]) begin
            if (a < 0 && poll_updated[i] >= first) a = i;
            if (b < 0 && poll_updated[i] >= first + count) b = i;
        end
        if (a < 0 || b < 0 || poll_updated[b] == poll_updated[a]) return -1.0;
        return real'(poll_cycles[b] - poll_cycles[a]) / real'(poll_updated[b] - poll_updated[a]);
    endfunction

    // Cache cases of the reference model, for this unit's LANE_ROWS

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

    // Each phase sends its rows and waits until the unit is idle, or flushes.
    // HITS, MISSES and WRITEBACKS must then have moved by the model's counts, and
    // the rows written back must be the model's. Outside held phases a set gets at
    // most two rows in a phase, both misses where there are two, so every victim
    // was filled in an earlier phase and is unpinned. In a held phase the reads
    // take HELD_LATENCY cycles, so the first miss of each lane holds every later
    // update of the lane, and every row of the phase stays pinned until its
    // lane's last hint, which may wait for them. Either way the model's choice of
    // victim is exact.
    localparam int HELD_LATENCY = 2000;

    task automatic run_cache_case(input string name);
        cache_phase phases[$];
        bit [31:0] start_counts[3];
        bit [31:0] end_counts[3];
        bit [31:0] written[$];
        int expected[3];
        int first;
        int difference;
        int latency;
        bit [7:0] addresses[3];
        string names[3];
        addresses = '{HITS, MISSES, WRITEBACKS};
        names = '{"HITS", "MISSES", "WRITEBACKS"};
        read_cache_case(name, phases);
        foreach (phases[p]) begin
            foreach (addresses[i]) reg_read(addresses[i], start_counts[i]);
            first = board.writeback_rows.size();
            latency = u_memory.read_latency;
            if (phases[p].held) u_memory.read_latency = HELD_LATENCY;
            if (phases[p].flush) begin
                flush();
            end else begin
                foreach (phases[p].rows[i]) push_row(phases[p].rows[i]);
            end
            wait_idle();
            u_memory.read_latency = latency;
            expected = '{phases[p].hits, phases[p].misses, phases[p].writebacks};
            foreach (addresses[i]) begin
                reg_read(addresses[i], end_counts[i]);
                if (end_counts[i] - start_counts[i] != 32'(expected[i])) begin
                    fail($sformatf("%s phase %0d: %s moved by %0d, the model gives %0d", name, p, names[i],
                                   end_counts[i] - start_counts[i], expected[i]));
                end
            end
            written.delete();
            for (int i = first; i < board.writeback_rows.size(); i++) written.push_back(board.writeback_rows[i]);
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
        note($sformatf("cache case %s: %0d phases for %0d-row lanes", name, phases.size(), LANE_ROWS));
    endtask

    // Reference arithmetic against the model's vectors

    task automatic check_vectors();
        int file;
        int cases;
        int mismatches;
        int fields;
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
            note($sformatf("%s not found, reference arithmetic not cross-checked", path));
            return;
        end
        cases = 0;
        mismatches = 0;
        op = 1;
        while (op != 0 && $fgets(line, file) > 0) begin
            fields = $sscanf(line, "%h %h %h %h %h", op, a, b, c, r);
            if (fields != 5) begin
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
                default: begin
                    fail($sformatf("%s case %0d: unknown operation %0d", path, cases, op));
                    got = r;
                end
            endcase
            if (got != r) begin
                mismatches++;
                if (mismatches <= 5) fail($sformatf("%s case %0d: op %0d on %08h %08h %08h gives %08h, model %08h", path, cases, op, a, b, c, got, r));
            end
            cases++;
        end
        $fclose(file);
        if (op != 0) fail($sformatf("%s has no closing case", path));
        if (mismatches > 5) fail($sformatf("%s: %0d of %0d cases differ", path, mismatches, cases));
        note($sformatf("%s: %0d cases, %0d differ", path, cases, mismatches));
    endtask

    // Tests

    task automatic memory_default();
        u_memory.read_latency = 30;
        u_memory.read_jitter = 0;
        u_memory.write_latency = 30;
        u_memory.write_jitter = 0;
        u_memory.ar_ready_percent = 100;
        u_memory.aw_ready_percent = 100;
        u_memory.w_ready_percent = 100;
        u_memory.r_gap_percent = 0;
        u_memory.interleave = 0;
        u_memory.reorder = 0;
        u_memory.r_error_percent = 0;
        u_memory.b_error_percent = 0;
    endtask

    task automatic memory_shuffled(input int latency, input int jitter, input int ready_percent);
        u_memory.read_latency = latency;
        u_memory.read_jitter = jitter;
        u_memory.write_latency = latency;
        u_memory.write_jitter = jitter;
        u_memory.ar_ready_percent = ready_percent;
        u_memory.aw_ready_percent = ready_percent;
        u_memory.w_ready_percent = ready_percent;
        u_memory.interleave = 1;
        u_memory.reorder = 1;
    endtask

    // Consecutive unique rows that all miss, against a memory without bubbles, at
    // every read latency of the sweep in turn, from 1 up to 64, then from 256 down
    // to 128, so that only the step to 256 pauses the R channel for more than a
    // cycle. The first latency starts from power-on. The stream then keeps
    // running, and each later window opens at the first write-back after every
    // open read was taken at the new latency, so no read of another latency is
    // answered inside its 256 rows.
    localparam int SWEEP_WINDOW = 256;
    localparam int SWEEP_STEP_ROWS = 80;

    int sweep_next_row;
    bit sweep_feeding;

    // Keeps the source from running dry while the sweep lasts
    task automatic feed_sweep();
        while (sweep_feeding) begin
            if (stream.beats.size() < 16 * 8) begin
                push_consecutive(32'(sweep_next_row), 8);
                sweep_next_row += 8;
            end
            @(posedge clk);
        end
    endtask

    // Cycles a row over the SWEEP_WINDOW rows from write-back first. Each end is the
    // mean of four write-backs in a row, one from each lane, so that where the
    // lanes' turns on W fall within a row time does not move the figure.
    function automatic real window_rate(int first);
        longint start;
        longint finish;
        start = 0;
        finish = 0;
        for (int i = 0; i < 4; i++) begin
            start += board.writeback_cycles[first + i];
            finish += board.writeback_cycles[first + SWEEP_WINDOW + i];
        end
        return real'(finish - start) / real'(4 * SWEEP_WINDOW);
    endfunction

    task automatic test_workload();
        int latencies[$];
        real beat_rate;
        int merge_columns;
        longint first;
        longint last;
        real rate;
        real polled;
        real worst;
        int worst_latency;
        int window_first;
        int polled_first;
        memory_default();
        for (int latency = 1; latency <= 64; latency++) latencies.push_back(latency);
        for (int i = $size(SWEEP_LONG_LATENCIES) - 1; i >= 0; i--) latencies.push_back(SWEEP_LONG_LATENCIES[i]);
        u_memory.read_latency = latencies[0];
        u_memory.write_latency = 64;
        power_on();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);

        sweep_next_row = UNIT_ROWS + WINDOW_FIRST + SWEEP_WINDOW + 16;
        push_consecutive(0, sweep_next_row);
        sweep_feeding = 1;
        polling = 1;
        fork
            poll_counters(core_release_cycle);
            feed_sweep();
        join_none

        polled_first = LANE_ROWS == 32 ? 160 : UNIT_ROWS + WINDOW_FIRST;
        worst = 0;
        worst_latency = 0;
        foreach (latencies[n]) begin
            if (n == 0) begin
                window_first = WINDOW_FIRST;
            end else begin
                u_memory.read_latency = latencies[n];
                while (!u_memory.reads_at_latency(latencies[n])) @(posedge clk);
                window_first = board.writeback_cycles.size();
                // A longer step pauses the R channel for as many cycles. The lanes may
                // hold 16 fetches each, so the pause reaches the write-backs up to 64
                // rows later.
                if (latencies[n] - latencies[n - 1] > 1) window_first += SWEEP_STEP_ROWS;
            end
            while (board.writeback_cycles.size() < window_first + SWEEP_WINDOW + 4) @(posedge clk);
            if (u_memory.other_latency_beat >= board.writeback_cycles[window_first]) begin
                fail($sformatf("read latency %0d: a read of another latency answered at cycle %0d, inside the window from cycle %0d",
                               latencies[n], u_memory.other_latency_beat, board.writeback_cycles[window_first]));
            end
            rate = window_rate(window_first);
            note($sformatf("read latency %0d: %.2f cycles a row over the %0d rows from write-back %0d", latencies[n], rate,
                           SWEEP_WINDOW, window_first));
            if (rate > worst) begin
                worst = rate;
                worst_latency = latencies[n];
            end
            if (n == 0) begin
                // Counters are polled at the first latency only, since each poll searches the whole history
                while (poll_updated.size() == 0 || poll_updated[$] < polled_first + SWEEP_WINDOW) @(posedge clk);
                polling = 0;
                while (read_serving != read_tickets) @(posedge clk);
                polled = polled_rate(polled_first, SWEEP_WINDOW);
                note($sformatf("ROWS_UPDATED polling gives %.2f cycles a row at read latency %0d", polled, latencies[0]));
            end
        end
        sweep_feeding = 0;
        wait_source();
        wait_idle();

        // Input rate before the staging buffer fills: one beat a cycle is four merge columns
        first = board.beat_cycles[64];
        last = board.beat_cycles[64 + 256];
        beat_rate = 256.0 / real'(last - first);
        merge_columns = beat_rate > 0.75 ? 4 : (beat_rate > 0.375 ? 2 : 1);
        note($sformatf("input took 256 beats in %0d cycles (%.3f beats a cycle)", last - first, beat_rate));
        note($sformatf("slowest of %0d read latencies: %0d, at %.2f cycles a row", latencies.size(), worst_latency, worst));
        $display("FIGURE cycles_per_row %.2f", worst);
        $display("FIGURE merge_columns %0d", merge_columns);

        // Judged at the figure's two decimals, since a window's ends may lie a cycle off the row period
        if (worst * real'(merge_columns) / 4.0 >= 17.005) begin
            fail($sformatf("%.2f cycles a row at read latency %0d with %0d merge columns, above 17.00 at four", worst, worst_latency,
                           merge_columns));
        end
        end_of_run();
    endtask

    task automatic test_random();
        real rate;
        int prefill;
        memory_default();
        u_memory.read_latency = 64;
        u_memory.write_latency = 64;
        power_on();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);
        // The 64-row caches are filled with dirty rows first. Otherwise about a third of
        // the misses in the window would find a free way and write nothing back.
        prefill = LANE_ROWS == 32 ? 0 : UNIT_ROWS;
        if (prefill > 0) begin
            push_consecutive(0, prefill);
            wait_idle();
        end
        // Unique random ids over the whole id range, as in the throughput case of the design review
        push_batches(500, 0, 64, 0, 1, 0);
        polling = 1;
        fork
            poll_counters(core_release_cycle);
        join_none
        wait_source();
        wait_idle();
        polling = 0;
        while (read_serving != read_tickets) @(posedge clk);
        rate = polled_rate(prefill + 160, 320);
        $display("FIGURE cycles_per_row_random %.2f", rate);
        note($sformatf("%0d rows, %0d fetched, %0d write-backs", board.total_groups, board.total_fetches, board.total_writebacks));

        // Duplicates, hits and recurring rows on a small set, some of them with high id bits
        push_batches(120, 256, 32, 25, 3, 30);
        push_batches(60, 256, 32, 25, 3, 30, 32'hA000_0000);
        end_of_run();
    endtask

    task automatic test_duplicates();
        memory_shuffled(40, 30, 80);
        u_source.gap_percent = 10;
        power_on();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);
        // A small set of rows, so that most hints hit and rows recur while in flight
        push_batches(160, 96, 16, 50, 5, 50);
        // A flush in between keeps each row's updates between write-backs few
        // enough for the exact search
        wait_idle();
        flush();
        // Rows that share lane and set with the ones above and differ only in high tag bits
        push_batches(40, 96, 16, 30, 3, 30, 32'h8000_0000);
        push_batches(40, 96, 16, 30, 3, 30, 32'h0001_0000);
        push_batches(20, 96, 16, 30, 3, 30);
        wait_idle();

        // Duplicates whose sums cancel, tie, overflow or carry infinities, and
        // rows with large gradients in chosen partial sums of squares
        for (int i = 0; i < 120; i++) begin
            prepare_row(32'(40000 + i));
            crafter.duplicates(32'(40000 + i));
        end
        for (int i = 0; i < 48; i++) begin
            prepare_row(32'(41000 + i));
            crafter.sums_of_squares(32'(41000 + i), i / 4);
        end
        wait_idle();

        // Sums whose leading part cancels, so that they are normalized over every
        // distance, and infinite partial sums met by values of the other sign
        for (int i = 0; i < 8; i++) begin
            prepare_row(32'(42000 + i));
            crafter.far_cancellation(32'(42000 + i));
        end
        for (int i = 0; i < 128; i++) begin
            prepare_row(32'(43000 + i));
            crafter.infinity_chain(32'(43000 + i));
        end
        wait_idle();

        // The same id again right after its last duplicate, as where two batches meet
        for (int i = 0; i < 24; i++) begin
            bit [31:0] row;
            row = 32'(rng.range(0, 400));
            for (int n = rng.range(2, 4); n > 0; n--) push_row(row, rng.range(1, 2));
        end
        wait_idle();

        // Hits back to back in one lane at a time, which then sets the pace, and
        // in the last pass each row twice in a row
        for (int lane = 0; lane < 4; lane++) begin
            for (int pass = 0; pass < 3; pass++) begin
                for (int k = 0; k < 16; k++) begin
                    push_row(32'(1024 + lane + 4 * k));
                    if (pass == 2) push_row(32'(1024 + lane + 4 * k));
                end
            end
            wait_idle();
        end
        check_counters("after duplicates");
        note($sformatf("%0d rows, %0d fetched, %0d write-backs", board.total_groups, board.total_fetches, board.total_writebacks));
        end_of_run();
    endtask

    // Lane 0 gets rows 3S, 0, S, 2S, 3S, 4S (S = SET_STRIDE, so 96, 0, 32, 64, 96,
    // 128 with 32-row lanes), all in set 0, while the first 3S is still being fetched
    task automatic test_recurring();
        string chain;
        memory_default();
        u_memory.read_latency = 120;
        u_memory.write_latency = 40;
        power_on();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);
        chain = $sformatf("%0d, 0, %0d, %0d, %0d, %0d", 3 * SET_STRIDE, SET_STRIDE, 2 * SET_STRIDE, 3 * SET_STRIDE, 4 * SET_STRIDE);
        push_row(32'(3 * SET_STRIDE));
        push_row(0);
        push_row(32'(SET_STRIDE));
        push_row(32'(2 * SET_STRIDE));
        push_row(32'(3 * SET_STRIDE));
        push_row(32'(4 * SET_STRIDE));
        wait_idle();
        check_counters({"after ", chain});
        if (board.weight_fetches != 5) fail($sformatf("%0d fetches for %s, expected 5", board.weight_fetches, chain));
        if (board.writebacks != 1) fail($sformatf("%0d write-backs for %s, expected 1", board.writebacks, chain));

        // Longer chains in one set of each lane, with rows recurring several times while pinned
        for (int lane = 0; lane < 4; lane++) begin
            bit [31:0] set_base;
            set_base = 32'(lane) + 32'(4 * (lane + 1));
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
        check_counters("after the recurring chains");

        // With slow reads the four ways of one set stay pinned, so the hints
        // behind them fill the lane's queue, some of them for rows in flight
        u_memory.read_latency = 300;
        for (int lane = 0; lane < 4; lane++) begin
            for (int k = 0; k < 24; k++) begin
                int pick;
                pick = (k % 5 == 4) ? (k / 5) : k;
                push_row(32'(20 + lane + SET_STRIDE * pick));
            end
        end
        wait_idle();
        check_counters("after the hint queue filled");

        // Misses whose pointer names a pinned way, in every set: one to three
        // pinned ways ahead of the victim, which the miss must pass, or all four,
        // where it must wait
        u_memory.read_latency = 60;
        wait_idle();
        flush();
        wait_idle();
        run_cache_case("pinned_victims");

        // Round robin in every set of every lane: the first tag of a set is
        // evicted by a fifth tag although it hit just before
        if (LANE_ROWS == 64) begin
            wait_idle();
            flush();
            wait_idle();
            run_cache_case("round_robin");
        end
        end_of_run();
    endtask

    // Flush in traffic with slow writes, a row written back twice, then a table switch
    task automatic test_flush();
        bit [47:0] new_weights;
        bit [47:0] new_accums;
        bit [127:0] old_words[$];
        bit [31:0] status;
        memory_default();
        u_memory.read_latency = 40;
        u_memory.write_latency = 300;
        u_memory.write_jitter = 40;
        u_memory.reorder = 1;
        power_on();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);

        // Row 8 is cached and dirty when the flush comes
        push_consecutive(0, 48);
        wait_source();
        push_consecutive(48, 40);
        repeat (200) @(posedge clk);
        fork
            flush(1, 1);
            begin
                // Hints that arrive now wait for the flush, then miss
                push_row(8);
                push_row(12);
            end
        join
        // Row 8 recurs, is updated, and is evicted by the rest of set 2 of lane 0
        push_row(8);
        for (int k = 1; k <= 6; k++) push_row(8 + 32'(SET_STRIDE * k));
        push_row(8);
        wait_idle();

        // Rows of one set in every lane cycle through six ids, so that every miss
        // evicts, write-backs pile up to the table's limit and fetches wait for them
        for (int pass = 0; pass < 4; pass++) begin
            for (int k = 0; k < 6; k++) begin
                for (int lane = 0; lane < 4; lane++) push_row(32'(lane + 12 + SET_STRIDE * k));
            end
        end
        wait_idle();

        // Two requests while one flush is busy are merged
        push_consecutive(200, 40);
        wait_source();
        reg_write(CONTROL, 32'h1);
        reg_write(CONTROL, 32'h1);
        flush(1);
        wait_idle();
        flush();
        wait_idle();
        board.final_check("before the table switch");
        check_memory_quiet("before the table switch");

        // Table switch: the same rows must come from and go to the new tables
        for (int b = 0; b < 16; b++) old_words.push_back(memory.read(weight_address(WEIGHT_TABLE, 8) + 48'(16 * b)));
        old_words.push_back(memory.read(accum_address(ACCUM_TABLE, 8)));
        new_weights = 48'h0300_0000_0000;
        new_accums = 48'h0400_0000_0000;
        set_tables(new_weights, new_accums);
        read_status(status);
        if (status[1:0] != 2'b11) fail($sformatf("STATUS %08h after the table switch, expected IDLE and FLUSH_DONE", status));
        push_row(8);
        push_row(9, 2);
        push_row(40);
        wait_idle();
        flush();
        wait_idle();
        board.final_check("after the table switch");
        for (int b = 0; b < 16; b++) begin
            if (memory.read(weight_address(WEIGHT_TABLE, 8) + 48'(16 * b)) != old_words[b]) fail("row 8 of the old weight table changed after the switch");
        end
        if (memory.read(accum_address(ACCUM_TABLE, 8)) != old_words[16]) fail("row 8 of the old accumulator table changed after the switch");

        // Every way of every lane dirty and flushed, then filled again and
        // evicted by four other tags, with the slow writes above
        if (LANE_ROWS == 64) run_cache_case("capacity");
        end_of_run();
    endtask

    // Core reset alone in mid-traffic, register access around it, and flushes across it
    task automatic test_core_reset();
        longint start;
        longint released;
        bit [31:0] data;
        bit [31:0] status;
        int edges;
        memory_shuffled(60, 20, 90);
        u_memory.write_latency = 80;
        power_on();
        port_edge_check = 1;
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);
        set_parameters(32'h3D4CCCCD, 32'h358637BD);
        // Enough rows to fill the caches and evict
        push_consecutive(0, UNIT_ROWS + 92, 10, 3);

        // Mid-burst: two beats of a weight part written, reads open, every lane busy
        start = cycle;
        while (!(w_beats_in_burst == 2 && u_memory.reads.size() > 0 && board.total_writebacks > 8)) begin
            @(posedge clk);
            if (cycle - start > 40000) begin
                fail("no mid-burst moment found for the core reset");
                break;
            end
        end
        note($sformatf("core reset with %0d reads open, %0d rows in", u_memory.reads.size(), board.rows_in));
        assert_core_reset();
        // A register read during the reset waits for its end
        fork
            begin
                reg_read(RATE, data);
                if (data != 32'h3D4CCCCD) fail($sformatf("RATE reads %08h after a core reset, expected 3D4CCCCD", data));
                if (u_master.last_ar_cycle > core_reset_closed_cycle && u_master.last_ar_cycle < core_release_cycle) begin
                    fail("a register read was accepted during the core reset");
                end
            end
            begin
                repeat (100) @(posedge clk);
                release_core_reset();
            end
        join
        // The first beat is offered before the reset ends and taken on the first edge the unit is ready
        while (u_source.first_beat_cycle < 0) @(posedge clk);
        edges = int'(u_source.first_beat_cycle - u_source.reset_release_cycle) + 1;
        note($sformatf("first beat after the core reset taken on edge %0d after the release", edges));
        if (edges > 4) fail($sformatf("first beat after the core reset taken only on edge %0d", edges));
        wait_idle();
        check_counters("after the core reset");

        // A flush written during a core reset is held upto the reset ends
        push_consecutive(300, 60);
        repeat (400) @(posedge clk);
        assert_core_reset();
        fork
            flush(1);
            begin
                repeat (60) @(posedge clk);
                release_core_reset();
            end
        join
        if (u_master.last_done_cycle > core_reset_closed_cycle && u_master.last_done_cycle < core_release_cycle) begin
            fail("a flush request was accepted during the core reset");
        end
        wait_idle();

        // A pending flush survives a core reset and completes read_at once after it
        u_memory.write_latency = 300;
        push_consecutive(400, 80);
        wait_idle();
        reg_write(CONTROL, 32'h1);
        read_status(status);
        if (!status[3] || status[1]) fail($sformatf("STATUS %08h right after a flush request with dirty rows", status));
        @(posedge clk);
        assert_core_reset();
        repeat (50) @(posedge clk);
        release_core_reset();
        released = cycle;
        do begin
            read_status(status);
        end while (!status[1] && cycle - released < 200);
        if (!status[1] || status[3]) fail($sformatf("flush pending across the core reset: STATUS %08h read_at %0d cycles after the release", status, cycle - released));
        else if (cycle - released > 64) fail($sformatf("flush pending across the core reset took %0d cycles after the release", cycle - released));
        u_memory.write_latency = 80;

        // A register write taken just before a core reset completes, inside the map and outside
        for (int outside = 0; outside < 2; outside++) begin
            bit [7:0] address;
            address = outside != 0 ? 8'hC0 : RATE;
            fork
                reg_write(address, 32'h3D23D70A);
                begin
                    do @(posedge clk); while (!(u_master.write_active && u_master.aw_done && u_master.w_done));
                    assert_core_reset();
                    repeat (30) @(posedge clk);
                    release_core_reset();
                end
            join
        end
        expect_register(RATE, 32'h3D23D70A, "write taken before a core reset");

        // An AW taken just before a core reset, with its W waiting through the reset
        for (int outside = 0; outside < 2; outside++) begin
            bit [7:0] address;
            address = outside != 0 ? 8'hC8 : RATE;
            fork
                reg_write(address, 32'h3D4CCCCD, 4'hF, 0, 5);
                begin
                    do @(posedge clk); while (!(u_master.write_active && u_master.aw_done));
                    assert_core_reset();
                    repeat (30) @(posedge clk);
                    release_core_reset();
                end
            join
            if (u_master.last_w_cycle > core_reset_closed_cycle && u_master.last_w_cycle < core_release_cycle) begin
                fail("a register W was accepted during the core reset");
            end
        end
        expect_register(RATE, 32'h3D4CCCCD, "write whose W waited through a core reset");

        // A register read accepted just before a core reset completes, inside the map and outside
        u_master.rready_delay_max = 0;
        for (int outside = 0; outside < 2; outside++) begin
            bit [7:0] address;
            bit [31:0] expected;
            address = outside != 0 ? 8'hC4 : EPSILON;
            expected = outside != 0 ? 0 : 32'h358637BD;
            fork
                begin
                    reg_read(address, data);
                    if (data != expected) fail($sformatf("register %02h reads %08h across a core reset, expected %08h", address, data, expected));
                end
                begin
                    do @(posedge clk); while (!(ctrl_phase === 1 && s_axil_arvalid && s_axil_arready));
                    assert_core_reset();
                    repeat (30) @(posedge clk);
                    release_core_reset();
                end
            join
        end
        resets_in_access(0);

        // The first row after a core reset has duplicates, so its first beat's
        // partial sum must be found where the merge stage wrote it
        push_row(700, 3);
        push_consecutive(0, 40);
        end_of_run();
    endtask

    // One-cycle control resets from idle with RATE and EPSILON at their reset values
    task automatic control_reset_pulses();
        bit [31:0] status;
        bit completed;
        int timeout;

        // The master gives up early and a long control reset ends each case, so
        // that a port left waiting by one case cannot hold up the next
        timeout = u_master.timeout;
        u_master.timeout = 64;

        // Write cut after its AW
        fork
            reg_write_raw(EPSILON, 32'h3089705F, completed, 4'hF, 0, 1000);
            begin
                repeat (64) begin
                    u_master.phase_edge();
                    if (s_axil_awvalid && s_axil_awready) break;
                end
                repeat (3) u_master.phase_edge();
                control_reset_pulse();
            end
        join
        expect_no_response(5, "after a one-cycle control reset that cut a write");
        reg_write(RATE, 32'h3BFE0964);
        expect_register(EPSILON, EPSILON_RESET, "after a one-cycle control reset that cut a write to EPSILON");
        expect_register(RATE, 32'h3BFE0964, "after a one-cycle control reset that cut a write to EPSILON");
        long_control_reset();

        // FLUSH_DONE set when the reset comes
        flush();
        read_status(status);
        if (status != (IDLE | FLUSH_DONE)) fail($sformatf("STATUS %08h before a one-cycle control reset, expected %08h", status, IDLE | FLUSH_DONE));
        control_reset_pulse();
        expect_no_response(5, "after a one-cycle control reset from idle");
        read_status(status);
        if (status != IDLE) fail($sformatf("STATUS %08h after a one-cycle control reset from idle, expected %08h", status, IDLE));
        long_control_reset();

        // B waiting when the reset comes
        u_master.bready_delay_min = 1000;
        u_master.bready_delay_max = 1000;
        fork
            reg_write_raw(EPSILON, 32'h33D6BF95, completed);
            begin
                repeat (64) begin
                    u_master.phase_edge();
                    if (s_axil_bvalid === 1) break;
                end
                repeat (2) u_master.phase_edge();
                control_reset_pulse();
            end
        join
        u_master.bready_delay_min = 0;
        u_master.bready_delay_max = 0;
        expect_no_response(8, "after a one-cycle control reset that dropped a waiting B");
        shadow[EPSILON] = 32'h33D6BF95;
        board.new_parameters(shadow[RATE], shadow[EPSILON], cycle);
        expect_register(EPSILON, 32'h33D6BF95, "after a one-cycle control reset that dropped a waiting B");
        reg_write(EPSILON, EPSILON_RESET);
        expect_register(EPSILON, EPSILON_RESET, "after a one-cycle control reset that dropped a waiting B");
        long_control_reset();

        u_master.timeout = timeout;
        note("three one-cycle control resets from idle");
    endtask

    // clk_ctrl edges since power-on, and the edge of the first handshake of each
    // request channel since a test last cleared it
    longint control_edges = 0;
    longint first_aw_edge = 0;
    longint first_w_edge = 0;
    longint first_ar_edge = 0;
    always @(posedge clk) begin
        if (ctrl_phase === 1) begin
            control_edges <= control_edges + 1;
            if (first_aw_edge == 0 && s_axil_awvalid === 1 && s_axil_awready === 1) first_aw_edge <= control_edges;
            if (first_w_edge == 0 && s_axil_wvalid === 1 && s_axil_wready === 1) first_w_edge <= control_edges;
            if (first_ar_edge == 0 && s_axil_arvalid === 1 && s_axil_arready === 1) first_ar_edge <= control_edges;
        end
    end

    // Called between the rise of ctrl_rst_n and the next clk_ctrl edge, whose
    // number it returns
    function automatic longint clear_first_edges();
        first_aw_edge = 0;
        first_w_edge = 0;
        first_ar_edge = 0;
        return control_edges;
    endfunction

    // A transfer raised at the first clk_ctrl edge after a reset, numbered
    // released, must be taken by the fourth
    function automatic void expect_taken(string channel, longint taken, longint released, string where,
                                         string reset_input = "ctrl_rst_n");
        if (taken <= released || taken > released + 3) begin
            fail($sformatf("%s: %s not taken by the fourth clk_ctrl edge after %s rose", where, channel, reset_input));
        end
    endfunction

    // The register must hold the value written, and the shadow takes what it holds
    task automatic expect_written(input bit [7:0] address, input bit [31:0] value, input string where);
        bit [31:0] seen;
        reg_read(address, seen);
        if (seen !== value) fail($sformatf("%s: register %02h reads %08h, written %08h", where, address, seen, value));
        shadow[address] = seen;
        board.new_parameters(shadow[RATE], shadow[EPSILON], cycle);
    endtask

    // Accesses raised at the first clk_ctrl edge after a one-cycle control reset,
    // with the bases written and the unit idle. Each transfer must be taken by the
    // fourth clk_ctrl edge after the rise and get its response.
    task automatic first_access_pulses();
        localparam bit [31:0] RATE_VALUE = 32'h3D0DC360;
        localparam bit [31:0] EPSILON_VALUE = 32'h3456BF95;
        bit [31:0] rate_before;
        bit [31:0] eps_before;
        bit [31:0] data;
        bit completed;
        int responses;
        longint released;
        int timeout;
        string where;

        rate_before = shadow[RATE];
        eps_before = shadow[EPSILON];
        timeout = u_master.timeout;
        u_master.timeout = 64;
        u_master.release_on_rise = 1;

        // Write with AW and W from the first edge
        where = "write of RATE at the first clk_ctrl edge after a one-cycle control reset";
        control_reset_pulse();
        released = clear_first_edges();
        reg_write_raw(RATE, RATE_VALUE, completed);
        expect_taken("AW", first_aw_edge, released, where);
        expect_taken("W", first_w_edge, released, where);
        if (!completed) fail($sformatf("%s: no B response", where));
        expect_written(RATE, RATE_VALUE, where);
        long_control_reset();
        reg_write(RATE, rate_before);

        // Read from the first edge
        where = "read of RATE at the first clk_ctrl edge after a one-cycle control reset";
        control_reset_pulse();
        released = clear_first_edges();
        reg_read_raw(RATE, data, completed);
        expect_taken("AR", first_ar_edge, released, where);
        if (!completed) fail($sformatf("%s: no R response", where));
        else if (data !== shadow[RATE]) fail($sformatf("%s: data %08h, expected %08h", where, data, shadow[RATE]));
        long_control_reset();

        // Port settled before the next pulse
        repeat (8) u_master.phase_edge();

        // AW from the first edge, its W three edges later, then a second write while the B is owed
        where = "writes of RATE and EPSILON from the first clk_ctrl edge after a one-cycle control reset";
        control_reset_pulse();
        released = clear_first_edges();
        u_master.write_behind('{RATE, EPSILON}, '{RATE_VALUE, EPSILON_VALUE}, 3, responses);
        expect_taken("AW of RATE", first_aw_edge, released, where);
        if (responses != 2) fail($sformatf("%s: %0d of 2 B responses", where, responses));
        expect_written(RATE, RATE_VALUE, where);
        expect_written(EPSILON, EPSILON_VALUE, where);
        long_control_reset();

        // Ordinary writes set both registers and the shadow again, because a write
        // that a case left open may still land in the control reset
        u_master.release_on_rise = 0;
        u_master.timeout = timeout;
        reg_write(RATE, rate_before);
        reg_write(EPSILON, eps_before);
        note("three accesses at the first clk_ctrl edge after one-cycle control resets");
    endtask

    // Power-on reset, with both resets held for 32 clk cycles from the start of the
    // run or from the next edge. Each is released half a cycle after an edge,
    // ctrl_rst_n control_lead cycles before rst_n, after it where negative, or both
    // together at 0. Returns before the clk edge that follows the later release.
    task automatic power_on_ordered(input int control_lead);
        bit edge_check;

        // Edge checks are off across the assertion, since the port's outputs fall at once
        edge_check = port_edge_check;
        port_edge_check = 0;
        if (cycle > 0) begin
            @(posedge clk);
            #(period_ns * 0.3);
            rst_n = 0;
            ctrl_rst_n = 0;
        end
        board.core_reset();
        reset_shadow();
        @(posedge clk);
        port_edge_check = edge_check;
        repeat (31) @(posedge clk);

        // Release in the given order
        #(period_ns * 0.5);
        if (control_lead >= 0) begin
            ctrl_rst_n = 1;
            control_release_cycle = cycle + 1;
        end
        if (control_lead <= 0) begin
            rst_n = 1;
            core_release_cycle = cycle + 1;
        end
        if (control_lead == 0) return;
        repeat (control_lead > 0 ? control_lead : -control_lead) @(posedge clk);
        #(period_ns * 0.5);
        if (control_lead > 0) begin
            rst_n = 1;
            core_release_cycle = cycle + 1;
        end else begin
            ctrl_rst_n = 1;
            control_release_cycle = cycle + 1;
        end
    endtask

    // A write and a read of RATE offered at the first clk_ctrl edge after power-on,
    // with the resets released together and either one a cycle or two ahead, so
    // that the later one rises in both phases of clk_ctrl. Every transfer must be
    // taken by the fourth clk_ctrl edge after the later release and answered, and
    // RATE must then hold the value written.
    task automatic power_on_first_accesses();
        localparam int CONTROL_LEADS[5] = '{0, 2, -2, 1, -1};
        localparam bit [31:0] RATE_VALUES[5] = '{32'h3CEADF72, 32'h3E620296, 32'h3D1BA5E3, 32'h3D8F1A2B, 32'h3C9A6E41};
        bit [31:0] data;
        bit [31:0] expected;
        bit write_completed;
        bit read_completed;
        bit edge_check;
        longint released;
        int lead;
        int cycles;
        int timeout;
        string unit;
        string order;
        string later_reset;
        string where;

        timeout = u_master.timeout;
        u_master.timeout = 64;
        u_master.release_on_rise = 1;
        edge_check = port_edge_check;
        port_edge_check = 1;

        foreach (CONTROL_LEADS[i]) begin
            lead = CONTROL_LEADS[i];
            cycles = lead > 0 ? lead : -lead;
            unit = "clk cycle";
            if (cycles > 1) unit = "clk cycles";
            if (lead == 0) begin
                order = "both resets released together";
                later_reset = "both resets";
            end else if (lead > 0) begin
                order = $sformatf("ctrl_rst_n released %0d %s before rst_n", cycles, unit);
                later_reset = "rst_n";
            end else begin
                order = $sformatf("rst_n released %0d %s before ctrl_rst_n", cycles, unit);
                later_reset = "ctrl_rst_n";
            end
            where = $sformatf("write and read of RATE at the first clk_ctrl edge after power-on, %s", order);

            // The master takes its requests while both resets hold it
            fork
                begin
                    power_on_ordered(lead);
                    released = clear_first_edges();
                end
                begin
                    wait (rst_n === 0 && ctrl_rst_n === 0);
                    reg_write_raw(RATE, RATE_VALUES[i], write_completed);
                end
                begin
                    wait (rst_n === 0 && ctrl_rst_n === 0);
                    reg_read_raw(RATE, data, read_completed);
                end
            join

            expect_taken("AW", first_aw_edge, released, where, later_reset);
            expect_taken("W", first_w_edge, released, where, later_reset);
            expect_taken("AR", first_ar_edge, released, where, later_reset);
            if (!write_completed && !read_completed) begin
                fail($sformatf("%s: no B response to the write and no R response to the read", where));
            end else if (!write_completed) begin
                fail($sformatf("%s: no B response to the write", where));
            end else if (!read_completed) begin
                fail($sformatf("%s: no R response to the read", where));
            end
            if (read_completed) begin
                // The read sees the write only if its AR came after both handshakes
                expected = first_aw_edge != 0 && first_w_edge != 0 && u_master.last_ar_cycle > u_master.last_done_cycle
                           ? RATE_VALUES[i] : RATE_RESET;
                if (data !== expected) fail($sformatf("%s: the read returns %08h, expected %08h", where, data, expected));
            end
            expect_written(RATE, RATE_VALUES[i], where);
            if (first_aw_edge != 0 && first_w_edge != 0 && first_ar_edge != 0) begin
                note($sformatf("%s: AW, W and AR taken at clk_ctrl edges %0d, %0d and %0d after the release", order,
                               first_aw_edge - released + 1, first_w_edge - released + 1, first_ar_edge - released + 1));
            end
        end

        port_edge_check = edge_check;
        u_master.release_on_rise = 0;
        u_master.timeout = timeout;
        note($sformatf("write and read of RATE at the first clk_ctrl edge after %0d power-on resets", $size(CONTROL_LEADS)));
    endtask

    task automatic long_control_reset();
        @(posedge clk);
        assert_control_reset();
        repeat (10) @(posedge clk);
        release_control_reset();
    endtask

    // Control reset alone in mid-traffic
    task automatic test_control_reset();
        bit [31:0] data;
        bit [31:0] status;
        bit completed;
        int taken_before;
        longint requested;
        int bursts_before;
        power_on_first_accesses();
        memory_shuffled(50, 10, 90);
        power_on();
        port_edge_check = 1;
        control_reset_pulses();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);
        first_access_pulses();
        set_parameters(32'h3D4CCCCD, 32'h358637BD);

        // ERROR and FLUSH_DONE set, so that the reset has something to clear
        u_memory.r_error_percent = 2;
        push_consecutive(0, 60);
        wait_idle();
        u_memory.r_error_percent = 0;
        flush();
        read_status(status);
        if (status[2:1] != 2'b11) fail($sformatf("STATUS %08h before the control reset, expected ERROR and FLUSH_DONE", status));

        // Reset while a register read outside the map waits for its R and the core
        // is busy with dirty rows; the first read after the reset gets OKAY
        push_consecutive(60, 200);
        while (board.rows_in < 60 + 60) @(posedge clk);
        fork
            begin
                reg_read_raw(8'hFC, data, completed);
                if (completed) fail("a register read survived a control reset that came before its R transfer");
            end
            begin
                u_master.rready_delay_max = 0;
                do @(posedge clk); while (!(ctrl_phase === 1 && s_axil_arvalid && s_axil_arready));
                assert_control_reset();
            end
        join
        taken_before = u_source.beats_taken;
        repeat (80) @(posedge clk);
        if (u_source.beats_taken == taken_before) fail("the core took no gradient beats during the control reset");
        release_control_reset();

        // The first access after the reset
        reg_read(RATE, data);
        if (data != 32'h3D4CCCCD) fail($sformatf("RATE reads %08h after the control reset", data));
        note($sformatf("first register read after the control reset taken %0d cycles after the release",
                       u_master.last_ar_cycle - control_release_cycle));
        expect_register(EPSILON, 32'h358637BD, "after the control reset");
        expect_register(WEIGHT_BASE_LO, WEIGHT_TABLE[31:0], "after the control reset");
        expect_register(WEIGHT_BASE_HI, {16'b0, WEIGHT_TABLE[47:32]}, "after the control reset");
        expect_register(ACCUM_BASE_LO, ACCUM_TABLE[31:0], "after the control reset");
        expect_register(ACCUM_BASE_HI, {16'b0, ACCUM_TABLE[47:32]}, "after the control reset");
        reg_write(8'hFC, 32'hFFFFFFFF);
        expect_register(8'hFC, 0, "after the control reset");
        read_status(status);
        if (status[3:1] != 0) fail($sformatf("STATUS %08h after the control reset, expected FLUSH_DONE, ERROR and FLUSH_BUSY clear", status));
        wait_idle();
        check_counters("after the control reset");

        // A flush that the core has started runs to its end through a control reset
        push_consecutive(300, 80);
        wait_idle();
        u_memory.write_latency = 200;
        bursts_before = u_monitor.write_bursts;
        reg_write(CONTROL, 32'h1);
        requested = u_master.last_done_cycle;
        while (u_monitor.write_bursts < bursts_before + 8) @(posedge clk);
        assert_control_reset();
        push_consecutive(500, 40);
        repeat (60) @(posedge clk);
        release_control_reset();
        read_status(status);
        if (status[3:1] != 0) fail($sformatf("STATUS %08h after a control reset during a flush", status));
        wait_idle();
        board.flush_done(requested);
        read_status(status);
        if (status[1]) fail("FLUSH_DONE set by a flush whose request a control reset cleared");
        u_memory.write_latency = 50;
        resets_in_access(1);
        end_of_run();
    endtask

    // Counters with events on both phases of ctrl_phase
    task automatic test_counters();
        bit [31:0] value;
        longint cleared;
        memory_default();
        power_on();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);

        // One row per set of every lane (SET_STRIDE rows), alternating the phase of each row's last beat
        for (int i = 0; i < SET_STRIDE; i++) push_row(32'(i), 1, i % 2);
        wait_idle();
        check_counters($sformatf("%0d misses", SET_STRIDE));
        if (board.rows_updated != SET_STRIDE || board.weight_fetches != SET_STRIDE) fail($sformatf("the first %0d rows did not all miss", SET_STRIDE));
        for (int i = 0; i < SET_STRIDE; i++) push_row(32'(i), 1, (i + 1) % 2);
        wait_idle();
        check_counters($sformatf("%0d hits", SET_STRIDE));
        if (board.weight_fetches != SET_STRIDE) fail($sformatf("%0d fetches after %0d rows hit, expected %0d", board.weight_fetches, SET_STRIDE, SET_STRIDE));

        // Set 0 of lane 0 fills and one row is evicted
        push_row(32'(SET_STRIDE));
        push_row(32'(2 * SET_STRIDE), 1, 1);
        push_row(32'(3 * SET_STRIDE));
        push_row(32'(4 * SET_STRIDE), 1, 1);
        wait_idle();
        check_counters("one eviction");
        if (board.writebacks != 1) fail($sformatf("%0d write-backs after one eviction", board.writebacks));
        flush();
        wait_idle();
        check_counters("after a flush");
        if (board.writebacks != SET_STRIDE + 4) fail($sformatf("%0d write-backs after the flush, expected %0d", board.writebacks, SET_STRIDE + 4));

        // Nothing is cached after a flush, so rows that were cached miss
        for (int i = 0; i < 8; i++) push_row(32'(i), 1, i % 2);
        wait_idle();
        check_counters("after a flush, rows that were cached");
        if (board.weight_fetches != SET_STRIDE + 12) begin
            fail($sformatf("%0d fetches after a flush and 8 rows that were cached, expected %0d", board.weight_fetches, SET_STRIDE + 12));
        end

        // A clear while idle zeroes every counter once, and later events count again
        reg_write(CONTROL, 32'h2);
        board.clear_counts();
        check_counters("after a clear");
        for (int i = 0; i < 10; i++) push_row(32'(200 + i), 1, i % 2);
        wait_idle();
        check_counters("10 rows after a clear");

        // A row paused after half its beats is held, so the unit is not idle
        begin
            int taken;
            bit [31:0] status;
            taken = u_source.beats_taken;
            push_row(250);
            stream.beats[stream.beats.size() - 8].delay = 200;
            while (u_source.beats_taken < taken + 8) @(posedge clk);
            repeat (20) @(posedge clk);
            read_status(status);
            if (status[0]) fail("STATUS.IDLE reads 1 while half a row is in the unit");
            wait_idle();
            check_counters("after a paused row");
        end

        // Counters polled in traffic, then a clear in traffic
        push_consecutive(300, 120, 20, 2);
        polling = 1;
        fork
            poll_counters(u_master.last_done_cycle);
        join_none
        while (board.rows_in < 10 + 60) @(posedge clk);
        polling = 0;
        while (read_serving != read_tickets) @(posedge clk);
        reg_write(CONTROL, 32'h2);
        cleared = u_master.last_done_cycle;
        // Rows taken from two cycles after the clear on must all be counted
        repeat (200) @(posedge clk);
        reg_read(ROWS_IN, value);
        if (value < 32'(count_between(board.row_in_cycles, cleared + 2, u_master.last_ar_cycle - 2))
            || value > 32'(count_between(board.row_in_cycles, cleared, u_master.last_ar_cycle))) begin
            fail($sformatf("ROWS_IN reads %0d at cycle %0d after a clear read_at %0d", value, u_master.last_ar_cycle, cleared));
        end
        wait_idle();
        reg_read(ROWS_IN, value);
        if (value < 32'(count_between(board.row_in_cycles, cleared + 2, cycle)) || value > 32'(count_between(board.row_in_cycles, cleared, cycle))) begin
            fail($sformatf("ROWS_IN reads %0d after a clear in traffic, expected %0d", value, count_between(board.row_in_cycles, cleared, cycle)));
        end
        // Which events of rows in flight fell before the clear is free, so the
        // rest of the run counts on from the values read now
        board.clear_counts();
        board.rows_in = value;
        reg_read(ROWS_UPDATED, value);
        board.rows_updated = value;
        reg_read(MISSES, value);
        board.weight_fetches = value;
        board.accum_fetches = value;
        reg_read(WRITEBACKS, value);
        board.writebacks = value;
        reg_read(HITS, value);
        board.hits_adjust = int'(value) - (board.rows_updated - board.weight_fetches);
        push_consecutive(600, 20);

        // A working set of 256 rows, twice over, from empty caches: it fits
        // 64-row lanes, which miss only in the first pass, and overflows
        // 32-row lanes, which miss in both
        wait_idle();
        flush();
        wait_idle();
        run_cache_case("working_set");
        end_of_run();
    endtask

    task automatic test_registers();
        bit [31:0] data;
        bit [31:0] status;
        bit [31:0] rate_before;
        bit [31:0] seen;
        longint write_done;
        longint read_at;
        memory_default();
        // Control domain out of reset first; a register read waits for the core
        fork
            power_on(100);
            begin
                repeat (40) @(posedge clk);
                reg_read(RATE, data);
                if (u_master.last_ar_cycle < core_release_cycle) fail("register read accepted while the core was in reset");
                if (data != RATE_RESET) fail($sformatf("RATE reads %08h after power-on", data));
            end
        join

        // Reset values; STATUS shows IDLE once the core is out of reset
        expect_register(STATUS, IDLE, "reset value");
        expect_register(CONTROL, 0, "reset value");
        expect_register(RATE, RATE_RESET, "reset value");
        expect_register(EPSILON, EPSILON_RESET, "reset value");
        for (bit [7:0] address = WEIGHT_BASE_LO; address <= AXI_ERRORS; address += 4) expect_register(address, 0, "reset value");
        // Outside the map: zero data with SLVERR, which the master checks on every access
        for (int address = MAP_END; address <= 8'hFC; address += 4) expect_register(8'(address), 0, "outside the map");

        // All ones into both bases
        reg_write(WEIGHT_BASE_LO, 32'hFFFFFFFF);
        reg_write(WEIGHT_BASE_HI, 32'hFFFFFFFF);
        reg_write(ACCUM_BASE_LO, 32'hFFFFFFFF);
        reg_write(ACCUM_BASE_HI, 32'hFFFFFFFF);
        expect_register(WEIGHT_BASE_LO, 32'hFFFFFF00, "all ones");
        expect_register(WEIGHT_BASE_HI, 32'h0000FFFF, "all ones");
        expect_register(ACCUM_BASE_LO, 32'hFFFFFFF0, "all ones");
        expect_register(ACCUM_BASE_HI, 32'h0000FFFF, "all ones");

        // Every strobe pattern, on every read-write register
        for (int strobes = 0; strobes < 16; strobes++) begin
            foreach (shadow[address]) begin
                data = rng.next();
                reg_write(address, data, 4'(strobes));
                expect_register(address, shadow[address], $sformatf("strobes %b", 4'(strobes)));
            end
        end

        // Address bits 1:0 are ignored
        reg_write(RATE | 8'h3, 32'h3F800000);
        expect_register(RATE | 8'h1, 32'h3F800000, "address bits 1:0");
        expect_register(RATE, 32'h3F800000, "address bits 1:0");
        reg_write(MAP_END | 8'h3, 32'hFFFFFFFF);
        reg_write(AXI_ERRORS | 8'h3, 32'hFFFFFFFF);
        expect_register(MAP_END | 8'h1, 0, "address bits 1:0 outside the map");
        expect_register(AXI_ERRORS | 8'h3, 0, "address bits 1:0 of the last register");
        expect_register(8'hFF, 0, "address bits 1:0 outside the map");

        // Writes outside the map (SLVERR) and to read-only registers (OKAY) change nothing
        for (int address = 8'h20; address <= 8'hFC; address += 4) reg_write(8'(address), 32'hFFFFFFFF);
        reg_write(CONTROL, 32'hFFFFFFFC);
        reg_write(STATUS, 32'hFFFFFFFB);
        foreach (shadow[address]) expect_register(address, shadow[address], "after writes elsewhere");
        for (int address = 8'h20; address <= 8'hFC; address += 4) expect_register(8'(address), 0, "read-only or unmapped after a write");
        expect_register(STATUS, IDLE, "after writes elsewhere");
        expect_register(CONTROL, 0, "CONTROL");

        // AW and W in either order
        reg_write(EPSILON, 32'h11223344, 4'hF, 3, 0);
        expect_register(EPSILON, 32'h11223344, "W before AW");
        reg_write(EPSILON, 32'h55667788, 4'hF, 0, 4);
        expect_register(EPSILON, 32'h55667788, "AW before W");
        u_master.bready_delay_max = 5;
        u_master.rready_delay_max = 5;
        for (int i = 0; i < 6; i++) begin
            data = rng.next();
            reg_write(RATE, data, 4'hF, rng.range(0, 2), rng.range(0, 2));
            expect_register(RATE, data, "with slow ready");
        end
        u_master.bready_delay_max = 0;
        u_master.rready_delay_max = 0;

        // A write and a read on the same edge: the read returns the value from before
        for (int offset = -1; offset <= 2; offset++) begin
            rate_before = shadow[RATE];
            data = rng.next();
            fork
                reg_write(RATE, data, 4'hF, offset > 0 ? offset : 0, offset > 0 ? offset : 0);
                begin
                    if (offset < 0) u_master.phase_edge();
                    reg_read(RATE, seen);
                end
            join
            write_done = u_master.last_done_cycle;
            read_at = u_master.last_ar_cycle;
            if (read_at <= write_done && seen != rate_before) begin
                fail($sformatf("read with its AR %0d cycles before or on the write's edge returns %08h, expected %08h",
                               write_done - read_at, seen, rate_before));
            end
            if (read_at > write_done && seen != data) begin
                fail($sformatf("read with its AR after the write returns %08h, expected %08h", seen, data));
            end
            if (offset == 0 && read_at != write_done) note("write and read did not meet on one edge");
        end

        // Responses held back by ready, at both ends of the map and outside it
        begin
            bit [7:0] addresses[9];
            addresses = '{STATUS, CONTROL, RATE, AXI_ERRORS, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC};
            u_master.bready_delay_min = 6;
            u_master.bready_delay_max = 6;
            u_master.rready_delay_min = 6;
            u_master.rready_delay_max = 6;
            foreach (addresses[i]) begin
                data = addresses[i] == STATUS || addresses[i] == CONTROL ? 0 : rng.next();
                reg_write(addresses[i], data);
                if (u_master.b_stalls < 4) fail($sformatf("B of the write to %02h waited %0d edges for its ready", addresses[i], u_master.b_stalls));
                reg_read(addresses[i], seen);
                if (u_master.r_stalls < 4) fail($sformatf("R of the read of %02h waited %0d edges for its ready", addresses[i], u_master.r_stalls));
                if (seen !== quiet_value(addresses[i])) begin
                    fail($sformatf("register %02h reads %08h with a slow ready, expected %08h", addresses[i], seen, quiet_value(addresses[i])));
                end
            end
            u_master.bready_delay_min = 0;
            u_master.bready_delay_max = 0;
            u_master.rready_delay_min = 0;
            u_master.rready_delay_max = 0;
        end

        // Each write's response follows its own AW, in every order of AW and W,
        // with a read of the other kind started together and idle address buses
        // pointing at the other kind
        begin
            bit [7:0] writes[8];
            bit [7:0] reads[8];
            int aw_delays[3];
            int w_delays[3];
            string orders[3];
            writes = '{8'h38, RATE, 8'hFC, EPSILON, 8'h3C, AXI_ERRORS, 8'h80, ACCUM_BASE_LO};
            reads = '{RATE, 8'hFC, CONTROL, 8'h38, STATUS, 8'h44, EPSILON, 8'hC0};
            aw_delays = '{0, 3, 0};
            w_delays = '{3, 0, 0};
            orders = '{"AW before W", "AW after W", "AW with W"};
            u_master.swap_idle_addresses = 1;
            u_master.bready_delay_max = 3;
            u_master.rready_delay_max = 3;
            for (int order = 0; order < 3; order++) begin
                foreach (writes[i]) begin
                    write_and_read(writes[i], rng.next(), 4'hF, aw_delays[order], w_delays[order], reads[i], i % 2, orders[order]);
                    if (order == 0 && u_master.last_aw_cycle >= u_master.last_w_cycle
                        || order == 1 && u_master.last_aw_cycle <= u_master.last_w_cycle
                        || order == 2 && u_master.last_aw_cycle != u_master.last_w_cycle) begin
                        fail($sformatf("write to %02h: %s not reached (AW at %0d, W at %0d)", writes[i], orders[order],
                                       u_master.last_aw_cycle, u_master.last_w_cycle));
                    end
                    expect_register(writes[i], quiet_value(writes[i]), orders[order]);
                end
            end
            u_master.bready_delay_max = 0;
            u_master.rready_delay_max = 0;
            expect_quiet_registers("after writes in every order");
        end

        // A write and a read on one edge, one inside the map and one outside
        begin
            bit [7:0] writes[5];
            bit [7:0] reads[5];
            int met;
            writes = '{8'h40, RATE, 8'hFC, EPSILON, 8'h3C};
            reads = '{RATE, 8'h80, CONTROL, 8'h38, 8'hF8};
            foreach (writes[i]) begin
                met = 0;
                for (int offset = -1; offset <= 2; offset++) begin
                    write_and_read(writes[i], rng.next(), 4'hF, offset > 0 ? offset : 0, offset > 0 ? offset : 0, reads[i],
                                   offset < 0 ? 1 : 0, "write and read on one edge");
                    if (u_master.last_ar_cycle == u_master.last_done_cycle) met++;
                end
                if (met == 0) fail($sformatf("the write to %02h and the read of %02h never met on one edge", writes[i], reads[i]));
            end
            expect_quiet_registers("after writes and reads on one edge");
        end

        // Random writes and reads over the whole address space. Writes to CONTROL
        // keep bits 1:0 low, since a flush or a clear would change STATUS.
        u_master.bready_delay_max = 4;
        u_master.rready_delay_max = 4;
        for (int i = 0; i < 48; i++) begin
            bit [7:0] write_address;
            bit [7:0] read_address;
            write_address = 8'(rng.chance(50) ? rng.range(0, MAP_END - 1) : rng.range(MAP_END, 8'hFF));
            read_address = 8'(rng.chance(50) ? rng.range(0, MAP_END - 1) : rng.range(MAP_END, 8'hFF));
            data = rng.next();
            if (write_address[7:2] == CONTROL[7:2]) data[1:0] = 0;
            write_and_read(write_address, data, 4'(rng.next()), rng.range(0, 3), rng.range(0, 3), read_address, rng.range(0, 2),
                           "random access");
        end
        u_master.swap_idle_addresses = 0;
        u_master.bready_delay_max = 0;
        u_master.rready_delay_max = 0;
        expect_quiet_registers("after random accesses");

        // In test mode ctrl_phase is held high, and the register port follows clk
        @(posedge clk);
        #(period_ns * 0.3);
        test_mode = 1;
        repeat (4) @(posedge clk);
        for (int i = 0; i < 16; i++) begin
            @(posedge clk);
            if (ctrl_phase !== 1) fail($sformatf("ctrl_phase is %b in test mode", ctrl_phase));
        end
        expect_register(RATE, shadow[RATE], "in test mode");
        @(posedge clk);
        #(period_ns * 0.3);
        test_mode = 0;
        repeat (8) @(posedge clk);

        // Power-on reset in mid-run returns every register to its reset value
        set_tables(48'h1234_5678_9A00, 48'h0FED_CBA9_8760);
        set_parameters(32'h3F000000, 32'h3A83126F);
        push_consecutive(0, 8);
        wait_idle();
        power_on();
        expect_register(RATE, RATE_RESET, "after power-on in mid-run");
        expect_register(EPSILON, EPSILON_RESET, "after power-on in mid-run");
        for (bit [7:0] address = WEIGHT_BASE_LO; address <= AXI_ERRORS; address += 4) expect_register(address, 0, "after power-on in mid-run");
        expect_register(STATUS, IDLE, "after power-on in mid-run");
        board.new_tables(0, 0);
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);
        push_consecutive(0, 8);

        // With counters running and ERROR set, writes of all ones outside the map
        // neither clear a counter or ERROR nor request a flush
        u_memory.r_error_percent = 100;
        push_consecutive(100, 4);
        wait_idle();
        u_memory.r_error_percent = 0;
        for (int address = MAP_END; address <= 8'hFC; address += 4) reg_write(8'(address), 32'hFFFFFFFF);
        check_counters("after writes outside the map");
        if (board.error_responses == 0) fail("no error response was injected");
        expect_register(STATUS, IDLE | ERROR, "after writes outside the map");
        foreach (shadow[address]) expect_register(address, shadow[address], "after writes outside the map");
        expect_register(CONTROL, 0, "after writes outside the map");
        reg_write(STATUS, ERROR);
        expect_register(STATUS, IDLE, "ERROR cleared");
        end_of_run();
    endtask

    // Error responses are counted, flagged and otherwise used as OKAY
    task automatic test_errors();
        bit [31:0] status;
        memory_shuffled(40, 20, 90);
        u_memory.r_error_percent = 3;
        u_memory.b_error_percent = 10;
        power_on();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);
        push_batches(120, 512, 32, 20, 3, 20);
        wait_idle();
        check_counters("with error responses");
        if (board.error_responses == 0) fail("no error response was injected");
        read_status(status);
        if (!status[2]) fail($sformatf("STATUS %08h after error responses, ERROR clear", status));
        reg_write(STATUS, 32'h0);
        read_status(status);
        if (!status[2]) fail("ERROR cleared by writing 0");
        reg_write(STATUS, ERROR);
        read_status(status);
        if (status[2]) fail("ERROR not cleared by writing 1");

        u_memory.r_error_percent = 0;
        u_memory.b_error_percent = 0;
        push_batches(40, 512, 32, 20, 3, 20, 1024);
        wait_idle();
        read_status(status);
        if (status[2]) fail("ERROR set again without an error response");

        u_memory.b_error_percent = 50;
        push_consecutive(2000, 200);
        wait_idle();
        u_memory.b_error_percent = 0;
        read_status(status);
        if (!status[2]) fail("ERROR not set by a later error response");
        end_of_run();
    endtask

    // Rows with chosen accumulators and gradient kinds under one RATE and EPSILON
    task automatic special_batch(input bit [31:0] rate, input bit [31:0] eps, input bit [31:0] first);
        bit [31:0] accums[8];
        bit [31:0] row;
        accums = '{32'h00000000, 32'h80000000, 32'h00000007, 32'h7F800000, 32'hC0000000, 32'h7F7FFFFF, 32'h00800000, 32'h3F800000};
        wait_idle();
        set_parameters(rate, eps);
        for (int a = 0; a < 8; a++) begin
            for (int profile = 0; profile <= 4; profile++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    row = first + 32'(4 * (5 * a + profile) + lane);
                    memory.write(accum_address(board.accum_base, row), {memory.initial_word(accum_address(board.accum_base, row) >> 4)[127:32], accums[a]}, 16'hFFFF);
                    stream.profile = profile;
                    stream.push_group(row, 1, 0);
                end
            end
        end
    endtask

    // Steps over spread accumulators, rates and epsilons, one batch per setting
    task automatic test_precision();
        bit [31:0] rates[8];
        bit [31:0] epsilons[8];
        rates = '{32'h3C23D70A, 32'h3F800000, 32'h38D1B717, 32'h3F000000, 32'h40400000, 32'h358637BD, 32'h3DCCCCCD, 32'h42C80000};
        epsilons = '{32'h322BCC77, 32'h00000000, 32'h3C23D70A, 32'h0DA24260, 32'h3727C5AC, 32'h2B8CBCCC, 32'h00000000, 32'h3F800000};
        memory_default();
        acc_profile = 1;
        stream.profile = 1;
        power_on();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);
        for (int batch = 0; batch < 8; batch++) begin
            wait_idle();
            set_parameters(rates[batch], epsilons[batch]);
            for (int i = 0; i < 90; i++) push_row(32'(1000 * batch + 7 * i), rng.chance(20) ? 2 : 1);
        end
        wait_idle();

        // Steps of zero, infinity and NaN, and steps that overflow or flush
        special_batch(32'h00000000, 32'h322BCC77, 20000);
        special_batch(32'h3C23D70A, 32'h00000000, 20200);
        special_batch(32'h7F000000, 32'h00000000, 20400);
        special_batch(32'h00800000, 32'h322BCC77, 20600);
        special_batch(32'h3C23D70A, 32'h7F800000, 20800);
        special_batch(32'h3C23D70A, 32'hBF800000, 21000);
        special_batch(32'h3C23D70A, 32'h00000001, 21200);
        special_batch(32'h3F800000, 32'h807FFFFF, 21400);
        // An infinite RATE: infinite steps, and NaN where the divisor is infinite too
        special_batch(32'h7F800000, 32'h322BCC77, 21600);
        // A negative RATE: negative steps, whose sign comes from RATE alone
        special_batch(32'hBC23D70A, 32'h322BCC77, 21800);
        stream.profile = 1;

        // Weights against their own products, in every lane
        wait_idle();
        set_parameters(32'h3C23D70A, 32'h322BCC77);
        for (int i = 0; i < 64; i++) crafter.weights(32'(30000 + i), {1'b0, 8'(rng.range(120, 134)), 23'(rng.next())});
        // Products that round up to the smallest normal
        wait_idle();
        set_parameters(32'h2B800000, 32'h00000000);
        for (int i = 0; i < 16; i++) begin
            if (!crafter.min_normal(32'(31000 + i))) fail("bench: no accumulator found for a row of products at 2^-126");
        end

        // RATE changed in traffic: rows whose step starts 8 cycles after the response use the new value
        begin
            int groups;
            groups = board.total_groups;
            for (int i = 0; i < 60; i++) push_row(32'(9000 + 5 * i), 1);
            while (board.total_groups < groups + 20) @(posedge clk);
        end
        reg_write(RATE, 32'h3E800000);
        wait_idle();
        note($sformatf("most updates of one row between write-backs: %0d", board.largest_chain));
        end_of_run();
    endtask

    // Random back-pressure and latency on every channel, and gaps in the input
    task automatic test_stress();
        memory_shuffled(30, 150, 50);
        u_memory.r_gap_percent = 20;
        u_memory.aw_ready_percent = 40;
        u_memory.w_ready_percent = 60;
        u_source.gap_percent = 30;
        u_master.bready_delay_max = 3;
        u_master.rready_delay_max = 3;
        power_on();
        set_tables(WEIGHT_TABLE, ACCUM_TABLE);
        push_batches(140, 256, 32, 25, 4, 40);
        repeat (3000) @(posedge clk);
        flush(1);
        push_batches(60, 256, 32, 25, 4, 40);
        end_of_run();
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        // Each test draws from its own sequence, even under one +seed
        foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
        rng = new(64'(seed) * 64'd7919 + 64'd17);
        crafter = new(64'(seed) + 64'd404);
        board = new;
        memory.seed = 64'(seed) * 64'h1000193 + 64'h5EED;
        u_memory.restart(64'(seed) + 64'd101);
        stream.rng = new(64'(seed) + 64'd202);
        u_source.rng = new(64'(seed) + 64'd212);
        u_master.rng = new(64'(seed) + 64'd303);
        cycle = 0;
        errors = 0;
        read_tickets = 0;
        read_serving = 0;
        write_tickets = 0;
        write_serving = 0;
        polling = 0;
        core_release_cycle = 0;
        control_release_cycle = 0;
        last_memory_busy = 0;
        w_beats_in_burst = 0;
        acc_profile = 0;
        one_released_edges = 0;
        both_held_edges = 0;
        reset_shadow();

        check_vectors();
        // The 64-row unit's recurring and flush runs add the round-robin and capacity cases
        case (test_name)
            "recurring": cycle_limit = LANE_ROWS == 64 ? 90000 : 40000;
            "flush": cycle_limit = LANE_ROWS == 64 ? 80000 : 40000;
            "duplicates", "precision": cycle_limit = 90000;
            "counters": cycle_limit = 40000;
            "registers": cycle_limit = 30000;
            "core_reset", "stress": cycle_limit = 60000;
            "workload": cycle_limit = 600000;
            default: cycle_limit = 40000;
        endcase
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
        case (test_name)
            "workload": test_workload();
            "random": test_random();
            "duplicates": test_duplicates();
            "recurring": test_recurring();
            "flush": test_flush();
            "core_reset": test_core_reset();
            "control_reset": test_control_reset();
            "counters": test_counters();
            "registers": test_registers();
            "errors": test_errors();
            "precision": test_precision();
            "stress": test_stress();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        note($sformatf("test %s ran %0d cycles: %0d rows, %0d fetches, %0d write-backs", test_name, cycle,
                       board.total_groups, board.total_fetches, board.total_writebacks));
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
