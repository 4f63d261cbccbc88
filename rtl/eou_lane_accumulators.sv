// Lane accumulator store: one 46-bit word per way in 32x46 SRAMs, FP32 in bits 31:0, with its schedule.
// Way w lies in macro w / 32 at address w mod 32. The fill has the port first,
// then the step's write, the step's read and the eviction's read, one access a
// cycle over all macros. Only the macro addressed is enabled, so only its
// clock gate opens.
module eou_lane_accumulators #(
    parameter int WAY_BITS = 5
) (
    input  logic                clk,

    // Fill, from the read data register
    input  logic                fill_write,
    input  logic [WAY_BITS-1:0] fill_way,
    input  logic [31:0]         fill_value,

    // Step write and read
    input  logic                step_write_request,
    input  logic                step_read_request,
    input  logic [WAY_BITS-1:0] step_way,
    input  logic [31:0]         step_value,
    output logic                step_write_grant,
    output logic                step_read_grant,

    // Eviction read
    input  logic                evict_read_request,
    input  logic [WAY_BITS-1:0] evict_way,
    output logic                evict_read_grant,

    // Read data, valid in the cycle after its read
    output logic [31:0]         read_data
);

    localparam int STORES = 2 ** (WAY_BITS - 5);

    logic                enable;
    logic                write;
    logic [WAY_BITS-1:0] way;
    logic [45:0]         write_data;

    assign step_write_grant = step_write_request && !fill_write;
    assign step_read_grant  = step_read_request && !fill_write && !step_write_request;
    assign evict_read_grant = evict_read_request && !fill_write && !step_write_request && !step_read_request;

    assign enable = fill_write || step_write_request || step_read_request || evict_read_request;
    assign write  = fill_write || step_write_request;

    always_comb begin
        if (fill_write) begin
            way = fill_way;
        end else if (step_write_request || step_read_request) begin
            way = step_way;
        end else begin
            way = evict_way;
        end
    end

    // Bits 45:32 are unused and written as zero
    assign write_data = {14'd0, fill_write ? fill_value : step_value};

    // Macro select
    logic [STORES-1:0] store_enable;
    // Bits 45:32 of every word are never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0]       word [STORES];
    /* verilator lint_on UNUSEDSIGNAL */

    if (STORES == 1) begin : g_single
        assign store_enable = enable;
        assign read_data    = word[0][31:0];
    end else begin : g_select
        logic [WAY_BITS-6:0] store;
        logic [WAY_BITS-6:0] read_store;

        assign store = way[WAY_BITS-1:5];

        always_comb begin
            for (int s = 0; s < STORES; s++) begin
                store_enable[s] = enable && store == (WAY_BITS - 5)'(s);
            end
        end

        // The macro of the last read, to steer its data in the next cycle
        always_ff @(posedge clk) begin
            if (enable && !write) begin
                read_store <= store;
            end
        end

        assign read_data = word[read_store][31:0];
    end

    // Macro 0 stands outside the loop, so that the 32-row lane keeps its instance name
    eou_sram_32x46 u_store (
        .clk        (clk),
        .enable     (store_enable[0]),
        .write      (write),
        .address    (way[4:0]),
        .write_data (write_data),
        .read_data  (word[0])
    );

    for (genvar s = 1; s < STORES; s++) begin : g_store
        eou_sram_32x46 u_store (
            .clk        (clk),
            .enable     (store_enable[s]),
            .write      (write),
            .address    (way[4:0]),
            .write_data (write_data),
            .read_data  (word[s])
        );
    end

endmodule
