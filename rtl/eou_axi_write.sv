// Write side of the memory port.
// Write-burst requests of the four lanes are granted round-robin and turned into
// AW bursts. Each grant also enters the W order, a queue of lane and kind, and
// the head of that queue owns the W channel until its last beat, so whole bursts
// go out in AW order. The lane's ready is a register that promises room for one
// more beat in the W queue at the pins, whatever m_axi_wready does. A burst's
// first W beat is shown only after its AW has been on the pins for a cycle. B
// responses are captured at the pins and routed by BID through one register stage.
module eou_axi_write (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [47:8]  weight_base,
    input  logic [47:4]  accum_base,
    input  logic [3:0]   wr_req_valid,
    output logic [3:0]   wr_req_ready,
    input  logic [127:0] wr_req_row,
    input  logic [3:0]   wr_req_kind,
    input  logic [7:0]   wr_req_part,
    input  logic [3:0]   wr_valid,
    output logic [3:0]   wr_ready,
    input  logic [511:0] wr_data,
    input  logic [3:0]   wr_last,
    output logic [3:0]   wr_resp_valid,
    output logic [3:0]   wr_resp_kind,
    output logic [3:0]   m_axi_awid,
    output logic [47:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,
    output logic [2:0]   m_axi_awsize,
    output logic [1:0]   m_axi_awburst,
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [127:0] m_axi_wdata,
    output logic [15:0]  m_axi_wstrb,
    output logic         m_axi_wlast,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    input  logic [3:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    output logic         error,
    output logic         busy
);

    localparam int ORDER_DEPTH = 8;

    // Requests
    logic        allow;
    logic        pending;
    logic        taken;
    logic [1:0]  taken_lane;
    logic        taken_kind;
    logic        address_valid;
    logic [47:4] address;
    logic        address_kind;
    logic [1:0]  address_lane;

    eou_request_stage u_request (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .weight_base   (weight_base),
        .accum_base    (accum_base),
        .allow         (allow),
        .request_valid (wr_req_valid),
        .request_ready (wr_req_ready),
        .request_row   (wr_req_row),
        .request_kind  (wr_req_kind),
        .request_part  (wr_req_part),
        .pending       (pending),
        .taken         (taken),
        .taken_lane    (taken_lane),
        .taken_kind    (taken_kind),
        .out_valid     (address_valid),
        .out_address   (address),
        .out_kind      (address_kind),
        .out_lane      (address_lane)
    );

    // Bursts between the edge they are taken and their AW transfer
    logic       aw_valid;
    logic       aw_pop;
    logic [1:0] in_flight_q;
    logic [3:0] order_count_q;

    assign aw_pop = m_axi_awvalid && m_axi_awready;
    assign allow  = ({1'b0, in_flight_q} + 3'(pending) < 3'd3) && (order_count_q + 4'(pending) < 4'(ORDER_DEPTH));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight_q <= 2'd0;
        end else begin
            in_flight_q <= in_flight_q + 2'(taken) - 2'(aw_pop);
        end
    end

    // AW queue at the pins
    logic [46:0] aw_head;
    logic [1:0]  aw_occupancy_unused;

    eou_skid_queue #(
        .WIDTH         (47),
        .CONTROL_WIDTH (3)
    ) u_aw_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (address_valid),
        .push_data  ({address_kind, address_lane, address}),
        .pop        (aw_pop),
        .head_valid (aw_valid),
        .head_data  (aw_head),
        .occupancy  (aw_occupancy_unused)
    );

    assign m_axi_awvalid = aw_valid && rst_n;
    assign m_axi_awid    = {1'b0, aw_head[46:44]};
    assign m_axi_awaddr  = {aw_head[43:0], 4'h0};
    assign m_axi_awlen   = {6'd0, {2{!aw_head[46]}}};
    assign m_axi_awsize  = 3'b100;
    assign m_axi_awburst = 2'b01;

    // W order: kind and lane of every taken burst whose last beat has not yet entered the W queue
    logic [2:0]  order_entry [ORDER_DEPTH];
    logic [2:0]  order_read_q;
    logic [2:0]  order_write_q;
    logic        order_pop;
    logic        order_head_kind;
    logic [2:0]  order_read_next;
    logic [3:0]  order_count_next;
    logic [1:0]  order_lane_next;

    assign order_head_kind  = order_entry[order_read_q][2];
    assign order_read_next  = order_read_q + 3'(order_pop);
    assign order_count_next = order_count_q + 4'(taken) - 4'(order_pop);
    assign order_lane_next  = (taken && order_write_q == order_read_next) ? taken_lane : order_entry[order_read_next][1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_read_q  <= 3'd0;
            order_write_q <= 3'd0;
            order_count_q <= 4'd0;
        end else begin
            order_read_q  <= order_read_next;
            order_write_q <= order_write_q + 3'(taken);
            order_count_q <= order_count_next;
        end
    end

    for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
        always_ff @(posedge clk) begin
            if (taken && order_write_q == 3'(i)) begin
                order_entry[i] <= {taken_kind, taken_lane};
            end
        end
    end

    // Beats of the lane that owns the W channel
    logic         w_push;
    logic [127:0] beat_data;
    logic         beat_last;

    always_comb begin
        beat_data = '0;
        beat_last = 1'b0;
        for (int i = 0; i < 4; i++) begin
            if (wr_ready[i]) begin
                beat_data = beat_data | wr_data[128*i +: 128];
                beat_last = beat_last | wr_last[i];
            end
        end
    end

    assign w_push    = (wr_ready & wr_valid) != 4'b0000;
    assign order_pop = w_push && beat_last;

    // Ready for the next cycle counts this edge's push but not its pop
    logic [1:0] w_occupancy;
    logic       w_room;

    assign w_room = {1'b0, w_occupancy} + 3'(w_push) <= 3'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_ready <= 4'b0000;
        end else begin
            for (int i = 0; i < 4; i++) begin
                wr_ready[i] <= w_room && order_count_next != 4'd0 && order_lane_next == 2'(i);
            end
        end
    end

    // W queue at the pins
    logic         w_valid;
    logic         w_pop;
    logic [129:0] w_head;

    assign w_pop = m_axi_wvalid && m_axi_wready;

    eou_skid_queue #(
        .WIDTH         (130),
        .CONTROL_WIDTH (2)
    ) u_w_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (w_push),
        .push_data  ({order_head_kind, beat_last, beat_data}),
        .pop        (w_pop),
        .head_valid (w_valid),
        .head_data  (w_head),
        .occupancy  (w_occupancy)
    );

    // AWs shown on the pins whose W burst has not started
    logic       aw_counted_q;
    logic       aw_shown;
    logic [3:0] aw_ahead_q;
    logic       w_in_burst_q;
    logic       w_start;

    assign aw_shown = aw_valid && !aw_counted_q;
    assign w_start  = w_pop && !w_in_burst_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_counted_q <= 1'b0;
            aw_ahead_q   <= 4'd0;
            w_in_burst_q <= 1'b0;
        end else begin
            aw_counted_q <= (aw_counted_q || aw_shown) && !aw_pop;
            aw_ahead_q   <= aw_ahead_q + 4'(aw_shown) - 4'(w_start);
            if (w_pop) begin
                w_in_burst_q <= !m_axi_wlast;
            end
        end
    end

    assign m_axi_wvalid = w_valid && (w_in_burst_q || aw_ahead_q != 4'd0) && rst_n;
    assign m_axi_wlast  = w_head[128];
    assign m_axi_wdata  = w_head[127:0];
    assign m_axi_wstrb  = {{12{!w_head[129]}}, 4'hF};

    // B capture at the pins
    logic       b_valid_q;
    logic [2:0] b_id_q;
    logic       b_error_q;
    logic       b_clk;

    assign m_axi_bready = rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_valid_q <= 1'b0;
        end else begin
            b_valid_q <= m_axi_bvalid;
        end
    end

    eou_clock_gate u_b_gate (
        .clk         (clk),
        .enable      (m_axi_bvalid),
        .test_enable (scan_en),
        .clk_gated   (b_clk)
    );

    always_ff @(posedge b_clk) begin
        b_id_q    <= m_axi_bid[2:0];
        b_error_q <= m_axi_bresp[1];
    end

    // Lane stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_resp_valid <= 4'b0000;
        end else begin
            for (int i = 0; i < 4; i++) begin
                wr_resp_valid[i] <= b_valid_q && b_id_q[1:0] == 2'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        wr_resp_kind <= {4{b_id_q[2]}};
    end

    // BID[3] is always zero in what we issue, and BRESP[0] carries nothing that we use
    logic unused_inputs;

    assign unused_inputs = m_axi_bid[3] ^ m_axi_bresp[0];
    assign error         = b_valid_q && b_error_q;
    assign busy          = pending || in_flight_q != 2'd0 || order_count_q != 4'd0 || w_occupancy != 2'd0 || b_valid_q || wr_resp_valid != 4'b0000;

endmodule
