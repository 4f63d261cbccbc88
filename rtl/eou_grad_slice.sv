// Gradient input slice at the west pins.
// Two entries are written straight from the pins, each behind its own clock gate,
// and read in order toward the coalescer. grad_ready is a register that promises
// room for one more beat whatever the coalescer does in the next cycle.
module eou_grad_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        grad_valid,
    output logic        grad_ready,
    input  logic [63:0] grad_data,
    input  logic [31:0] grad_row,
    input  logic        grad_last,
    input  logic        grad_last_dup,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,
    output logic [31:0] out_row,
    output logic        out_last,
    output logic        out_last_dup,
    output logic        row_taken,
    output logic        busy
);

    localparam int WIDTH = 98;

    logic       ready_q;
    logic       out_valid_q;
    logic [1:0] count_q;
    logic       write_pointer_q;
    logic       read_pointer_q;

    // Handshakes; the synchronized reset also forces grad_ready low at once
    logic       push;
    logic       pop;
    logic [1:0] count_next;

    assign grad_ready = ready_q && rst_n;
    assign push       = grad_valid && grad_ready;
    assign pop        = out_valid_q && out_ready;

    always_comb begin
        count_next = count_q;
        if (push && !pop) begin
            count_next = count_q + 2'd1;
        end else if (pop && !push) begin
            count_next = count_q - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q         <= 1'b0;
            out_valid_q     <= 1'b0;
            count_q         <= 2'd0;
            write_pointer_q <= 1'b0;
            read_pointer_q  <= 1'b0;
            row_taken       <= 1'b0;
        end else begin
            ready_q         <= count_next < 2'd2;
            out_valid_q     <= count_next != 2'd0;
            count_q         <= count_next;
            write_pointer_q <= write_pointer_q ^ push;
            read_pointer_q  <= read_pointer_q ^ pop;
            row_taken       <= push && grad_last;
        end
    end

    // Entries
    logic [WIDTH-1:0] entry [2];

    for (genvar i = 0; i < 2; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] value_q;

        eou_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_pointer_q == 1'(i))),
            .test_enable (scan_en),
            .clk_gated   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value_q <= {grad_last_dup, grad_last, grad_row, grad_data};
        end

        assign entry[i] = value_q;
    end

    // Toward the coalescer
    assign out_valid = out_valid_q;
    assign {out_last_dup, out_last, out_row, out_data} = entry[read_pointer_q];
    assign busy = count_q != 2'd0;

endmodule
