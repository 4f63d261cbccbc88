// Lane weight banks: four 256x64 SRAMs used as two 128-bit bank pairs, with the bank schedule.
// Word w of a row lies in bank w mod 4 at address {way, w/4}, so a beat of four
// elements is one access to pair (beat mod 2). Each pair serves one access a
// cycle: the fill first (never held off), then the update's write, the
// update's read and the eviction's read.
module eou_lane_banks (
    input  logic         clk,

    // Fill, from the read data register
    input  logic         fill_write,
    input  logic         fill_pair,
    input  logic [7:0]   fill_address,
    input  logic [127:0] fill_data,

    // Update write
    input  logic         update_write_request,
    input  logic         update_write_pair,
    input  logic [7:0]   update_write_address,
    input  logic [127:0] update_write_data,
    output logic         update_write_grant,

    // Update read
    input  logic         update_read_request,
    input  logic         update_read_pair,
    input  logic [7:0]   update_read_address,
    output logic         update_read_grant,

    // Eviction read
    input  logic         evict_read_request,
    input  logic         evict_read_pair,
    input  logic [7:0]   evict_read_address,
    output logic         evict_read_grant,

    // Read data of each pair, valid in the cycle after its read
    output logic [1:0][127:0] pair_read_data
);

    logic [1:0] fill_here;
    logic [1:0] update_write_here;
    logic [1:0] update_read_here;
    logic [1:0] evict_read_here;

    // Schedule per pair
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            fill_here[p]         = fill_write && fill_pair == p[0];
            update_write_here[p] = update_write_request && update_write_pair == p[0] && !fill_here[p];
            update_read_here[p]  = update_read_request && update_read_pair == p[0] && !fill_here[p] && !update_write_here[p];
            evict_read_here[p]   = evict_read_request && evict_read_pair == p[0] && !fill_here[p] && !update_write_here[p] && !update_read_here[p];
        end
    end

    assign update_write_grant = |update_write_here;
    assign update_read_grant  = |update_read_here;
    assign evict_read_grant   = |evict_read_here;

    // Bank pairs
    for (genvar p = 0; p < 2; p++) begin : g_pair
        logic         enable;
        logic         write;
        logic [7:0]   address;
        logic [127:0] write_data;

        assign enable = fill_here[p] || update_write_here[p] || update_read_here[p] || evict_read_here[p];
        assign write  = fill_here[p] || update_write_here[p];

        always_comb begin
            if (fill_here[p]) begin
                address = fill_address;
            end else if (update_write_here[p]) begin
                address = update_write_address;
            end else if (update_read_here[p]) begin
                address = update_read_address;
            end else begin
                address = evict_read_address;
            end
        end

        assign write_data = fill_here[p] ? fill_data : update_write_data;

        // Low word of the beat in the even bank
        eou_sram_256x64 u_bank_low (
            .clk        (clk),
            .enable     (enable),
            .write      (write),
            .address    (address),
            .write_data (write_data[63:0]),
            .read_data  (pair_read_data[p][63:0])
        );

        eou_sram_256x64 u_bank_high (
            .clk        (clk),
            .enable     (enable),
            .write      (write),
            .address    (address),
            .write_data (write_data[127:64]),
            .read_data  (pair_read_data[p][127:64])
        );
    end

endmodule
