// Two-port 64x64 register file wrapper with a bit write mask; both ports on one clock, each
// gated off on cycles that it is idle
module eou_regfile_64x64 (
    input  logic        clk,
    input  logic        write,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    input  logic        read,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

    // The macro draws power on every edge of either clock, so each port is clocked
    // only when used. It is in no scan chain, so shift needs no edge at it.
    logic write_clk;
    logic read_clk;

    eou_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (1'b0),
        .clk_gated   (write_clk)
    );

    eou_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (1'b0),
        .clk_gated   (read_clk)
    );

    fakeregfile_64x64 u_macro (
        .wclk      (write_clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rclk      (read_clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
