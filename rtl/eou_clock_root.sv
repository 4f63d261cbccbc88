// Clock root: the control clock, ctrl_phase and every reset synchronizer of the top.
// clk_ctrl is clk behind a clock gate that opens on every second cycle, so it
// rises on every second rising edge of clk, and the gate's test enable passes clk
// in test mode. The divider stops only while both resets are asserted (power-on),
// so each domain's clock runs through either reset alone. The memory and gradient
// ports have synchronizers of their own, placed at their pins, so that the
// asynchronous assertion that forces their ready and valid outputs low stays short.
// The control domain keeps registers through either reset alone, so its own
// copies of both resets assert at clk_ctrl edges, sampled on clk, so that they
// close the register port before a master that a pulse between two clk_ctrl
// edges has reset can be taken. Only the AXI4-Lite valids are forced low at
// once, by a synchronizer that feeds nothing else.
module eou_clock_root (
    input  logic clk,
    input  logic rst_n,
    input  logic ctrl_rst_n,
    input  logic test_mode,
    output logic clk_ctrl,
    output logic ctrl_phase,
    output logic core_reset_n,
    output logic memory_reset_n,
    output logic gradient_reset_n,
    output logic ctrl_reset_n,
    output logic ctrl_valid_reset_n,
    output logic core_reset_ctrl_n,
    output logic config_reset_n
);

    // Power-on, low only while both resets are asserted.
    // The two resets must not swap within a gate delay, or the OR can glitch low.
    logic power_on_n;

    assign power_on_n = rst_n | ctrl_rst_n;

    // Divider
    logic divider_reset_n;
    logic divider_run_q;
    logic divider_q;

    eou_reset_sync u_divider_reset_sync (
        .clk         (clk),
        .reset_in_n  (power_on_n),
        .test_mode   (test_mode),
        .reset_out_n (divider_reset_n)
    );

    // divider_q is high in every cycle that ends at a rising edge of clk_ctrl
    always_ff @(posedge clk or negedge divider_reset_n) begin
        if (!divider_reset_n) begin
            divider_run_q <= 1'b0;
            divider_q     <= 1'b0;
        end else begin
            divider_run_q <= 1'b1;
            divider_q     <= divider_run_q && !divider_q;
        end
    end

    // Control clock. The gate's output pin carries the generated clock, with its
    // rising edges taken from clk itself, so simulation sees both clocks rise together.
    eou_clock_gate u_ctrl_clock_gate (
        .clk         (clk),
        .enable      (divider_q),
        .test_enable (test_mode),
        .clk_gated   (clk_ctrl)
    );

    // Phase, a scan register that follows the divider
    logic ctrl_phase_q;

    always_ff @(posedge clk) begin
        ctrl_phase_q <= divider_run_q && !divider_q;
    end

    assign ctrl_phase = ctrl_phase_q || test_mode;

    // Core domain
    eou_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    eou_reset_sync u_memory_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (memory_reset_n)
    );

    eou_reset_sync u_gradient_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (gradient_reset_n)
    );

    // Control domain
    eou_reset_sync_clocked u_ctrl_reset_sync (
        .clk         (clk),
        .clk_ctrl    (clk_ctrl),
        .power_on_n  (power_on_n),
        .reset_in_n  (ctrl_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ctrl_reset_n)
    );

    // Three stages, so that the valids stay low until one clk_ctrl edge after
    // u_ctrl_reset_sync has cleared the response registers, also after a pulse
    eou_reset_sync #(
        .STAGES (3)
    ) u_ctrl_valid_reset_sync (
        .clk         (clk_ctrl),
        .reset_in_n  (ctrl_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ctrl_valid_reset_n)
    );

    eou_reset_sync_clocked u_core_reset_ctrl_sync (
        .clk         (clk),
        .clk_ctrl    (clk_ctrl),
        .power_on_n  (power_on_n),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_ctrl_n)
    );

    eou_reset_sync u_config_reset_sync (
        .clk         (clk_ctrl),
        .reset_in_n  (power_on_n),
        .test_mode   (test_mode),
        .reset_out_n (config_reset_n)
    );

endmodule
