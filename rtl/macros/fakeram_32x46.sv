// Simulation model of the kit's 32x46 single-port SRAM
module fakeram_32x46 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [4:0]  addr_in,
    input  logic [45:0] wd_in,
    output logic [45:0] rd_out
);

    logic [45:0] memory [0:31];

    // Read data is only defined after a read cycle, so a design that uses it later fails in simulation
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= 'x;
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
