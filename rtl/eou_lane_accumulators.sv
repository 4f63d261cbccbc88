// Lane accumulator store: one 32x46 SRAM word per way, FP32 in bits 31:0, with its schedule.
// The fill has the port first, then the step's write, the step's read and the
// eviction's read.
module eou_lane_accumulators (
    input  logic        clk,

    // Fill, from the read data register
    input  logic        fill_write,
    input  logic [4:0]  fill_way,
    input  logic [31:0] fill_value,

    // Step write and read
    input  logic        step_write_request,
    input  logic        step_read_request,
    input  logic [4:0]  step_way,
    input  logic [31:0] step_value,
    output logic        step_write_grant,
    output logic        step_read_grant,

    // Eviction read
    input  logic        evict_read_request,
    input  logic [4:0]  evict_way,
    output logic        evict_read_grant,

    // Read data, valid in the cycle after its read
    output logic [31:0] read_data
);

    logic        enable;
    logic        write;
    logic [4:0]  address;
    logic [45:0] write_data;
    // Bits 45:32 of the word are never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign step_write_grant = step_write_request && !fill_write;
    assign step_read_grant  = step_read_request && !fill_write && !step_write_request;
    assign evict_read_grant = evict_read_request && !fill_write && !step_write_request && !step_read_request;

    assign enable = fill_write || step_write_request || step_read_request || evict_read_request;
    assign write  = fill_write || step_write_request;

    always_comb begin
        if (fill_write) begin
            address = fill_way;
        end else if (step_write_request || step_read_request) begin
            address = step_way;
        end else begin
            address = evict_way;
        end
    end

    // Bits 45:32 are unused and written as zero
    assign write_data = {14'd0, fill_write ? fill_value : step_value};

    eou_sram_32x46 u_store (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (word)
    );

    assign read_data = word[31:0];

endmodule
