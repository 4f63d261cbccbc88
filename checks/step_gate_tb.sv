`timescale 1ns/1ps

// Clock gating of the lane's step unit: its working clock has no edge in a cycle in which the unit is idle
module step_gate_tb;

    localparam int STEPS = 48;
    localparam int STEP_CYCLES = 37;
    localparam bit [31:0] ONE = 32'h3F800000;

    logic clk = 0;
    logic rst_n = 0;
    logic start = 0;
    logic busy;
    logic done;
    logic [31:0] accumulator = 0;
    logic [31:0] sum_squares = 0;
    logic [31:0] rate = ONE;
    logic [31:0] epsilon = 0;
    logic [31:0] accumulator_new;
    logic [31:0] step;

    eou_lane_step dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .start           (start),
        .busy            (busy),
        .accumulator     (accumulator),
        .sum_squares     (sum_squares),
        .rate            (rate),
        .epsilon         (epsilon),
        .done            (done),
        .accumulator_new (accumulator_new),
        .step            (step)
    );

    always #0.625 clk = ~clk;

    int errors = 0;
    int cycle = 0;

    function automatic void fail(string message);
        errors++;
        $error("CHECK FAIL cycle %0d: %s", cycle, message);
    endfunction

    // Edges of the gated clock, judged once per cycle. The gate takes its
    // enable in the low phase, so the edge that ends a cycle belongs to it.
    int work_edges = 0;
    int edges_seen = 0;
    bit judged = 0;
    bit idle = 0;
    int idle_cycles = 0;
    int idle_edges = 0;
    int busy_cycles = 0;

    always @(posedge dut.clk_work) work_edges++;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        judged <= rst_n === 1;
        idle <= busy !== 1 && start !== 1;
    end

    always @(negedge clk) begin
        if (judged) begin
            if (idle) begin
                idle_cycles++;
                if (work_edges != edges_seen) begin
                    idle_edges++;
                    fail("working clock of the step unit has an edge in an idle cycle");
                end
            end else begin
                busy_cycles++;
                if (work_edges == edges_seen) fail("working clock of the step unit has no edge in a busy cycle");
            end
        end
        edges_seen = work_edges;
    end

    // Steps with exact results: a' = a + sumsq / 64 is a square, and RATE / sqrt(a') is a power of two
    typedef struct {
        bit [31:0] accumulator;
        bit [31:0] sum_squares;
        bit [31:0] accumulator_new;
        bit [31:0] step;
    } case_t;

    case_t cases[4];

    initial begin
        int started;
        int gap;

        cases[0] = '{32'h40400000, 32'h42800000, 32'h40800000, 32'h3F000000};  // 3 + 64/64 = 4, step 1/2
        cases[1] = '{32'h41700000, 32'h42800000, 32'h41800000, 32'h3E800000};  // 15 + 64/64 = 16, step 1/4
        cases[2] = '{32'h3F400000, 32'h41800000, 32'h3F800000, 32'h3F800000};  // 0.75 + 16/64 = 1, step 1
        cases[3] = '{32'h3E000000, 32'h41000000, 32'h3E800000, 32'h40000000};  // 0.125 + 8/64 = 0.25, step 2

        repeat (4) @(negedge clk);
        rst_n = 1;
        repeat (3) @(negedge clk);

        for (int n = 0; n < STEPS; n++) begin
            // Idle gaps of 0 to 11 cycles between steps
            gap = (n * 7) % 12;
            repeat (gap) @(negedge clk);
            accumulator = cases[n % 4].accumulator;
            sum_squares = cases[n % 4].sum_squares;
            start = 1;
            started = cycle;
            @(negedge clk);
            start = 0;
            accumulator = 32'hFFFFFFFF;
            sum_squares = 32'hFFFFFFFF;
            while (done !== 1 && cycle < started + 2 * STEP_CYCLES) @(negedge clk);
            if (done !== 1) begin
                fail($sformatf("step %0d: no done", n));
            end else begin
                if (cycle - started != STEP_CYCLES) fail($sformatf("step %0d: done after %0d cycles", n, cycle - started));
                if (accumulator_new !== cases[n % 4].accumulator_new) begin
                    fail($sformatf("step %0d: accumulator %08h, expected %08h", n, accumulator_new, cases[n % 4].accumulator_new));
                end
                if (step !== cases[n % 4].step) fail($sformatf("step %0d: step %08h, expected %08h", n, step, cases[n % 4].step));
            end
            @(negedge clk);
        end
        repeat (20) @(negedge clk);

        $display("FIGURE step_idle_cycles %0d", idle_cycles);
        $display("FIGURE step_busy_cycles %0d", busy_cycles);
        $display("FIGURE step_idle_edges %0d", idle_edges);
        if (idle_cycles == 0 || busy_cycles == 0) fail("no idle or no busy cycle was judged");
        if (errors == 0) $display("CHECK PASS");
        else $display("CHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule
