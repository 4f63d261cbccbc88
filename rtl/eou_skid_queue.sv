// Output queue of an AXI channel: a head register that drives the pins and two stored entries.
// The pin's ready reaches only the head's clock-gate enable and the pointers, so
// the stored entries are written from push alone. A push into an empty queue
// whose head is free goes straight into the head.
module eou_skid_queue #(
    parameter int WIDTH         = 8,
    parameter int CONTROL_WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic [1:0]       occupancy
);

    logic             head_valid_q;
    logic [1:0]       store_count_q;
    logic             write_pointer_q;
    logic             read_pointer_q;
    logic [WIDTH-1:0] store [2];

    // Head
    logic head_free;
    logic store_nonempty;
    logic from_store;
    logic into_store;
    logic head_clk;

    assign head_free      = !head_valid_q || pop;
    assign store_nonempty = store_count_q != 2'd0;
    assign from_store     = head_free && store_nonempty;
    assign into_store     = push && !(head_free && !store_nonempty);

    localparam int DATA_WIDTH = WIDTH - CONTROL_WIDTH;

    logic [WIDTH-1:0] head_next;

    assign head_next = store_nonempty ? store[read_pointer_q] : push_data;

    eou_clock_gate u_head_gate (
        .clk         (clk),
        .enable      ((head_free && (store_nonempty || push)) || !rst_n),
        .test_enable (scan_en),
        .clk_gated   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (!rst_n) begin
            head_data[WIDTH-1:DATA_WIDTH] <= '0;
        end else begin
            head_data[WIDTH-1:DATA_WIDTH] <= head_next[WIDTH-1:DATA_WIDTH];
        end
        head_data[DATA_WIDTH-1:0] <= head_next[DATA_WIDTH-1:0];
    end

    // Store
    for (genvar i = 0; i < 2; i++) begin : g_store
        logic             store_clk;
        logic [WIDTH-1:0] value_q;

        eou_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_pointer_q == 1'(i))),
            .test_enable (scan_en),
            .clk_gated   (store_clk)
        );

        always_ff @(posedge store_clk) begin
            value_q <= push_data;
        end

        assign store[i] = value_q;
    end

    // Control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q    <= 1'b0;
            store_count_q   <= 2'd0;
            write_pointer_q <= 1'b0;
            read_pointer_q  <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid_q <= store_nonempty || push;
            end
            store_count_q   <= store_count_q + 2'(into_store) - 2'(from_store);
            write_pointer_q <= write_pointer_q ^ into_store;
            read_pointer_q  <= read_pointer_q ^ from_store;
        end
    end

    assign head_valid = head_valid_q;
    assign occupancy  = 2'(head_valid_q) + store_count_q;

endmodule
