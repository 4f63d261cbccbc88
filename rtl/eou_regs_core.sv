// Core side of the register block: clk copies of the parameters and the flush
// request, and the status that the control domain reads as timed paths.
// Error events are held for two clk cycles, so that every one falls under a
// clk_ctrl edge, and the top's own activity is held for three, so that STATUS.IDLE
// cannot read 1 while a beat or hint moves from a top register into a partition.
module eou_regs_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        ctrl_phase,
    input  logic        config_update,
    input  logic [31:0] rate,
    input  logic [31:0] epsilon,
    input  logic [47:8] weight_base,
    input  logic [47:4] accum_base,
    input  logic        flush_request,
    input  logic        clear_request,
    input  logic [3:0]  lane_flush_done,
    input  logic        partitions_idle,
    input  logic        top_busy,
    input  logic        read_error,
    input  logic        write_error,
    output logic [31:0] cfg_rate,
    output logic [31:0] cfg_eps,
    output logic [47:8] core_weight_base,
    output logic [47:4] core_accum_base,
    output logic        cfg_flush,
    output logic        flush_all_done,
    output logic        flush_any_done,
    output logic        error_seen,
    output logic        idle,
    output logic        counter_clear
);

    // Parameter copies
    logic copy_clk;

    eou_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (config_update),
        .test_enable (scan_en),
        .clk_gated   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        cfg_rate         <= rate;
        cfg_eps          <= epsilon;
        core_weight_base <= weight_base;
        core_accum_base  <= accum_base;
    end

    // Flush, errors and idle
    logic       error_now_q;
    logic       error_last_q;
    logic [2:0] busy_history_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_flush      <= 1'b0;
            flush_all_done <= 1'b0;
            flush_any_done <= 1'b0;
            error_now_q    <= 1'b0;
            error_last_q   <= 1'b0;
            busy_history_q <= 3'b111;
            idle           <= 1'b0;
        end else begin
            cfg_flush      <= flush_request;
            flush_all_done <= lane_flush_done == 4'b1111;
            flush_any_done <= lane_flush_done != 4'b0000;
            error_now_q    <= read_error || write_error;
            error_last_q   <= error_now_q;
            busy_history_q <= {busy_history_q[1:0], top_busy};
            idle           <= partitions_idle && !top_busy && busy_history_q == 3'b000;
        end
    end

    assign error_seen = error_now_q || error_last_q;

    // A clear request lasts one clk_ctrl cycle and acts on its one phase edge
    assign counter_clear = clear_request && ctrl_phase;

endmodule
