// Read side of the memory port.
// Fetch requests of the four lanes are granted round-robin and turned into AR
// bursts, at most three at a time between the grant and the pins. R beats are
// captured next to the north pins and reach every lane through one more register
// stage in the channel, routed by RID, so all lanes see the same latency.
module eou_axi_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [47:8]  weight_base,
    input  logic [47:4]  accum_base,
    input  logic [3:0]   rd_req_valid,
    output logic [3:0]   rd_req_ready,
    input  logic [127:0] rd_req_row,
    input  logic [3:0]   rd_req_kind,
    output logic [3:0]   rd_valid,
    output logic [3:0]   rd_kind,
    output logic [511:0] rd_data,
    output logic [3:0]   m_axi_arid,
    output logic [47:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [3:0]   m_axi_rid,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    output logic         error,
    output logic         busy
);

    // Requests
    logic        allow;
    logic        pending;
    logic        taken;
    logic        address_valid;
    logic [47:4] address;
    logic        address_kind;
    logic [1:0]  address_lane;
    logic [1:0]  taken_lane_unused;
    logic        taken_kind_unused;

    eou_request_stage u_request (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .weight_base   (weight_base),
        .accum_base    (accum_base),
        .allow         (allow),
        .request_valid (rd_req_valid),
        .request_ready (rd_req_ready),
        .request_row   (rd_req_row),
        .request_kind  (rd_req_kind),
        .request_part  (8'h00),
        .pending       (pending),
        .taken         (taken),
        .taken_lane    (taken_lane_unused),
        .taken_kind    (taken_kind_unused),
        .out_valid     (address_valid),
        .out_address   (address),
        .out_kind      (address_kind),
        .out_lane      (address_lane)
    );

    // Bursts between the edge they are taken and their AR transfer
    logic       ar_valid;
    logic       ar_pop;
    logic [1:0] in_flight_q;

    assign ar_pop = m_axi_arvalid && m_axi_arready;
    assign allow  = {1'b0, in_flight_q} + 3'(pending) < 3'd3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight_q <= 2'd0;
        end else begin
            in_flight_q <= in_flight_q + 2'(taken) - 2'(ar_pop);
        end
    end

    // AR queue at the pins
    logic [46:0] ar_head;
    logic [1:0]  ar_occupancy_unused;

    eou_skid_queue #(
        .WIDTH         (47),
        .CONTROL_WIDTH (3)
    ) u_ar_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (address_valid),
        .push_data  ({address_kind, address_lane, address}),
        .pop        (ar_pop),
        .head_valid (ar_valid),
        .head_data  (ar_head),
        .occupancy  (ar_occupancy_unused)
    );

    assign m_axi_arvalid = ar_valid && rst_n;
    assign m_axi_arid    = {1'b0, ar_head[46:44]};
    assign m_axi_araddr  = {ar_head[43:0], 4'h0};
    assign m_axi_arlen   = {4'h0, {4{!ar_head[46]}}};
    assign m_axi_arsize  = 3'b100;
    assign m_axi_arburst = 2'b01;

    // R capture at the pins
    logic         r_valid_q;
    logic [2:0]   r_id_q;
    logic         r_error_q;
    logic [127:0] r_data_q;
    logic         r_clk;

    assign m_axi_rready = rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r_valid_q <= 1'b0;
        end else begin
            r_valid_q <= m_axi_rvalid;
        end
    end

    eou_clock_gate u_r_gate (
        .clk         (clk),
        .enable      (m_axi_rvalid),
        .test_enable (scan_en),
        .clk_gated   (r_clk)
    );

    always_ff @(posedge r_clk) begin
        r_id_q    <= m_axi_rid[2:0];
        r_error_q <= m_axi_rresp[1];
        r_data_q  <= m_axi_rdata;
    end

    // Lane stage, one per lane in the channel beside it
    for (genvar i = 0; i < 4; i++) begin : g_lane
        logic         for_lane;
        logic         lane_clk;
        logic         kind_q;
        logic [127:0] data_q;

        assign for_lane = r_valid_q && (r_id_q[1:0] == 2'(i));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                rd_valid[i] <= 1'b0;
            end else begin
                rd_valid[i] <= for_lane;
            end
        end

        eou_clock_gate u_gate (
            .clk         (clk),
            .enable      (for_lane),
            .test_enable (scan_en),
            .clk_gated   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            kind_q <= r_id_q[2];
            data_q <= r_data_q;
        end

        assign rd_kind[i]            = kind_q;
        assign rd_data[128*i +: 128] = data_q;
    end

    // SLVERR and DECERR beats are counted. RLAST, RID[3] and RRESP[0] carry nothing that we use.
    logic unused_inputs;

    assign unused_inputs = m_axi_rlast ^ m_axi_rid[3] ^ m_axi_rresp[0];
    assign error         = r_valid_q && r_error_q;
    assign busy          = pending || in_flight_q != 2'd0 || r_valid_q || rd_valid != 4'b0000;

endmodule
