// Register block on clk_ctrl behind the AXI4-Lite port.
// A write is done on the edge where the later of AW and W is taken, and a read
// returns the value at the edge of its AR transfer. RATE, EPSILON and the bases
// reset only at power-on. The flush request is raised toward the lanes only once
// no lane still reports an earlier flush done, then dropped when every lane
// reports this one done. An access whose word offset lies outside the map gets
// SLVERR; its response bit is taken with the address and held while the response
// waits, since no new address is accepted until then.
module eou_regs (
    input  logic        clk_ctrl,
    input  logic        ctrl_reset_n,
    input  logic        ctrl_valid_reset_n,
    input  logic        core_reset_ctrl_n,
    input  logic        config_reset_n,
    input  logic        scan_en,
    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    input  logic        idle,
    input  logic        flush_all_done,
    input  logic        flush_any_done,
    input  logic        error_seen,
    input  logic [31:0] rows_in,
    input  logic [31:0] rows_updated,
    input  logic [31:0] hits,
    input  logic [31:0] misses,
    input  logic [31:0] writebacks,
    input  logic [31:0] axi_errors,
    output logic [31:0] rate,
    output logic [31:0] epsilon,
    output logic [47:8] weight_base,
    output logic [47:4] accum_base,
    output logic        config_update,
    output logic        flush_request,
    output logic        clear_request
);

    localparam logic [31:0] RATE_RESET    = 32'h3C23D70A;
    localparam logic [31:0] EPSILON_RESET = 32'h322BCC77;

    localparam logic [5:0] STATUS         = 6'h00;
    localparam logic [5:0] CONTROL        = 6'h01;
    localparam logic [5:0] RATE           = 6'h02;
    localparam logic [5:0] EPSILON        = 6'h03;
    localparam logic [5:0] WEIGHT_BASE_LO = 6'h04;
    localparam logic [5:0] WEIGHT_BASE_HI = 6'h05;
    localparam logic [5:0] ACCUM_BASE_LO  = 6'h06;
    localparam logic [5:0] ACCUM_BASE_HI  = 6'h07;
    localparam logic [5:0] ROWS_IN        = 6'h08;
    localparam logic [5:0] ROWS_UPDATED   = 6'h09;
    localparam logic [5:0] HITS           = 6'h0A;
    localparam logic [5:0] MISSES         = 6'h0B;
    localparam logic [5:0] WRITEBACKS     = 6'h0C;
    localparam logic [5:0] AXI_ERRORS     = 6'h0D;

    // Both resets arrive here at clk_ctrl edges, since this block keeps registers
    // through either alone. Only the valids fall at once under the port's own reset.
    // The ready registers are set during a reset, so the readies rise at the edge
    // where the reset ends. After power-on the clocked synchronizers can read released
    // at the first clk_ctrl edge, so config_reset_n keeps the port closed until the
    // configuration registers and the response valids have left their reset.
    logic port_open;
    logic awready_q;
    logic wready_q;
    logic arready_q;
    logic bvalid_q;
    logic rvalid_q;

    assign port_open      = ctrl_reset_n && core_reset_ctrl_n && config_reset_n;
    assign s_axil_awready = awready_q && port_open;
    assign s_axil_wready  = wready_q && port_open;
    assign s_axil_arready = arready_q && port_open;
    assign s_axil_bvalid  = bvalid_q && ctrl_valid_reset_n;
    assign s_axil_rvalid  = rvalid_q && ctrl_valid_reset_n;
    // SLVERR for an access outside the map, OKAY otherwise
    logic write_error_q;
    logic read_error_q;

    assign s_axil_bresp   = {write_error_q, 1'b0};
    assign s_axil_rresp   = {read_error_q, 1'b0};

    // Address bits 1:0 are ignored
    logic unused_address;

    assign unused_address = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

    // Write channel: AW and W in either order
    logic        aw_held_q;
    logic        w_held_q;
    logic [5:0]  aw_address_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strobe_q;

    logic        aw_taken;
    logic        w_taken;
    logic        write;
    logic        aw_held_next;
    logic        w_held_next;
    logic        bvalid_next;
    logic [5:0]  write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;

    assign aw_taken      = s_axil_awvalid && s_axil_awready;
    assign w_taken       = s_axil_wvalid && s_axil_wready;
    assign write         = (aw_held_q || aw_taken) && (w_held_q || w_taken);
    assign aw_held_next  = (aw_held_q || aw_taken) && !write;
    assign w_held_next   = (w_held_q || w_taken) && !write;
    assign bvalid_next   = write || (bvalid_q && !s_axil_bready);
    assign write_address = aw_held_q ? aw_address_q : s_axil_awaddr[7:2];
    assign write_data    = w_held_q ? w_data_q : s_axil_wdata;
    assign write_strobe  = w_held_q ? w_strobe_q : s_axil_wstrb;

    always_ff @(posedge clk_ctrl) begin
        if (!ctrl_reset_n) begin
            aw_held_q <= 1'b0;
            w_held_q  <= 1'b0;
            bvalid_q  <= 1'b0;
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
        end else begin
            aw_held_q <= aw_held_next;
            w_held_q  <= w_held_next;
            bvalid_q  <= bvalid_next;
            awready_q <= !aw_held_next && !bvalid_next;
            wready_q  <= !w_held_next && !bvalid_next;
        end
    end

    always_ff @(posedge clk_ctrl) begin
        if (aw_taken) begin
            aw_address_q  <= s_axil_awaddr[7:2];
            write_error_q <= s_axil_awaddr[7:2] > AXI_ERRORS;
        end
        if (w_taken) begin
            w_data_q   <= s_axil_wdata;
            w_strobe_q <= s_axil_wstrb;
        end
    end

    // Write decode
    logic write_control;
    logic write_status;
    logic write_config;

    assign write_control = write && write_address == CONTROL && write_strobe[0];
    assign write_status  = write && write_address == STATUS && write_strobe[0];
    assign write_config  = write && write_address >= RATE && write_address <= ACCUM_BASE_HI;

    // Parameters and table bases, reset only at power-on
    logic config_clk;

    eou_clock_gate u_config_gate (
        .clk         (clk_ctrl),
        .enable      (write_config || !config_reset_n),
        .test_enable (scan_en),
        .clk_gated   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!config_reset_n) begin
            rate        <= RATE_RESET;
            epsilon     <= EPSILON_RESET;
            weight_base <= '0;
            accum_base  <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (write_strobe[b] && write_address == RATE) begin
                    rate[8*b +: 8] <= write_data[8*b +: 8];
                end
                if (write_strobe[b] && write_address == EPSILON) begin
                    epsilon[8*b +: 8] <= write_data[8*b +: 8];
                end
            end
            if (write_address == WEIGHT_BASE_LO) begin
                if (write_strobe[1]) begin
                    weight_base[15:8] <= write_data[15:8];
                end
                if (write_strobe[2]) begin
                    weight_base[23:16] <= write_data[23:16];
                end
                if (write_strobe[3]) begin
                    weight_base[31:24] <= write_data[31:24];
                end
            end
            if (write_address == WEIGHT_BASE_HI) begin
                if (write_strobe[0]) begin
                    weight_base[39:32] <= write_data[7:0];
                end
                if (write_strobe[1]) begin
                    weight_base[47:40] <= write_data[15:8];
                end
            end
            if (write_address == ACCUM_BASE_LO) begin
                if (write_strobe[0]) begin
                    accum_base[7:4] <= write_data[7:4];
                end
                if (write_strobe[1]) begin
                    accum_base[15:8] <= write_data[15:8];
                end
                if (write_strobe[2]) begin
                    accum_base[23:16] <= write_data[23:16];
                end
                if (write_strobe[3]) begin
                    accum_base[31:24] <= write_data[31:24];
                end
            end
            if (write_address == ACCUM_BASE_HI) begin
                if (write_strobe[0]) begin
                    accum_base[39:32] <= write_data[7:0];
                end
                if (write_strobe[1]) begin
                    accum_base[47:40] <= write_data[15:8];
                end
            end
        end
    end

    // The core copies the parameters in the clk cycles after a change
    always_ff @(posedge clk_ctrl) begin
        config_update <= write_config || !config_reset_n;
    end

    // Status, flush and counter clear
    logic flush_busy_q;
    logic flush_done_q;
    logic error_q;
    logic flush_complete;

    assign flush_complete = flush_busy_q && flush_request && flush_all_done;

    always_ff @(posedge clk_ctrl) begin
        if (!ctrl_reset_n) begin
            flush_busy_q  <= 1'b0;
            flush_request <= 1'b0;
            flush_done_q  <= 1'b0;
            error_q       <= 1'b0;
            clear_request <= 1'b0;
        end else begin
            if (flush_complete) begin
                flush_busy_q  <= 1'b0;
                flush_request <= 1'b0;
                flush_done_q  <= 1'b1;
            end else begin
                if (write_control && write_data[0] && !flush_busy_q) begin
                    flush_busy_q <= 1'b1;
                    flush_done_q <= 1'b0;
                end
                if (flush_busy_q && !flush_any_done) begin
                    flush_request <= 1'b1;
                end
            end
            if (error_seen) begin
                error_q <= 1'b1;
            end else if (write_status && write_data[2]) begin
                error_q <= 1'b0;
            end
            clear_request <= write_control && write_data[1];
        end
    end

    // Read channel
    logic        ar_taken;
    logic        rvalid_next;
    logic [31:0] read_value;
    logic        read_clk;

    assign ar_taken    = s_axil_arvalid && s_axil_arready;
    assign rvalid_next = ar_taken || (rvalid_q && !s_axil_rready);

    always_ff @(posedge clk_ctrl) begin
        if (!ctrl_reset_n) begin
            rvalid_q  <= 1'b0;
            arready_q <= 1'b1;
        end else begin
            rvalid_q  <= rvalid_next;
            arready_q <= !rvalid_next;
        end
    end

    always_comb begin
        case (s_axil_araddr[7:2])
            STATUS:         read_value = {28'd0, flush_busy_q, error_q, flush_done_q, idle};
            RATE:           read_value = rate;
            EPSILON:        read_value = epsilon;
            WEIGHT_BASE_LO: read_value = {weight_base[31:8], 8'd0};
            WEIGHT_BASE_HI: read_value = {16'd0, weight_base[47:32]};
            ACCUM_BASE_LO:  read_value = {accum_base[31:4], 4'd0};
            ACCUM_BASE_HI:  read_value = {16'd0, accum_base[47:32]};
            ROWS_IN:        read_value = rows_in;
            ROWS_UPDATED:   read_value = rows_updated;
            HITS:           read_value = hits;
            MISSES:         read_value = misses;
            WRITEBACKS:     read_value = writebacks;
            AXI_ERRORS:     read_value = axi_errors;
            default:        read_value = 32'd0;
        endcase
    end

    eou_clock_gate u_read_gate (
        .clk         (clk_ctrl),
        .enable      (ar_taken),
        .test_enable (scan_en),
        .clk_gated   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        s_axil_rdata <= read_value;
        read_error_q <= s_axil_araddr[7:2] > AXI_ERRORS;
    end

endmodule
