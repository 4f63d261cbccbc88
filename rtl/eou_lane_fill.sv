// Lane fill: registers the read data and writes it into the way of the oldest fetch of its kind.
// Each fetch pushes its way when its weight read is requested. Weight beats
// follow the weight fetches and accumulator beats the accumulator fetches, so
// each kind keeps its own read pointer into the same order. A way is reported
// filled once both of its parts are in, in fetch order.
module eou_lane_fill #(
    parameter int WAY_BITS = 5,
    parameter int BANKS    = 2,
    localparam int BANK_BITS = $clog2(BANKS)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // Read data from the top
    input  logic                 rd_valid,
    input  logic                 rd_kind,
    input  logic [127:0]         rd_data,

    // Fetch order
    input  logic                 fetch_issue,
    input  logic [WAY_BITS-1:0]  fetch_way,

    // Weight banks
    output logic                 bank_write,
    output logic [BANK_BITS-1:0] bank_index,
    output logic [7:0]           bank_address,
    output logic [127:0]         bank_data,

    // Accumulator store
    output logic                 accumulator_write,
    output logic [WAY_BITS-1:0]  accumulator_way,
    output logic [31:0]          accumulator_value,

    // Completion
    output logic                 filled,
    output logic [WAY_BITS-1:0]  filled_way,
    output logic                 outstanding
);

    // Read data register
    logic         beat_valid;
    logic         beat_kind;
    logic [127:0] beat_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= rd_valid;
        end
    end

    logic data_clk;

    eou_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (rd_valid),
        .test_enable (scan_en),
        .clk_gated   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        beat_kind <= rd_kind;
        beat_data <= rd_data;
    end

    // Fetch order, one entry per outstanding fetch
    logic [WAY_BITS-1:0] order_way [16];
    logic [4:0]          push_pointer;
    logic [4:0]          weight_pointer;
    logic [4:0]          accumulator_pointer;
    logic [4:0]          complete_pointer;
    logic [3:0]          weight_beat;

    logic weight_beat_in;
    logic accumulator_beat_in;
    logic complete;

    assign weight_beat_in      = beat_valid && !beat_kind;
    assign accumulator_beat_in = beat_valid && beat_kind;
    assign complete            = complete_pointer != weight_pointer && complete_pointer != accumulator_pointer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_pointer        <= '0;
            weight_pointer      <= '0;
            accumulator_pointer <= '0;
            complete_pointer    <= '0;
            weight_beat         <= '0;
        end else begin
            if (fetch_issue) begin
                push_pointer <= push_pointer + 5'd1;
            end
            if (weight_beat_in) begin
                weight_beat <= weight_beat + 4'd1;
                if (weight_beat == 4'd15) begin
                    weight_pointer <= weight_pointer + 5'd1;
                end
            end
            if (accumulator_beat_in) begin
                accumulator_pointer <= accumulator_pointer + 5'd1;
            end
            if (complete) begin
                complete_pointer <= complete_pointer + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_issue) begin
            order_way[push_pointer[3:0]] <= fetch_way;
        end
    end

    // Writes; beat b of a row goes to bank b mod BANKS
    assign bank_write   = weight_beat_in;
    assign bank_index   = weight_beat[BANK_BITS-1:0];
    assign bank_address = {order_way[weight_pointer[3:0]], weight_beat[3:BANK_BITS]};
    assign bank_data    = beat_data;

    assign accumulator_write = accumulator_beat_in;
    assign accumulator_way   = order_way[accumulator_pointer[3:0]];
    assign accumulator_value = beat_data[31:0];

    assign filled      = complete;
    assign filled_way  = order_way[complete_pointer[3:0]];
    assign outstanding = push_pointer != complete_pointer;

endmodule
