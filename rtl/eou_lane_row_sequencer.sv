// Lane row sequencer: carries looked-up rows in hint order to the step and on to the update.
// A row leaves the in-flight queue once its header is in the row buffer and its
// way is filled. Its accumulator is read and goes straight from the store into
// the step unit, which takes its operands on start. The new accumulator is
// written back, and the row is offered to the update once all its beats are in.
// The step of one row runs while the update engine works on the row before it.
module eou_lane_row_sequencer #(
    parameter int WAY_BITS = 5,
    localparam int WAYS = 2 ** WAY_BITS
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // Looked-up rows, in hint order
    input  logic                lookup_valid,
    input  logic [WAY_BITS-1:0] lookup_way,
    output logic                inflight_full,

    // Ways whose fill is complete
    input  logic [WAYS-1:0]     way_filled,

    // Row buffer headers
    output logic                header_slot,
    input  logic [1:0]          header_valid,
    input  logic [31:0]         header_sum_squares,
    input  logic [1:0]          row_complete,

    // Accumulator store
    output logic                accumulator_read_request,
    output logic                accumulator_write_request,
    output logic [WAY_BITS-1:0] accumulator_way,
    output logic [31:0]         accumulator_value,
    input  logic                accumulator_read_grant,
    input  logic                accumulator_write_grant,
    input  logic [31:0]         accumulator_read_data,

    // Register values
    input  logic [31:0]         cfg_rate,
    input  logic [31:0]         cfg_eps,

    // Row ready for the update
    output logic                ready_valid,
    output logic [WAY_BITS-1:0] ready_way,
    output logic                ready_slot,
    output logic [31:0]         ready_step,
    input  logic                ready_take,

    output logic                idle
);

    // In-flight queue of ways
    logic [WAY_BITS-1:0] inflight_way [16];
    logic [4:0]          inflight_write_pointer;
    logic [4:0]          inflight_read_pointer;
    logic                inflight_empty;
    logic [WAY_BITS-1:0] head_way;

    assign inflight_empty = inflight_write_pointer == inflight_read_pointer;
    assign inflight_full  = inflight_write_pointer == {!inflight_read_pointer[4], inflight_read_pointer[3:0]};
    assign head_way       = inflight_way[inflight_read_pointer[3:0]];

    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            inflight_way[inflight_write_pointer[3:0]] <= lookup_way;
        end
    end

    // Step states
    typedef enum logic [2:0] {
        WAIT_ROW,
        READ,
        START,
        COMPUTE,
        WRITE
    } state_t;

    state_t              state;
    logic                ready_held;
    logic                take_row;
    logic                step_busy;
    logic                step_done;
    logic [31:0]         step_value;
    logic [WAY_BITS-1:0] way;
    logic                slot;

    assign take_row = state == WAIT_ROW && !inflight_empty && !ready_held && !step_busy && header_valid[slot] && way_filled[head_way];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state                  <= WAIT_ROW;
            inflight_write_pointer <= '0;
            inflight_read_pointer  <= '0;
            slot                   <= 1'b0;
            ready_held            <= 1'b0;
        end else begin
            if (lookup_valid) begin
                inflight_write_pointer <= inflight_write_pointer + 5'd1;
            end
            if (take_row) begin
                inflight_read_pointer <= inflight_read_pointer + 5'd1;
            end

            case (state)
                WAIT_ROW: begin
                    if (take_row) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (accumulator_read_grant) begin
                        state <= START;
                    end
                end
                START: begin
                    state <= COMPUTE;
                end
                COMPUTE: begin
                    if (step_done) begin
                        state <= WRITE;
                    end
                end
                WRITE: begin
                    if (accumulator_write_grant) begin
                        state <= WAIT_ROW;
                        slot  <= !slot;
                    end
                end
                default: begin
                    state <= WAIT_ROW;
                end
            endcase

            if (state == WRITE && accumulator_write_grant) begin
                ready_held <= 1'b1;
            end else if (ready_take) begin
                ready_held <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_row) begin
            way <= head_way;
        end
        if (state == WRITE && accumulator_write_grant) begin
            ready_way  <= way;
            ready_slot <= slot;
        end
    end

    // The accumulator read data is valid in the start cycle only
    eou_lane_step u_step (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (state == START),
        .busy            (step_busy),
        .accumulator     (accumulator_read_data),
        .sum_squares     (header_sum_squares),
        .rate            (cfg_rate),
        .epsilon         (cfg_eps),
        .done            (step_done),
        .accumulator_new (accumulator_value),
        .step            (step_value)
    );

    assign header_slot               = slot;
    assign accumulator_read_request  = state == READ;
    assign accumulator_write_request = state == WRITE;
    assign accumulator_way           = way;
    assign ready_valid               = ready_held && row_complete[ready_slot];
    assign ready_step                = step_value;
    assign idle                      = inflight_empty && state == WAIT_ROW && !ready_held;

endmodule
