// Staging buffer: 60 row slots of 17 words in four single-port banks. Slot s
// takes linear indices 17*s (the header) to 17*s + 16, and index i lies in bank
// i mod 4 at address i / 4, so every reader and the writer step through the
// banks in turn. Writes always win their bank. Each lane has a reader that
// starts a row when its queue and its row credits allow, and asks each cycle for
// the bank of its next word; a reader that loses a bank simply asks again.
module eou_coalescer_staging (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Slot for a row, taken on the first beat of its last duplicate
    output logic         slot_ready,
    output logic [5:0]   slot_free,
    input  logic         slot_take,
    input  logic [31:0]  slot_row,

    // Data words
    input  logic         word_valid,
    input  logic [9:0]   word_index,
    input  logic [63:0]  word_data,

    // Sums of squares, one a row, in row order
    input  logic         sumsq_valid,
    input  logic [31:0]  sumsq,

    // Row links
    input  logic [3:0]   link_ready,
    output logic [3:0]   link_start,
    output logic [3:0]   link_valid,
    output logic [3:0]   link_first,
    output logic [7:0]   link_bank,
    output logic [255:0] bank_data,

    output logic         idle
);

    // Rows between slot allocation and header write
    logic [31:0] info_row [4];
    logic [5:0]  info_slot [4];
    logic [1:0]  info_write;
    logic [1:0]  info_read;
    logic [2:0]  info_count;

    for (genvar e = 0; e < 4; e++) begin : g_info
        logic        info_clk;
        logic [31:0] row_held;
        logic [5:0]  slot_held;

        eou_clock_gate u_info_gate (
            .clk         (clk),
            .enable      (slot_take && info_write == e[1:0]),
            .test_enable (scan_en),
            .clk_gated   (info_clk)
        );

        always_ff @(posedge info_clk) begin
            row_held <= slot_row;
            slot_held <= slot_free;
        end

        assign info_row[e] = row_held;
        assign info_slot[e] = slot_held;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            info_write <= 2'd0;
            info_read <= 2'd0;
            info_count <= 3'd0;
        end else begin
            if (slot_take) begin
                info_write <= info_write + 2'd1;
            end
            if (sumsq_valid) begin
                info_read <= info_read + 2'd1;
            end
            info_count <= info_count + 3'(slot_take) - 3'(sumsq_valid);
        end
    end

    // Header word, held until its bank is free of a data write
    logic        header_valid;
    logic [63:0] header_word;
    logic [5:0]  header_slot;
    logic [7:0]  header_address;
    logic [1:0]  header_bank;
    logic [1:0]  header_lane;
    logic        header_write;
    logic [1:0]  word_bank;

    // Index 17*s lies at address 4*s + s/4
    assign header_address = {header_slot, 2'd0} + 8'(header_slot[5:2]);
    assign header_bank = header_slot[1:0];
    assign header_lane = header_word[1:0];
    assign word_bank = word_index[1:0];
    assign header_write = header_valid && !(word_valid && word_bank == header_bank);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_valid <= 1'b0;
        end else if (sumsq_valid) begin
            header_valid <= 1'b1;
        end else if (header_write) begin
            header_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (sumsq_valid) begin
            header_word <= {sumsq, info_row[info_read]};
            header_slot <= info_slot[info_read];
        end
    end

    // Slot bookkeeping
    logic        alloc_valid;
    logic [3:0]  free;
    logic [23:0] free_slot;
    logic [3:0]  head_ready;
    logic [23:0] head_slot;
    logic        all_free;

    eou_coalescer_slots u_slots (
        .clk         (clk),
        .rst_n       (rst_n),
        .alloc_valid (alloc_valid),
        .alloc_slot  (slot_free),
        .alloc_take  (slot_take),
        .free        (free),
        .free_slot   (free_slot),
        .append      (header_write),
        .append_lane (header_lane),
        .append_slot (header_slot),
        .pop         (link_start),
        .head_ready  (head_ready),
        .head_slot   (head_slot),
        .all_free    (all_free)
    );

    assign slot_ready = alloc_valid && (info_count != 3'd4);

    // Row readers
    logic [3:0] active;
    logic [9:0] read_index [4];
    logic [4:0] read_count [4];
    logic [5:0] read_slot [4];
    logic [1:0] read_bank [4];
    logic [3:0] grant;
    logic [1:0] priority_base;
    logic [3:0] bank_write;

    for (genvar lane = 0; lane < 4; lane++) begin : g_reader
        logic [5:0] start_slot;

        assign start_slot = head_slot[6*lane +: 6];
        assign link_start[lane] = !active[lane] && head_ready[lane] && link_ready[lane];
        assign read_bank[lane] = read_index[lane][1:0];
        assign free[lane] = grant[lane] && (read_count[lane] == 5'd16);
        assign free_slot[6*lane +: 6] = read_slot[lane];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                active[lane] <= 1'b0;
                link_valid[lane] <= 1'b0;
            end else begin
                if (link_start[lane]) begin
                    active[lane] <= 1'b1;
                end else if (free[lane]) begin
                    active[lane] <= 1'b0;
                end
                link_valid[lane] <= grant[lane];
            end
        end

        always_ff @(posedge clk) begin
            if (link_start[lane]) begin
                read_index[lane] <= {start_slot, 4'd0} + 10'(start_slot);
                read_count[lane] <= 5'd0;
                read_slot[lane] <= start_slot;
            end else if (grant[lane]) begin
                read_index[lane] <= read_index[lane] + 10'd1;
                read_count[lane] <= read_count[lane] + 5'd1;
            end
            link_first[lane] <= (read_count[lane] == 5'd0);
            link_bank[2*lane +: 2] <= read_bank[lane];
        end
    end

    // Bank arbitration, with the reader priority rotating every cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            priority_base <= 2'd0;
        end else begin
            priority_base <= priority_base + 2'd1;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank_write
        assign bank_write[b] = (word_valid && word_bank == b[1:0]) || (header_write && header_bank == b[1:0]);
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            grant[lane] = active[lane] && !bank_write[read_bank[lane]];
            for (int other = 0; other < 4; other++) begin
                if (other != lane && active[other] && read_bank[other] == read_bank[lane] && 2'(other - priority_base) < 2'(lane - priority_base)) begin
                    grant[lane] = 1'b0;
                end
            end
        end
    end

    // Banks
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic        word_here;
        logic        header_here;
        logic        read_here;
        logic [7:0]  read_address;
        logic        enable;
        logic [7:0]  address;
        logic [63:0] write_data;

        assign word_here = word_valid && word_bank == b[1:0];
        assign header_here = header_write && header_bank == b[1:0];

        always_comb begin
            read_here = 1'b0;
            read_address = 8'd0;
            for (int lane = 0; lane < 4; lane++) begin
                if (grant[lane] && read_bank[lane] == b[1:0]) begin
                    read_here = 1'b1;
                    read_address = read_index[lane][9:2];
                end
            end
        end

        assign enable = word_here || header_here || read_here;
        assign address = word_here ? word_index[9:2] : (header_here ? header_address : read_address);
        assign write_data = word_here ? word_data : header_word;

        eou_sram_256x64 u_bank (
            .clk        (clk),
            .enable     (enable),
            .write      (bank_write[b]),
            .address    (address),
            .write_data (write_data),
            .read_data  (bank_data[64*b +: 64])
        );
    end

    assign idle = !header_valid && (info_count == 3'd0) && all_free && (active == 4'd0) && (link_valid == 4'd0);

endmodule
