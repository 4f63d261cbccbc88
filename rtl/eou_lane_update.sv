// Lane update engine: applies w = w - step * g to one element a cycle, rows back to back.
// A read stage fetches each group of four weights (one bank word) into a
// two-entry group buffer together with its gradient beat, running up to two
// groups ahead of the issue. Issued elements pass through the six-cycle weight
// update, are gathered again into groups in a three-entry write queue and are
// written back to the same bank word. A row is done when its last group is written.
module eou_lane_update #(
    parameter int WAY_BITS = 5,
    parameter int BANKS    = 2,
    localparam int BANK_BITS = $clog2(BANKS)
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // Next row, ready for update
    input  logic                    row_valid,
    input  logic [WAY_BITS-1:0]     row_way,
    input  logic                    row_slot,
    input  logic [31:0]             row_step,
    output logic                    row_take,

    // Row buffer
    output logic                    buffer_slot,
    output logic [3:0]              buffer_beat,
    input  logic [63:0]             buffer_data,
    output logic                    buffer_release,

    // Bank read
    output logic                    read_request,
    output logic [BANK_BITS-1:0]    read_bank,
    output logic [7:0]              read_address,
    input  logic                    read_grant,
    input  logic [BANKS-1:0][127:0] bank_read_data,

    // Bank write
    output logic                    write_request,
    output logic [BANK_BITS-1:0]    write_bank,
    output logic [7:0]              write_address,
    output logic [127:0]            write_data,
    input  logic                    write_grant,

    // Row written back
    output logic                    row_done,
    output logic [WAY_BITS-1:0]     row_done_way,
    output logic                    idle
);

    // Read stage
    logic                read_active;
    logic [WAY_BITS-1:0] read_way;
    logic                read_slot;
    logic                read_parity;
    logic [3:0]          read_group;
    logic                next_parity;

    logic                flight_valid;
    logic [WAY_BITS-1:0] flight_way;
    logic                flight_slot;
    logic                flight_parity;
    logic [3:0]          flight_group;

    // Group buffer
    logic [1:0]          group_count;
    logic                group_write_pointer;
    logic                group_read_pointer;
    logic [127:0]        group_weights  [2];
    logic [63:0]         group_gradient [2];
    logic [WAY_BITS-1:0] group_way      [2];
    logic [3:0]          group_index    [2];
    logic                group_parity   [2];

    // Issue
    logic [1:0]   element;
    logic         issue;
    logic         group_start;
    logic         group_pop;
    logic         write_space;

    // Write queue
    logic [1:0]   write_count;
    logic [1:0]   allocate_pointer;
    logic [1:0]   gather_pointer;
    logic [1:0]   head_pointer;
    logic [1:0]   gather_element;
    logic [2:0]   write_complete;
    logic [31:0]         write_element [3][4];
    logic [WAY_BITS-1:0] write_way     [3];
    logic [3:0]          write_group   [3];

    logic [31:0]  step_register [2];

    // Row take and read requests
    logic reserved_full;

    assign row_take      = row_valid && !read_active;
    assign reserved_full = (group_count + {1'b0, flight_valid}) == 2'd2;
    assign read_request  = read_active && (!reserved_full || group_pop);
    assign read_bank     = read_group[BANK_BITS-1:0];
    assign read_address  = {read_way, read_group[3:BANK_BITS]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_active  <= 1'b0;
            next_parity  <= 1'b0;
            flight_valid <= 1'b0;
        end else begin
            if (row_take) begin
                read_active <= 1'b1;
                next_parity <= !next_parity;
            end else if (read_grant && read_group == 4'd15) begin
                read_active <= 1'b0;
            end
            flight_valid <= read_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (row_take) begin
            read_way    <= row_way;
            read_slot   <= row_slot;
            read_parity <= next_parity;
            read_group  <= '0;
        end else if (read_grant) begin
            read_group <= read_group + 4'd1;
        end

        if (read_grant) begin
            flight_way    <= read_way;
            flight_slot   <= read_slot;
            flight_parity <= read_parity;
            flight_group  <= read_group;
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_step
        logic step_clk;

        eou_clock_gate u_step_gate (
            .clk         (clk),
            .enable      (row_take && next_parity == p),
            .test_enable (scan_en),
            .clk_gated   (step_clk)
        );

        logic [31:0] value;

        always_ff @(posedge step_clk) begin
            value <= row_step;
        end

        assign step_register[p] = value;
    end

    // Capture of the bank word and the gradient beat
    assign buffer_slot    = flight_slot;
    assign buffer_beat    = flight_group;
    assign buffer_release = flight_valid && flight_group == 4'd15;

    for (genvar i = 0; i < 2; i++) begin : g_group
        logic capture;
        logic group_clk;

        assign capture = flight_valid && group_write_pointer == i;

        eou_clock_gate u_group_gate (
            .clk         (clk),
            .enable      (capture),
            .test_enable (scan_en),
            .clk_gated   (group_clk)
        );

        logic [127:0]        weights;
        logic [63:0]         gradient;
        logic [WAY_BITS-1:0] way;
        logic [3:0]          index;
        logic                parity;

        always_ff @(posedge group_clk) begin
            weights  <= bank_read_data[flight_group[BANK_BITS-1:0]];
            gradient <= buffer_data;
            way      <= flight_way;
            index    <= flight_group;
            parity   <= flight_parity;
        end

        assign group_weights[i]  = weights;
        assign group_gradient[i] = gradient;
        assign group_way[i]      = way;
        assign group_index[i]    = index;
        assign group_parity[i]   = parity;
    end

    // Element issue, held at the start of a group until the write queue has room
    assign write_space = write_count != 2'd3 || write_grant;
    assign group_start = group_count != 2'd0 && element == 2'd0 && write_space;
    assign issue       = group_start || element != 2'd0;
    assign group_pop   = issue && element == 2'd3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_count         <= '0;
            group_write_pointer <= 1'b0;
            group_read_pointer  <= 1'b0;
            element             <= '0;
        end else begin
            group_count <= group_count + {1'b0, flight_valid} - {1'b0, group_pop};
            if (flight_valid) begin
                group_write_pointer <= !group_write_pointer;
            end
            if (group_pop) begin
                group_read_pointer <= !group_read_pointer;
            end
            if (issue) begin
                element <= element + 2'd1;
            end
        end
    end

    // Element registers in front of the weight update
    logic        element_valid;
    logic [31:0] element_weight;
    logic [15:0] element_gradient;
    logic [31:0] element_step;
    logic [31:0] weight_new;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            element_valid <= 1'b0;
        end else begin
            element_valid <= issue;
        end
    end

    logic element_clk;

    eou_clock_gate u_element_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .clk_gated   (element_clk)
    );

    always_ff @(posedge element_clk) begin
        element_weight   <= group_weights[group_read_pointer][32*element +: 32];
        element_gradient <= group_gradient[group_read_pointer][16*element +: 16];
        element_step     <= step_register[group_parity[group_read_pointer]];
    end

    eou_weight_update u_weight_update (
        .clk        (clk),
        .weight     (element_weight),
        .gradient   (element_gradient),
        .step       (element_step),
        .weight_new (weight_new)
    );

    // Result valid, six cycles behind the element registers
    logic [5:0] result_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= '0;
        end else begin
            result_valid <= {result_valid[4:0], element_valid};
        end
    end

    // Write queue: an entry is taken when a group starts and filled as its results come out
    logic gather_last;
    logic write_last;

    assign gather_last = result_valid[5] && gather_element == 2'd3;

    function automatic logic [1:0] next_entry(input logic [1:0] pointer);
        return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_count      <= '0;
            allocate_pointer <= '0;
            gather_pointer   <= '0;
            head_pointer     <= '0;
            gather_element   <= '0;
            write_complete   <= '0;
        end else begin
            write_count <= write_count + {1'b0, group_start} - {1'b0, write_grant};
            if (group_start) begin
                allocate_pointer <= next_entry(allocate_pointer);
            end
            if (result_valid[5]) begin
                gather_element <= gather_element + 2'd1;
            end
            if (gather_last) begin
                gather_pointer <= next_entry(gather_pointer);
            end
            if (write_grant) begin
                head_pointer <= next_entry(head_pointer);
            end
            for (int i = 0; i < 3; i++) begin
                if (gather_last && gather_pointer == i[1:0]) begin
                    write_complete[i] <= 1'b1;
                end else if (write_grant && head_pointer == i[1:0]) begin
                    write_complete[i] <= 1'b0;
                end
            end
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_write_entry
        always_ff @(posedge clk) begin
            if (group_start && allocate_pointer == i) begin
                write_way[i]   <= group_way[group_read_pointer];
                write_group[i] <= group_index[group_read_pointer];
            end
        end

        for (genvar k = 0; k < 4; k++) begin : g_element
            logic result_clk;

            eou_clock_gate u_result_gate (
                .clk         (clk),
                .enable      (result_valid[5] && gather_pointer == i && gather_element == k),
                .test_enable (scan_en),
                .clk_gated   (result_clk)
            );

            logic [31:0] value;

            always_ff @(posedge result_clk) begin
                value <= weight_new;
            end

            assign write_element[i][k] = value;
        end
    end

    // Head of the write queue
    logic                head_complete;
    logic [WAY_BITS-1:0] head_way;
    logic [3:0]          head_group;
    logic [127:0]        head_data;

    always_comb begin
        case (head_pointer)
            2'd1: begin
                head_complete = write_complete[1];
                head_way      = write_way[1];
                head_group    = write_group[1];
                head_data     = {write_element[1][3], write_element[1][2], write_element[1][1], write_element[1][0]};
            end
            2'd2: begin
                head_complete = write_complete[2];
                head_way      = write_way[2];
                head_group    = write_group[2];
                head_data     = {write_element[2][3], write_element[2][2], write_element[2][1], write_element[2][0]};
            end
            default: begin
                head_complete = write_complete[0];
                head_way      = write_way[0];
                head_group    = write_group[0];
                head_data     = {write_element[0][3], write_element[0][2], write_element[0][1], write_element[0][0]};
            end
        endcase
    end

    assign write_request = head_complete;
    assign write_bank    = head_group[BANK_BITS-1:0];
    assign write_address = {head_way, head_group[3:BANK_BITS]};
    assign write_data    = head_data;
    assign write_last    = head_group == 4'd15;

    // Row done, one cycle after its last word is written
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_done <= 1'b0;
        end else begin
            row_done <= write_grant && write_last;
        end
    end

    always_ff @(posedge clk) begin
        if (write_grant) begin
            row_done_way <= head_way;
        end
    end

    assign idle = !read_active && !flight_valid && group_count == 2'd0 && write_count == 2'd0;

endmodule
