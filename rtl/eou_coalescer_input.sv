// Gradient input skid buffer, so that grad_ready comes from a register
module eou_coalescer_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        grad_valid,
    output logic        grad_ready,
    input  logic [63:0] grad_data,
    input  logic [31:0] grad_row,
    input  logic        grad_last,
    input  logic        grad_last_dup,

    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic [31:0] beat_row,
    output logic        beat_last,
    output logic        beat_last_dup,
    input  logic        beat_take
);

    logic [97:0] in_beat;
    logic [97:0] main_beat;
    logic [97:0] skid_beat;
    logic        main_valid;
    logic        skid_valid;
    logic        accept;
    logic        main_free;
    logic        main_valid_next;
    logic        skid_valid_next;

    assign in_beat = {grad_last_dup, grad_last, grad_row, grad_data};
    assign accept = grad_valid && grad_ready;
    assign main_free = !main_valid || beat_take;

    // A beat that arrives while the main register is held waits in the skid
    // register, and grad_ready falls one cycle later
    assign main_valid_next = main_free ? (skid_valid || accept) : 1'b1;
    assign skid_valid_next = main_free ? 1'b0 : (skid_valid || accept);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            grad_ready <= 1'b0;
        end else begin
            main_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
            grad_ready <= !skid_valid_next;
        end
    end

    // Beat registers
    always_ff @(posedge clk) begin
        if (main_free) begin
            main_beat <= skid_valid ? skid_beat : in_beat;
        end
        if (!skid_valid) begin
            skid_beat <= in_beat;
        end
    end

    assign beat_valid = main_valid;
    assign beat_data = main_beat[63:0];
    assign beat_row = main_beat[95:64];
    assign beat_last = main_beat[96];
    assign beat_last_dup = main_beat[97];

endmodule
