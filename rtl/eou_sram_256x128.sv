// Single-port 256x128 SRAM wrapper; read data is valid in the cycle after a read, and
// holds through idle cycles, on which the macro's clock is gated off
module eou_sram_256x128 (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // The macro draws power on every clock edge, so it is clocked only when enabled.
    // It is in no scan chain, so shift needs no edge at it.
    logic macro_clk;

    eou_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (1'b0),
        .clk_gated   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
