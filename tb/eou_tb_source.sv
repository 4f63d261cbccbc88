`timescale 1ns/1ps

// Gradient stream source and input monitor
module eou_tb_source
    import eou_tb_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        grad_ready,
    output logic        grad_valid,
    output logic [63:0] grad_data,
    output logic [31:0] grad_row,
    output logic        grad_last,
    output logic        grad_last_dup
);

    // Settings
    int gap_percent = 0;
    bit hold = 0;
    random_source rng;

    int delay_left;
    bit group_started;
    bit reset_handled;
    int beats_taken;
    int groups_pushed;
    int groups_dropped;

    // First edge with grad_ready high after the last core reset
    longint reset_release_cycle;
    longint first_beat_cycle;

    initial begin
        rng = new(64'h50CE);
        grad_valid = 0;
        grad_data = 0;
        grad_row = 0;
        grad_last = 0;
        grad_last_dup = 0;
        delay_left = 0;
        group_started = 0;
        reset_handled = 0;
        beats_taken = 0;
        groups_dropped = 0;
        reset_release_cycle = 0;
        first_beat_cycle = -1;
    end

    function automatic bit empty();
        return stream.beats.size() == 0 && !grad_valid;
    endfunction

    function automatic int pending_groups();
        int count = 0;
        foreach (stream.beats[i]) if (stream.beats[i].group_end) count++;
        return count;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            if (grad_ready !== 0 && cycle >= 2) fail($sformatf("grad_ready is %b during core reset", grad_ready));
            // The unit drops a row cut by the reset, so the stream restarts at the next row
            if (!reset_handled) begin
                if (group_started) begin
                    stream.drop_group();
                    groups_dropped++;
                end
                group_started = 0;
                reset_handled = 1;
                delay_left = 0;
                first_beat_cycle = -1;
                if (stream.beats.size() > 0) begin
                    grad_valid <= 1;
                    grad_data <= stream.beats[0].data;
                    grad_row <= stream.beats[0].row;
                    grad_last <= stream.beats[0].last;
                    grad_last_dup <= stream.beats[0].last_dup;
                end else begin
                    grad_valid <= 0;
                end
            end
        end else begin
            if (reset_handled) reset_release_cycle = cycle;
            reset_handled = 0;
            if ($isunknown(grad_ready)) fail("grad_ready is unknown");
            if (grad_valid && grad_ready) begin
                beat_t taken;
                taken = stream.beats.pop_front();
                group_started = !taken.group_end;
                beats_taken++;
                if (first_beat_cycle < 0) first_beat_cycle = cycle;
                board.grad_beat(grad_data, grad_row, grad_last, grad_last_dup);
            end
            if (!grad_valid || grad_ready) begin
                grad_valid <= 0;
                if (stream.beats.size() > 0 && !hold) begin
                    if (stream.beats[0].delay != 0 && delay_left == 0) begin
                        delay_left = stream.beats[0].delay;
                        stream.beats[0].delay = 0;
                    end
                    if (delay_left > 0) begin
                        delay_left--;
                    end else if (gap_percent == 0 || !rng.chance(gap_percent)) begin
                        grad_valid <= 1;
                        grad_data <= stream.beats[0].data;
                        grad_row <= stream.beats[0].row;
                        grad_last <= stream.beats[0].last;
                        grad_last_dup <= stream.beats[0].last_dup;
                    end
                end
            end
        end
    end

endmodule
