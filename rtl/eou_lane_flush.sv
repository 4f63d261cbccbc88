// Lane flush: stops the lookup, walks every way and waits for the write-back table to empty.
// The walk moves on from a way once the tags report it ready: invalid, or
// unpinned with a table entry free if it is dirty. The lookup stays stopped
// until the request falls after the flush is done. With SKIP_EMPTY_SETS the
// walk passes a set with no valid way in one cycle, so that a 64-way walk after
// a reset still ends well within 64 cycles.
module eou_lane_flush #(
    parameter int WAY_BITS = 5,
    parameter bit SKIP_EMPTY_SETS = 1'b0
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                request,
    output logic                active,
    output logic                evict,
    output logic [WAY_BITS-1:0] way,
    input  logic                way_ready,
    input  logic                set_empty,
    input  logic                table_empty,
    output logic                done
);

    typedef enum logic [1:0] {
        IDLE,
        WALK,
        DRAIN,
        DONE
    } state_t;

    state_t state;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            way   <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (request) begin
                        state <= WALK;
                        way   <= '0;
                    end
                end
                WALK: begin
                    if (SKIP_EMPTY_SETS && way[1:0] == 2'd0 && set_empty) begin
                        way <= way + WAY_BITS'(4);
                        if (way[WAY_BITS-1:2] == '1) begin
                            state <= DRAIN;
                        end
                    end else if (way_ready) begin
                        way <= way + WAY_BITS'(1);
                        if (way == '1) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (table_empty) begin
                        state <= DONE;
                    end
                end
                default: begin
                    if (!request) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign active = state != IDLE;
    assign evict  = state == WALK;
    assign done   = state == DONE;

endmodule
