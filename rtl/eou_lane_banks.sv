// Lane weight banks: BANKS banks of 256 words of 128 bits, with the bank schedule.
// Beat b of a row (four elements) lies in bank b mod BANKS at address
// {way, b / BANKS}, so every access moves one beat in one bank. Each bank serves
// one access a cycle: the fill first (never held off), then the update's write,
// the update's read and the eviction's read. The 32-row lane builds its two
// banks from pairs of 256x64 macros, the 64-row lane its four from 256x128 macros.
module eou_lane_banks #(
    parameter int BANKS = 2,
    localparam int BANK_BITS = $clog2(BANKS)
) (
    input  logic                    clk,

    // Fill, from the read data register
    input  logic                    fill_write,
    input  logic [BANK_BITS-1:0]    fill_bank,
    input  logic [7:0]              fill_address,
    input  logic [127:0]            fill_data,

    // Update write
    input  logic                    update_write_request,
    input  logic [BANK_BITS-1:0]    update_write_bank,
    input  logic [7:0]              update_write_address,
    input  logic [127:0]            update_write_data,
    output logic                    update_write_grant,

    // Update read
    input  logic                    update_read_request,
    input  logic [BANK_BITS-1:0]    update_read_bank,
    input  logic [7:0]              update_read_address,
    output logic                    update_read_grant,

    // Eviction read
    input  logic                    evict_read_request,
    input  logic [BANK_BITS-1:0]    evict_read_bank,
    input  logic [7:0]              evict_read_address,
    output logic                    evict_read_grant,

    // Read data of each bank, valid in the cycle after its read
    output logic [BANKS-1:0][127:0] bank_read_data
);

    logic [BANKS-1:0] fill_here;
    logic [BANKS-1:0] update_write_here;
    logic [BANKS-1:0] update_read_here;
    logic [BANKS-1:0] evict_read_here;

    // Schedule per bank
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            fill_here[b]         = fill_write && fill_bank == BANK_BITS'(b);
            update_write_here[b] = update_write_request && update_write_bank == BANK_BITS'(b) && !fill_here[b];
            update_read_here[b]  = update_read_request && update_read_bank == BANK_BITS'(b) && !fill_here[b] && !update_write_here[b];
            evict_read_here[b]   = evict_read_request && evict_read_bank == BANK_BITS'(b) && !fill_here[b] && !update_write_here[b] && !update_read_here[b];
        end
    end

    assign update_write_grant = |update_write_here;
    assign update_read_grant  = |update_read_here;
    assign evict_read_grant   = |evict_read_here;

    // Memory ports of each bank
    logic [BANKS-1:0]        bank_enable;
    logic [BANKS-1:0]        bank_write;
    logic [BANKS-1:0][7:0]   bank_address;
    logic [BANKS-1:0][127:0] bank_write_data;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_enable[b] = fill_here[b] || update_write_here[b] || update_read_here[b] || evict_read_here[b];
            bank_write[b]  = fill_here[b] || update_write_here[b];

            if (fill_here[b]) begin
                bank_address[b] = fill_address;
            end else if (update_write_here[b]) begin
                bank_address[b] = update_write_address;
            end else if (update_read_here[b]) begin
                bank_address[b] = update_read_address;
            end else begin
                bank_address[b] = evict_read_address;
            end

            bank_write_data[b] = fill_here[b] ? fill_data : update_write_data;
        end
    end

    // Exactly one of the two loops below is built. Loops with a count of zero stand
    // in for an if, which would add a scope and rename the 32-row lane's macros.
    localparam int PAIRS      = (BANKS == 2) ? BANKS : 0;
    localparam int WIDE_BANKS = (BANKS == 2) ? 0 : BANKS;

    // Bank pairs of the 32-row lane, low word of the beat in the even macro
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        eou_sram_256x64 u_bank_low (
            .clk        (clk),
            .enable     (bank_enable[p]),
            .write      (bank_write[p]),
            .address    (bank_address[p]),
            .write_data (bank_write_data[p][63:0]),
            .read_data  (bank_read_data[p][63:0])
        );

        eou_sram_256x64 u_bank_high (
            .clk        (clk),
            .enable     (bank_enable[p]),
            .write      (bank_write[p]),
            .address    (bank_address[p]),
            .write_data (bank_write_data[p][127:64]),
            .read_data  (bank_read_data[p][127:64])
        );
    end

    // One 256x128 macro a bank in the 64-row lane
    for (genvar b = 0; b < WIDE_BANKS; b++) begin : g_bank
        eou_sram_256x128 u_bank (
            .clk        (clk),
            .enable     (bank_enable[b]),
            .write      (bank_write[b]),
            .address    (bank_address[b]),
            .write_data (bank_write_data[b]),
            .read_data  (bank_read_data[b])
        );
    end

endmodule
