// Merge store and adders. Two register files side by side hold the FP32 partial
// sums, 16 words a row in four row slots. A first duplicate adds its values to +0,
// later duplicates read, add and write, and the last duplicate's sums leave for
// rounding without a write. A word is written five cycles after its read and read
// again by the next duplicate at least 16 issues later, so the loop never reads a
// word in the cycle it is written, whatever the gaps in the issue stream.
module eou_coalescer_merge #(
    parameter int MERGE_COLUMNS = 4,
    localparam int STEP_BITS = (MERGE_COLUMNS == 4) ? 4 : 5
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        issue_valid,
    input  logic        issue_first,
    input  logic        issue_last,
    input  logic [STEP_BITS-1:0] issue_step,
    input  logic [1:0]  issue_merge_slot,
    input  logic [5:0]  issue_stage_slot,
    input  logic [16*MERGE_COLUMNS-1:0] issue_data,

    output logic        sum_valid,
    output logic [STEP_BITS-1:0] sum_step,
    output logic [5:0]  sum_stage_slot,
    output logic [32*MERGE_COLUMNS-1:0] sum_data,

    output logic        idle
);

    localparam int COLUMNS = MERGE_COLUMNS;
    localparam int TAG = STEP_BITS + 9;

    // Merge store ports
    logic [1:0]  store_read;
    logic [1:0]  store_write;
    logic [5:0]  read_address;
    logic [5:0]  write_address;
    logic [63:0] store_read_data [2];
    logic [63:0] store_write_data [2];

    // Stage 1, read issued
    logic                  valid_1;
    logic                  first_1;
    logic [TAG-1:0]        tag_1;
    logic [16*COLUMNS-1:0] data_1;

    // Stage 2, adder inputs
    logic                  valid_2;
    logic                  first_2;
    logic [TAG-1:0]        tag_2;
    logic [16*COLUMNS-1:0] data_2;
    logic [32*COLUMNS-1:0] partial_2;

    // Stages 3 to 5, beside the adders
    logic [2:0]            valid_d;
    logic [TAG-1:0]        tag_d [3];

    logic [TAG-1:0]        issue_tag;
    logic                  last_5;
    logic [STEP_BITS-1:0]  step_5;
    logic [3:0]            beat_5;
    logic [1:0]            merge_slot_5;
    logic [5:0]            stage_slot_5;

    assign issue_tag = {issue_last, issue_step, issue_merge_slot, issue_stage_slot};
    assign read_address = {issue_merge_slot, issue_step[STEP_BITS-1 -: 4]};

    for (genvar h = 0; h < 2; h++) begin : g_store
        eou_regfile_64x64 u_store (
            .clk           (clk),
            .write         (store_write[h]),
            .write_address (write_address),
            .write_data    (store_write_data[h]),
            .write_mask    ({64{1'b1}}),
            .read          (store_read[h]),
            .read_address  (read_address),
            .read_data     (store_read_data[h])
        );
    end

    // Valid bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_d <= 3'd0;
        end else begin
            valid_1 <= issue_valid;
            valid_2 <= valid_1;
            valid_d <= {valid_d[1:0], valid_2};
        end
    end

    // Tags and data
    always_ff @(posedge clk) begin
        first_1 <= issue_first;
        tag_1 <= issue_tag;
        data_1 <= issue_data;
        first_2 <= first_1;
        tag_2 <= tag_1;
        data_2 <= data_1;
        tag_d[0] <= tag_2;
        tag_d[1] <= tag_d[0];
        tag_d[2] <= tag_d[1];
    end

    assign {last_5, step_5, merge_slot_5, stage_slot_5} = tag_d[2];
    assign beat_5 = step_5[STEP_BITS-1 -: 4];

    // Read data is registered before the adders, because the macro's
    // clock-to-output leaves too little of the cycle for the alignment stage
    generate
        if (COLUMNS == 4) begin : g_four
            assign store_read[0] = issue_valid && !issue_first;
            assign store_read[1] = issue_valid && !issue_first;
            assign store_write[0] = valid_d[2] && !last_5;
            assign store_write[1] = valid_d[2] && !last_5;
            assign store_write_data[0] = sum_data[63:0];
            assign store_write_data[1] = sum_data[127:64];

            always_ff @(posedge clk) begin
                partial_2 <= {store_read_data[1], store_read_data[0]};
            end
        end else begin : g_two
            logic half_1;

            assign half_1 = tag_1[8];
            assign store_read[0] = issue_valid && !issue_first && !issue_step[0];
            assign store_read[1] = issue_valid && !issue_first && issue_step[0];
            assign store_write[0] = valid_d[2] && !last_5 && !step_5[0];
            assign store_write[1] = valid_d[2] && !last_5 && step_5[0];
            assign store_write_data[0] = sum_data;
            assign store_write_data[1] = sum_data;

            always_ff @(posedge clk) begin
                partial_2 <= half_1 ? store_read_data[1] : store_read_data[0];
            end
        end
    endgenerate

    assign write_address = {merge_slot_5, beat_5};

    // Column adders
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
        logic [31:0] augend;
        logic [31:0] addend;

        assign augend = first_2 ? 32'h0000_0000 : partial_2[32*c +: 32];
        assign addend = {data_2[16*c +: 16], 16'h0000};

        eou_fp32_add u_add (
            .clk (clk),
            .a   (augend),
            .b   (addend),
            .sum (sum_data[32*c +: 32])
        );
    end

    assign sum_valid = valid_d[2] && last_5;
    assign sum_step = step_5;
    assign sum_stage_slot = stage_slot_5;

    assign idle = !valid_1 && !valid_2 && (valid_d == 3'd0);

endmodule
