// Lane row buffer: two rows of gradients from the row link, each a header and 16 beats.
// Rows fill the two slots alternately and are released in the same order. Every
// beat register has its own clock gate, enabled only by the write of that beat,
// so the storage needs no hold muxes.
module eou_lane_row_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Row link, from the input register
    input  logic        beat_valid,
    input  logic        beat_first,
    input  logic [63:0] beat_data,

    // Header of a slot, for the step
    input  logic        header_slot,
    output logic [1:0]  header_valid,
    output logic [31:0] header_sum_squares,

    // Beat read for the update
    input  logic        read_slot,
    input  logic [3:0]  read_beat,
    output logic [63:0] read_data,
    output logic [1:0]  complete,

    // Release of the oldest slot
    input  logic        release_slot,
    output logic        credit,
    output logic        empty
);

    logic [1:0]  has_header;
    logic [1:0]  full;
    logic        write_slot;
    logic [3:0]  write_beat;
    logic        oldest_slot;

    logic        header_write;
    logic        data_write;

    assign header_write = beat_valid && beat_first;
    assign data_write   = beat_valid && !beat_first;

    // Slot state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            has_header  <= '0;
            full        <= '0;
            write_slot  <= 1'b0;
            write_beat  <= '0;
            oldest_slot <= 1'b0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (release_slot && oldest_slot == s[0]) begin
                    has_header[s] <= 1'b0;
                    full[s]       <= 1'b0;
                end else begin
                    if (header_write && write_slot == s[0]) begin
                        has_header[s] <= 1'b1;
                    end
                    if (data_write && write_slot == s[0] && write_beat == 4'd15) begin
                        full[s] <= 1'b1;
                    end
                end
            end

            if (data_write) begin
                write_beat <= write_beat + 4'd1;
                if (write_beat == 4'd15) begin
                    write_slot <= !write_slot;
                end
            end

            if (release_slot) begin
                oldest_slot <= !oldest_slot;
            end
        end
    end

    // Storage
    logic [31:0] sum_squares [2];
    logic [63:0] data [2][16];

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic header_clk;

        eou_clock_gate u_header_gate (
            .clk         (clk),
            .enable      (header_write && write_slot == s),
            .test_enable (scan_en),
            .clk_gated   (header_clk)
        );

        logic [31:0] header_value;

        always_ff @(posedge header_clk) begin
            header_value <= beat_data[63:32];
        end

        assign sum_squares[s] = header_value;

        for (genvar b = 0; b < 16; b++) begin : g_beat
            logic beat_clk;

            eou_clock_gate u_beat_gate (
                .clk         (clk),
                .enable      (data_write && write_slot == s && write_beat == b),
                .test_enable (scan_en),
                .clk_gated   (beat_clk)
            );

            logic [63:0] value;

            always_ff @(posedge beat_clk) begin
                value <= beat_data;
            end

            assign data[s][b] = value;
        end
    end

    assign header_valid       = has_header;
    assign header_sum_squares = sum_squares[header_slot];
    assign read_data          = data[read_slot][read_beat];
    assign complete           = full;
    assign empty              = (has_header == 2'b00) && (write_beat == 4'd0);

    // Credit for the freed slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= 1'b0;
        end else begin
            credit <= release_slot;
        end
    end

endmodule
