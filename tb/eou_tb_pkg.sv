`timescale 1ns/1ps

// Shared testbench state: reference arithmetic, memory contents and scoreboard
package eou_tb_pkg;

    localparam bit [31:0] QNAN = 32'h7FC00000;
    localparam bit [31:0] MEAN_SCALE = 32'h3C800000;
    localparam bit [31:0] RATE_RESET = 32'h3C23D70A;
    localparam bit [31:0] EPSILON_RESET = 32'h322BCC77;

    // Cycle count, advanced with a nonblocking assignment so that every
    // process woken by an edge reads the same number
    longint cycle;

    int errors;
    int max_errors = 20;

    // Reports go through a class so that the simulator keeps one copy of them
    class report;
        static function void failure(string message);
            errors++;
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
            if (errors >= max_errors) begin
                $display("BENCH FAIL: %0d errors, run stopped", errors);
                $finish;
            end
        endfunction

        static function void remark(string message);
            $display("note cycle %0d: %s", cycle, message);
        endfunction
    endclass

    function automatic void fail(string message);
        report::failure(message);
    endfunction

    function automatic void note(string message);
        report::remark(message);
    endfunction

    // Register port responses; address bits 1:0 are ignored
    localparam bit [7:0] MAP_END = 8'h38;
    localparam bit [1:0] OKAY = 2'b00;
    localparam bit [1:0] SLVERR = 2'b10;

    function automatic bit [1:0] register_response(bit [7:0] address);
        return address >= MAP_END ? SLVERR : OKAY;
    endfunction

    // FP32 arithmetic

    function automatic bit is_nan(bit [31:0] x);
        return x[30:23] == 8'hFF && x[22:0] != 0;
    endfunction

    function automatic bit is_inf(bit [31:0] x);
        return x[30:23] == 8'hFF && x[22:0] == 0;
    endfunction

    // Zero or subnormal, both of which count as zero
    function automatic bit is_zero(bit [31:0] x);
        return x[30:23] == 0;
    endfunction

    function automatic int leading_one(bit [63:0] value);
        for (int i = 63; i >= 0; i--) begin
            if (value[i]) return i;
        end
        return -1;
    endfunction

    // Rounds sign * significand * 2^exponent to FP32, where the significand
    // is exact except for a sticky bit below its last place. A rounded
    // magnitude under 2^-126 flushes to zero.
    function automatic bit [31:0] round_pack(bit sign, bit [63:0] significand, int exponent, bit sticky);
        int top;
        int shift;
        bit [63:0] kept;
        bit [63:0] rest;
        bit [63:0] half;
        int biased;

        top = leading_one(significand);
        if (top < 0) return {sign, 31'b0};
        if (top > 23) begin
            shift = top - 23;
            kept = significand >> shift;
            rest = significand & ((64'd1 << shift) - 1);
            half = 64'd1 << (shift - 1);
            if (rest > half || (rest == half && (sticky || kept[0]))) kept++;
            exponent += shift;
        end else begin
            kept = significand << (23 - top);
            exponent -= 23 - top;
        end
        if (kept == (64'd1 << 24)) begin
            kept >>= 1;
            exponent++;
        end
        biased = exponent + 150;
        if (biased >= 255) return {sign, 8'hFF, 23'b0};
        if (biased <= 0) return {sign, 31'b0};
        return {sign, biased[7:0], kept[22:0]};
    endfunction

    function automatic bit [31:0] fp_add(bit [31:0] a, bit [31:0] b);
        bit [31:0] greater;
        bit [31:0] lesser;
        bit [63:0] big_value;
        bit [63:0] small_value;
        bit [63:0] total;
        bit sticky;
        int distance;

        if (is_nan(a) || is_nan(b)) return QNAN;
        if (is_inf(a) && is_inf(b)) return (a[31] == b[31]) ? a : QNAN;
        if (is_inf(a)) return a;
        if (is_inf(b)) return b;
        if (is_zero(a) && is_zero(b)) return {a[31] & b[31], 31'b0};
        if (is_zero(a)) return b;
        if (is_zero(b)) return a;

        if (a[30:0] >= b[30:0]) begin
            greater = a;
            lesser = b;
        end else begin
            greater = b;
            lesser = a;
        end

        // Both significands carry 32 guard bits, and anything shifted past them is sticky
        big_value = {8'b0, 1'b1, greater[22:0], 32'b0};
        small_value = {8'b0, 1'b1, lesser[22:0], 32'b0};
        distance = greater[30:23] - lesser[30:23];
        sticky = 0;
        if (distance > 0) begin
            if (distance >= 56) begin
                sticky = 1;
                small_value = 0;
            end else begin
                sticky = (small_value & ((64'd1 << distance) - 1)) != 0;
                small_value >>= distance;
            end
        end
        if (greater[31] == lesser[31]) begin
            total = big_value + small_value;
            return round_pack(greater[31], total, int'(greater[30:23]) - 182, sticky);
        end
        // A sticky bit in a difference is taken as one unit of the last guard place
        total = big_value - small_value - (sticky ? 64'd1 : 64'd0);
        if (total == 0) return 32'h0;
        return round_pack(greater[31], total, int'(greater[30:23]) - 182, sticky);
    endfunction

    function automatic bit [31:0] fp_sub(bit [31:0] a, bit [31:0] b);
        return fp_add(a, b ^ 32'h80000000);
    endfunction

    function automatic bit [31:0] fp_mul(bit [31:0] a, bit [31:0] b);
        bit sign;
        bit [63:0] product;

        sign = a[31] ^ b[31];
        if (is_nan(a) || is_nan(b)) return QNAN;
        if (is_inf(a) || is_inf(b)) begin
            if (is_zero(a) || is_zero(b)) return QNAN;
            return {sign, 8'hFF, 23'b0};
        end
        if (is_zero(a) || is_zero(b)) return {sign, 31'b0};
        product = 64'({1'b1, a[22:0]}) * 64'({1'b1, b[22:0]});
        return round_pack(sign, product, int'(a[30:23]) + int'(b[30:23]) - 127 - 173, 0);
    endfunction

    function automatic real to_real(bit [31:0] x);
        bit [63:0] bits;
        bits = {x[31], 11'(int'(x[30:23]) - 127 + 1023), x[22:0], 29'b0};
        return $bitstoreal(bits);
    endfunction

    // Double to FP32 with one rounding to 24 bits; for the quotient and root
    // of FP32 operands this equals a single correct rounding
    function automatic bit [31:0] from_real(real value);
        bit [63:0] bits;
        bit [63:0] significand;
        int exponent;

        bits = $realtobits(value);
        if (bits[62:52] == 0) return {bits[63], 31'b0};
        significand = {11'b0, 1'b1, bits[51:0]};
        exponent = int'(bits[62:52]) - 1075;
        return round_pack(bits[63], significand, exponent, 0);
    endfunction

    function automatic bit [31:0] fp_div(bit [31:0] a, bit [31:0] b);
        bit sign;
        sign = a[31] ^ b[31];
        if (is_nan(a) || is_nan(b)) return QNAN;
        if (is_inf(a)) return is_inf(b) ? QNAN : {sign, 8'hFF, 23'b0};
        if (is_zero(a)) return is_zero(b) ? QNAN : {sign, 31'b0};
        if (is_inf(b)) return {sign, 31'b0};
        if (is_zero(b)) return {sign, 8'hFF, 23'b0};
        return from_real(to_real(a) / to_real(b));
    endfunction

    function automatic bit [31:0] fp_sqrt(bit [31:0] a);
        if (is_nan(a)) return QNAN;
        if (is_zero(a)) return {a[31], 31'b0};
        if (a[31]) return QNAN;
        if (is_inf(a)) return a;
        return from_real($sqrt(to_real(a)));
    endfunction

    function automatic bit [15:0] round_bf16(bit [31:0] x);
        bit [31:0] rounded;
        if (is_nan(x)) return 16'h7FC0;
        if (is_zero(x)) return {x[31], 15'b0};
        rounded = x + 32'h7FFF + 32'(x[16]);
        return rounded[31:16];
    endfunction

    function automatic bit [31:0] widen(bit [15:0] x);
        return {x, 16'b0};
    endfunction

    function automatic bit [31:0] accumulate(bit [31:0] accum, bit [31:0] sumsq);
        return fp_add(accum, fp_mul(sumsq, MEAN_SCALE));
    endfunction

    function automatic bit [31:0] reference_step(bit [31:0] accum, bit [31:0] rate, bit [31:0] eps);
        return fp_div(rate, fp_add(fp_sqrt(accum), eps));
    endfunction

    function automatic bit [31:0] weight_update(bit [31:0] weight, bit [31:0] step, bit [15:0] grad);
        return fp_sub(weight, fp_mul(step, widen(grad)));
    endfunction

    // Sum of squares in the coalescer's order
    function automatic bit [31:0] sum_of_squares(bit [1023:0] values);
        bit [31:0] products[64];
        bit [31:0] beat_sums[16];
        bit [31:0] partial[4];
        for (int j = 0; j < 64; j++) begin
            products[j] = fp_mul(widen(values[16*j +: 16]), widen(values[16*j +: 16]));
        end
        for (int k = 0; k < 16; k++) begin
            beat_sums[k] = fp_add(fp_add(products[4*k], products[4*k+1]),
                                  fp_add(products[4*k+2], products[4*k+3]));
        end
        for (int m = 0; m < 4; m++) begin
            partial[m] = fp_add(fp_add(fp_add(beat_sums[m], beat_sums[m+4]), beat_sums[m+8]), beat_sums[m+12]);
        end
        return fp_add(fp_add(partial[0], partial[1]), fp_add(partial[2], partial[3]));
    endfunction

    // Steps within 2 ulp of a finite normal reference, the reference itself otherwise
    function automatic void step_candidates(bit [31:0] reference, ref bit [31:0] steps[$]);
        bit [31:0] magnitude;
        bit [31:0] candidate;
        steps.delete();
        steps.push_back(reference);
        if (reference[30:23] == 0 || reference[30:23] == 8'hFF) return;
        magnitude = {1'b0, reference[30:0]};
        for (int distance = 1; distance <= 2; distance++) begin
            candidate = magnitude - distance;
            if (candidate >= 32'h00800000) steps.push_back({reference[31], candidate[30:0]});
            candidate = magnitude + distance;
            if (candidate <= 32'h7F7FFFFF) steps.push_back({reference[31], candidate[30:0]});
        end
    endfunction

    // Random numbers, the same in every simulator

    class random_source;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9E3779B97F4A7C15;
            void'(next());
        endfunction

        function bit [31:0] next();
            bit [63:0] z;
            state += 64'h9E3779B97F4A7C15;
            z = state;
            z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
            z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
            z = z ^ (z >> 31);
            return z[31:0];
        endfunction

        // Uniform in lo..hi inclusive
        function int range(int lo, int hi);
            if (hi <= lo) return lo;
            return lo + int'(next() % 32'(hi - lo + 1));
        endfunction

        function bit chance(int percent);
            return range(0, 99) < percent;
        endfunction
    endclass

    function automatic bit [63:0] mix(bit [63:0] value);
        value = (value ^ (value >> 33)) * 64'hFF51AFD7ED558CCD;
        value = (value ^ (value >> 33)) * 64'hC4CEB9FE1A85EC53;
        return value ^ (value >> 33);
    endfunction

    // Memory contents, kept across core resets

    class memory_contents;
        bit [127:0] words[bit [43:0]];
        bit [63:0] seed = 64'h5EED;

        // Words never written hold four weight-like FP32 values in [2^-9, 1)
        function bit [127:0] initial_word(bit [43:0] key);
            bit [127:0] word;
            bit [63:0] h;
            for (int k = 0; k < 4; k++) begin
                h = mix({20'(k), key} ^ seed);
                word[32*k +: 32] = {h[40], 8'(118 + h[35:32] % 9), h[22:0]};
            end
            return word;
        endfunction

        function bit [127:0] read(bit [47:0] address);
            if (words.exists(address[47:4])) return words[address[47:4]];
            return initial_word(address[47:4]);
        endfunction

        function void write(bit [47:0] address, bit [127:0] data, bit [15:0] strobes);
            bit [127:0] word;
            word = read(address);
            for (int i = 0; i < 16; i++) begin
                if (strobes[i]) word[8*i +: 8] = data[8*i +: 8];
            end
            words[address[47:4]] = word;
        endfunction

        function bit written(bit [47:0] address);
            return words.exists(address[47:4]);
        endfunction
    endclass

    memory_contents memory = new;

    // Gradient rows waiting for the source, one entry a beat

    typedef struct packed {
        bit [63:0] data;
        bit [31:0] row;
        bit last;
        bit last_dup;
        bit group_end;
        bit [7:0] delay;
    } beat_t;

    class gradient_stream;
        beat_t beats[$];
        int profile;
        int groups_pushed;
        random_source rng = new(64'h50CE);

        function bit [15:0] random_grad();
            int pick;
            case (profile)
                0: begin
                    if (rng.chance(3)) return {1'(rng.next()), 15'b0};
                    return {1'(rng.next()), 8'(117 + rng.range(0, 7)), 7'(rng.next())};
                end
                2: return {1'(rng.next()), 15'b0};
                3: return {1'(rng.next()), 8'(rng.range(64, 70)), 7'(rng.next())};
                4: return {1'(rng.next()), 8'(rng.range(190, 254)), 7'(rng.next())};
                default: ;
            endcase
            // Wide values with the occasional zero, subnormal, infinity or NaN
            pick = rng.range(0, 999);
            if (pick < 20) return {1'(rng.next()), 15'b0};
            if (pick < 30) return {1'(rng.next()), 8'h00, 7'(rng.range(1, 127))};
            if (pick < 32) return {1'(rng.next()), 8'hFF, 7'b0};
            if (pick < 33) return {1'(rng.next()), 8'hFF, 7'(rng.range(1, 127))};
            return {1'(rng.next()), 8'(rng.range(90, 150)), 7'(rng.next())};
        endfunction

        // One row instance; delay is the idle cycles before its first beat
        function void push_instance(bit [31:0] row, bit [1023:0] values, bit last_dup, int delay);
            beat_t beat;
            for (int b = 0; b < 16; b++) begin
                beat.data = values[64*b +: 64];
                beat.row = row;
                beat.last = b == 15;
                beat.last_dup = last_dup;
                beat.group_end = last_dup && b == 15;
                beat.delay = b == 0 ? 8'(delay) : 8'(0);
                beats.push_back(beat);
            end
        endfunction

        function void push_group(bit [31:0] row, int duplicates, int delay);
            bit [1023:0] values;
            for (int d = 0; d < duplicates; d++) begin
                for (int j = 0; j < 64; j++) values[16*j +: 16] = random_grad();
                push_instance(row, values, d == duplicates - 1, d == 0 ? delay : 0);
            end
            groups_pushed++;
        endfunction

        // Drops what is left of a row cut by a core reset
        function void drop_group();
            beat_t dropped;
            while (beats.size() > 0) begin
                dropped = beats.pop_front();
                if (dropped.group_end) break;
            end
        endfunction
    endclass

    gradient_stream stream = new;

    // Row updates as the unit must apply them

    typedef struct packed {
        bit [1023:0] grads;
        bit [31:0] sumsq;
        bit [31:0] rate;
        bit [31:0] eps;
        // Values the row may also take, when RATE or EPSILON changed while it was in flight
        bit [31:0] other_rate;
        bit [31:0] other_eps;
    } update_t;

    class row_state;
        bit [31:0] row;
        bit [2047:0] weights;
        bit [31:0] accum;
        update_t updates[$];
        int versions;
        int written;
    endclass

    function automatic bit [47:0] weight_address(bit [47:0] base, bit [31:0] row);
        return base + {row, 8'b0};
    endfunction

    function automatic bit [47:0] accum_address(bit [47:0] base, bit [31:0] row);
        return base + {12'b0, row, 4'b0};
    endfunction

    class scoreboard;
        bit [47:0] weight_base;
        bit [47:0] accum_base;
        bit [31:0] rate = RATE_RESET;
        bit [31:0] eps = EPSILON_RESET;
        bit [31:0] previous_rate = RATE_RESET;
        bit [31:0] previous_eps = EPSILON_RESET;
        longint parameters_settled;

        row_state rows[bit [31:0]];

        // Coalescing of the input stream
        bit [31:0] sums[64];
        bit group_open;
        bit [31:0] group_row;
        int beat_index;

        // Event counts since the last counter clear or core reset
        int rows_in;
        int rows_updated;
        int weight_fetches;
        int accum_fetches;
        int writebacks;
        int error_responses;
        int hits_adjust;

        // Totals for the whole run
        int total_groups;
        int total_writebacks;
        int total_fetches;
        int total_hits_seen;
        int largest_chain;
        // Row of every write-back, in the order of their first AW
        bit [31:0] writeback_rows[$];
        bit show_rows = $test$plusargs("show_rows");

        // Port history used by the measurements
        longint row_in_cycles[$];
        longint beat_cycles[$];
        longint writeback_cycles[$];
        longint fetch_cycles[$];
        longint group_start_cycles[$];
        longint group_end_cycles[$];

        // Rows fetched and not yet written back, per lane, with the cycle of the fetch
        longint cached[4][bit [31:0]];

        // Open write-back bursts of each row, and write-backs whose five bursts are not all issued
        int open_bursts[bit [31:0]];
        bit [31:0] burst_rows[16][$];

        // Write-back assembly per lane, one for addresses and one for data
        int address_part[4];
        bit [31:0] address_row[4];
        int data_part[4];
        bit [31:0] data_row[4];
        bit [2047:0] data_weights[4];

        // New RATE or EPSILON, whose write got its response at the given cycle. Rows
        // whose step starts less than 8 cycles later may take either value.
        function void new_parameters(bit [31:0] new_rate, bit [31:0] new_eps, longint response);
            if (new_rate == rate && new_eps == eps) return;
            previous_rate = rate;
            previous_eps = eps;
            rate = new_rate;
            eps = new_eps;
            parameters_settled = response + 8;
            foreach (rows[row]) begin
                foreach (rows[row].updates[u]) begin
                    rows[row].updates[u].other_rate = new_rate;
                    rows[row].updates[u].other_eps = new_eps;
                end
            end
        endfunction

        // Outstanding fetches and write-backs of each lane
        int fetches_open[4];
        int accum_fetches_open[4];
        int writebacks_open[4];
        int writeback_count;
        int current_writeback[4];
        int writeback_lane[int];
        int writeback_left[int];
        int burst_writebacks[16][$];

        function void prepare_tables(bit [47:0] weights, bit [47:0] accums);
            weight_base = weights;
            accum_base = accums;
        endfunction

        // Decode of a row from a memory address, -1 where it matches no row
        function longint row_of(bit [47:0] address, bit [47:0] base, int shift);
            bit [47:0] offset;
            offset = address - base;
            if ((offset & ((48'd1 << shift) - 1)) != 0) return -1;
            offset >>= shift;
            if (offset >= 48'h1_0000_0000) return -1;
            return longint'(offset);
        endfunction

        // Input stream

        function void grad_beat(bit [63:0] data, bit [31:0] row, bit last, bit last_dup);
            beat_cycles.push_back(cycle);
            if (beat_index == 0 && !group_open) begin
                group_open = 1;
                group_row = row;
                group_start_cycles.push_back(cycle);
                for (int j = 0; j < 64; j++) sums[j] = 32'h0;
            end
            if (row != group_row) fail($sformatf("bench stream: row id %0d inside row %0d", row, group_row));
            for (int k = 0; k < 4; k++) begin
                sums[4*beat_index + k] = fp_add(sums[4*beat_index + k], widen(data[16*k +: 16]));
            end
            if (last != (beat_index == 15)) fail("bench stream: grad_last out of place");
            beat_index = (beat_index + 1) % 16;
            if (last) begin
                rows_in++;
                row_in_cycles.push_back(cycle);
                if (last_dup) finish_group();
            end
        endfunction

        function void finish_group();
            update_t update;
            row_state state;
            for (int j = 0; j < 64; j++) update.grads[16*j +: 16] = round_bf16(sums[j]);
            update.sumsq = sum_of_squares(update.grads);
            update.rate = rate;
            update.eps = eps;
            update.other_rate = cycle < parameters_settled ? previous_rate : rate;
            update.other_eps = cycle < parameters_settled ? previous_eps : eps;
            state = lookup(group_row);
            state.updates.push_back(update);
            state.versions++;
            group_open = 0;
            group_end_cycles.push_back(cycle);
            rows_updated++;
            total_groups++;
        endfunction

        // The row's state as memory holds it when first seen in this table epoch
        function row_state lookup(bit [31:0] row);
            row_state state;
            bit [127:0] word;
            if (rows.exists(row)) return rows[row];
            state = new;
            state.row = row;
            for (int b = 0; b < 16; b++) begin
                word = memory.read(weight_address(weight_base, row) + 48'(16 * b));
                state.weights[128*b +: 128] = word;
            end
            word = memory.read(accum_address(accum_base, row));
            state.accum = word[31:0];
            rows[row] = state;
            return state;
        endfunction

        // Accumulator, accepted steps and reference weights after each pending update
        function void versions_of(row_state state, ref bit [31:0] accums[$], ref bit [31:0] steps[$][$],
                                  ref bit [2047:0] reference[$]);
            bit [31:0] accum;
            bit [31:0] accepted[$];
            bit [2047:0] weights;
            accums.delete();
            steps.delete();
            reference.delete();
            accum = state.accum;
            weights = state.weights;
            foreach (state.updates[u]) begin
                accum = accumulate(accum, state.updates[u].sumsq);
                step_candidates(reference_step(accum, state.updates[u].rate, state.updates[u].eps), accepted);
                if (state.updates[u].other_rate != state.updates[u].rate || state.updates[u].other_eps != state.updates[u].eps) begin
                    bit [31:0] others[$];
                    step_candidates(reference_step(accum, state.updates[u].other_rate, state.updates[u].other_eps), others);
                    foreach (others[i]) begin
                        bit known;
                        known = 0;
                        foreach (accepted[k]) if (accepted[k] == others[i]) known = 1;
                        if (!known) accepted.push_back(others[i]);
                    end
                end
                for (int j = 0; j < 64; j++) begin
                    weights[32*j +: 32] = weight_update(weights[32*j +: 32], accepted[0], state.updates[u].grads[16*j +: 16]);
                end
                accums.push_back(accum);
                steps.push_back(accepted);
                reference.push_back(weights);
            end
        endfunction

        // True when one accepted step per update, the same for every element,
        // takes the base weights to the observed ones after the first count
        // updates. Elements that every choice of steps takes to the same value
        // need no search; the others narrow down the set of step choices.
        function bit weights_match(row_state state, int count, ref bit [31:0] steps[$][$], input bit [2047:0] observed,
                                   input bit [63:0] elements);
            bit [31:0] values[$];
            bit [31:0] next_values[$];
            bit [31:0] value;
            int sensitive[$];
            longint choices;
            longint place[$];
            int viable[longint];
            int rounds;
            bit seen;

            for (int j = 0; j < 64; j++) begin
                if (!elements[j]) continue;
                values.delete();
                values.push_back(state.weights[32*j +: 32]);
                for (int u = 0; u < count; u++) begin
                    next_values.delete();
                    foreach (values[x]) begin
                        foreach (steps[u][i]) begin
                            value = weight_update(values[x], steps[u][i], state.updates[u].grads[16*j +: 16]);
                            seen = 0;
                            foreach (next_values[n]) if (next_values[n] == value) seen = 1;
                            if (!seen) next_values.push_back(value);
                        end
                    end
                    values = next_values;
                end
                seen = 0;
                foreach (values[x]) if (values[x] == observed[32*j +: 32]) seen = 1;
                if (!seen) return 0;
                if (values.size() > 1) sensitive.push_back(j);
            end
            if (sensitive.size() == 0) return 1;

            choices = 1;
            for (int u = 0; u < count; u++) begin
                place.push_back(choices);
                choices *= steps[u].size();
            end
            if (choices > 200000) begin
                note($sformatf("row %0d: %0d updates without a write-back, checked element by element only", state.row, count));
                return 1;
            end

            // Step choices numbered in mixed radix; each sensitive element keeps those that give its value
            rounds = 0;
            foreach (sensitive[s]) begin
                int j;
                int keep[$];
                longint labels[bit [31:0]][$];
                longint next_labels[bit [31:0]][$];
                j = sensitive[s];
                labels[state.weights[32*j +: 32]].push_back(0);
                for (int u = 0; u < count; u++) begin
                    next_labels.delete();
                    foreach (labels[v]) begin
                        foreach (steps[u][i]) begin
                            value = weight_update(v, steps[u][i], state.updates[u].grads[16*j +: 16]);
                            foreach (labels[v][t]) next_labels[value].push_back(labels[v][t] + longint'(i) * place[u]);
                        end
                    end
                    labels = next_labels;
                end
                foreach (labels[observed[32*j +: 32]][t]) begin
                    longint label;
                    label = labels[observed[32*j +: 32]][t];
                    if (rounds == 0) viable[label] = 1;
                    else if (viable.exists(label)) viable[label] = rounds + 1;
                end
                if (rounds > 0) begin
                    longint stale[$];
                    foreach (viable[label]) if (viable[label] != rounds + 1) stale.push_back(label);
                    foreach (stale[t]) viable.delete(stale[t]);
                end
                rounds++;
                if (viable.size() == 0) return 0;
            end
            return 1;
        endfunction

        // A written-back row must equal some later version; that version becomes the base
        function void check_row(bit [31:0] row, bit [2047:0] weights, bit [31:0] accum, int lane);
            row_state state;
            bit [31:0] accums[$];
            bit [31:0] steps[$][$];
            bit [2047:0] reference[$];
            int closest;
            int differences;
            int best_version;
            int best_element;

            state = lookup(row);
            if (state.updates.size() == 0) begin
                fail($sformatf("lane %0d wrote back row %0d, which has no update since its last write-back", lane, row));
                return;
            end
            versions_of(state, accums, steps, reference);
            if (state.updates.size() > largest_chain) largest_chain = state.updates.size();
            if (show_rows) begin
                $display("row %0d written back: accumulator %08h, weights %08h %08h %08h %08h; reference step %08h, reference weights %08h %08h %08h %08h",
                         row, accum, weights[31:0], weights[63:32], weights[95:64], weights[127:96], steps[0][0],
                         reference[0][31:0], reference[0][63:32], reference[0][95:64], reference[0][127:96]);
            end
            foreach (accums[v]) begin
                if (accums[v] != accum) continue;
                if (weights_match(state, v + 1, steps, weights, {64{1'b1}})) begin
                    state.weights = weights;
                    state.accum = accum;
                    for (int u = 0; u <= v; u++) void'(state.updates.pop_front());
                    state.written++;
                    return;
                end
            end

            // Report the nearest version, taking the reference step each time
            closest = 65;
            best_version = -1;
            best_element = -1;
            foreach (reference[v]) begin
                differences = 0;
                for (int j = 0; j < 64; j++) begin
                    if (reference[v][32*j +: 32] != weights[32*j +: 32]) differences++;
                end
                if (differences < closest) begin
                    closest = differences;
                    best_version = v;
                end
            end
            for (int j = 63; j >= 0; j--) begin
                if (reference[best_version][32*j +: 32] != weights[32*j +: 32]) best_element = j;
            end
            if (best_element >= 0) begin
                fail($sformatf("lane %0d row %0d write-back matches no update: nearest is after %0d of %0d pending updates, %0d weights differ from the reference step's, element %0d expected %08h seen %08h, accumulator expected %08h seen %08h",
                               lane, row, best_version + 1, state.updates.size(), closest, best_element,
                               reference[best_version][32*best_element +: 32], weights[32*best_element +: 32],
                               accums[best_version], accum));
            end else begin
                fail($sformatf("lane %0d row %0d write-back: weights are the reference's after %0d of %0d updates but the accumulator is %08h, expected %08h",
                               lane, row, best_version + 1, state.updates.size(), accum, accums[best_version]));
            end
            // Resynchronize so that one fault is reported once
            state.weights = weights;
            state.accum = accum;
            state.updates.delete();
        endfunction

        // A weight part of a write-back cut short by a core reset
        function void check_part(bit [31:0] row, int part, bit [2047:0] weights, int lane);
            row_state state;
            bit [31:0] accums[$];
            bit [31:0] steps[$][$];
            bit [2047:0] reference[$];
            bit [63:0] elements;
            state = lookup(row);
            versions_of(state, accums, steps, reference);
            elements = 64'hFFFF << (16 * part);
            foreach (accums[v]) begin
                if (weights_match(state, v + 1, steps, weights, elements)) return;
            end
            fail($sformatf("lane %0d row %0d: weight part %0d of a write-back cut by reset matches no update", lane, row, part));
        endfunction

        // Memory port events

        function void read_address(bit [3:0] id, bit [47:0] address, bit [7:0] length);
            longint row;
            int lane;
            lane = id[1:0];
            if (id[2] == 0) begin
                row = row_of(address, weight_base, 8);
                if (row < 0) return;
                weight_fetches++;
                total_fetches++;
                fetch_cycles.push_back(cycle);
                fetches_open[lane]++;
                if (fetches_open[lane] > 16) fail($sformatf("lane %0d has %0d weight fetches open, more than 16", lane, fetches_open[lane]));
                if (cached[lane].exists(32'(row))) begin
                    fail($sformatf("lane %0d fetches row %0d, which it holds and has not written back", lane, row));
                end
                cached[lane][32'(row)] = cycle;
            end else begin
                row = row_of(address, accum_base, 4);
                if (row < 0) return;
                accum_fetches++;
                accum_fetches_open[lane]++;
                if (accum_fetches_open[lane] > 16) fail($sformatf("lane %0d has %0d accumulator fetches open, more than 16", lane, accum_fetches_open[lane]));
            end
            if (open_bursts.exists(32'(row)) && open_bursts[32'(row)] > 0) begin
                fail($sformatf("ordering: lane %0d reads row %0d (%s) while a write-back of it lacks %0d B responses",
                               lane, row, id[2] ? "accumulator" : "weights", open_bursts[32'(row)]));
            end
        endfunction

        function void write_address(bit [3:0] id, bit [47:0] address, bit [7:0] length);
            longint row;
            int lane;
            int part;
            lane = id[1:0];
            if (id[2] == 0) begin
                row = row_of(address - 48'((address - weight_base) & 48'hC0), weight_base, 8);
                part = int'(((address - weight_base) >> 6) & 3);
            end else begin
                row = row_of(address, accum_base, 4);
                part = 4;
            end
            if (row < 0) return;
            burst_rows[id].push_back(32'(row));
            if (part == 0) begin
                writeback_count++;
                current_writeback[lane] = writeback_count;
                writeback_lane[writeback_count] = lane;
                writeback_left[writeback_count] = 5;
                writebacks_open[lane]++;
                if (writebacks_open[lane] > 4) fail($sformatf("lane %0d has %0d write-backs open, more than 4", lane, writebacks_open[lane]));
            end
            burst_writebacks[id].push_back(current_writeback[lane]);
            if (!open_bursts.exists(32'(row))) open_bursts[32'(row)] = 0;
            open_bursts[32'(row)]++;

            if (part == 0) begin
                if (address_part[lane] != 0) begin
                    fail($sformatf("lane %0d starts a write-back of row %0d before the one of row %0d has all five bursts",
                                   lane, row, address_row[lane]));
                end
                if (!cached[lane].exists(32'(row))) begin
                    fail($sformatf("lane %0d writes back row %0d, which it did not fetch since the last reset, flush or write-back", lane, row));
                end else begin
                    cached[lane].delete(32'(row));
                end
                writebacks++;
                total_writebacks++;
                writeback_rows.push_back(32'(row));
                writeback_cycles.push_back(cycle);
                address_row[lane] = 32'(row);
                address_part[lane] = 1;
                // The write-back counts as open until its last burst is issued
                open_bursts[32'(row)]++;
            end else if (part != address_part[lane] || 32'(row) != address_row[lane]) begin
                fail($sformatf("lane %0d write burst of row %0d part %0d out of order (expected row %0d part %0d)",
                               lane, row, part, address_row[lane], address_part[lane]));
                address_part[lane] = 0;
            end else if (part == 4) begin
                address_part[lane] = 0;
                open_bursts[32'(row)]--;
            end else begin
                address_part[lane]++;
            end
        endfunction

        function void write_data(bit [3:0] id, bit [47:0] address, bit [127:0] beats[$]);
            longint row;
            int lane;
            int part;
            lane = id[1:0];
            if (id[2] == 0) begin
                row = row_of(address - 48'((address - weight_base) & 48'hC0), weight_base, 8);
                part = int'(((address - weight_base) >> 6) & 3);
                if (row < 0) return;
                if (part != data_part[lane] || (part != 0 && 32'(row) != data_row[lane])) begin
                    data_part[lane] = 0;
                    return;
                end
                for (int b = 0; b < 4 && b < beats.size(); b++) data_weights[lane][512*part + 128*b +: 128] = beats[b];
                data_row[lane] = 32'(row);
                data_part[lane] = part + 1;
            end else begin
                row = row_of(address, accum_base, 4);
                if (row < 0) return;
                if (data_part[lane] == 4 && 32'(row) == data_row[lane]) begin
                    check_row(32'(row), data_weights[lane], beats[0][31:0], lane);
                end
                data_part[lane] = 0;
            end
        endfunction

        function void write_response(bit [3:0] id, bit [1:0] response);
            bit [31:0] row;
            if (response != 0) error_responses++;
            if (burst_rows[id].size() == 0) begin
                fail($sformatf("B response with ID %0h and no write burst open", id));
                return;
            end
            row = burst_rows[id].pop_front();
            begin
                int index;
                index = burst_writebacks[id].pop_front();
                if (writeback_left.exists(index)) begin
                    writeback_left[index]--;
                    if (writeback_left[index] == 0) begin
                        writebacks_open[writeback_lane[index]]--;
                        writeback_left.delete(index);
                        writeback_lane.delete(index);
                    end
                end
            end
            open_bursts[row]--;
            if (open_bursts[row] == 0) open_bursts.delete(row);
        endfunction

        function void read_response(bit [3:0] id, bit [1:0] response, bit last);
            if (response != 0) error_responses++;
            if (last) begin
                if (id[2]) accum_fetches_open[id[1:0]]--;
                else fetches_open[id[1:0]]--;
            end
        endfunction

        // Resets and flushes

        function void clear_counts();
            rows_in = 0;
            rows_updated = 0;
            weight_fetches = 0;
            accum_fetches = 0;
            writebacks = 0;
            error_responses = 0;
            hits_adjust = 0;
        endfunction

        // Everything in flight is dropped and the caches are empty. Memory keeps
        // every row whose write-backs all completed, as last written back.
        function void core_reset();
            bit [127:0] word;
            foreach (rows[row]) begin
                if (open_bursts.exists(row)) continue;
                for (int b = 0; b < 16; b++) begin
                    word = memory.read(weight_address(weight_base, row) + 48'(16 * b));
                    if (word != rows[row].weights[128*b +: 128]) begin
                        fail($sformatf("core reset: row %0d beat %0d in memory is %032h, expected %032h", row, b, word, rows[row].weights[128*b +: 128]));
                        break;
                    end
                end
                word = memory.read(accum_address(accum_base, row));
                if (word[31:0] != rows[row].accum) fail($sformatf("core reset: accumulator of row %0d is %08h, expected %08h", row, word[31:0], rows[row].accum));
            end
            for (int lane = 0; lane < 4; lane++) begin
                for (int part = 0; part < data_part[lane] && part < 4; part++) begin
                    check_part(data_row[lane], part, data_weights[lane], lane);
                end
                cached[lane].delete();
                address_part[lane] = 0;
                data_part[lane] = 0;
            end
            rows.delete();
            open_bursts.delete();
            foreach (burst_rows[id]) burst_rows[id].delete();
            foreach (burst_writebacks[id]) burst_writebacks[id].delete();
            writeback_left.delete();
            writeback_lane.delete();
            for (int lane = 0; lane < 4; lane++) begin
                fetches_open[lane] = 0;
                accum_fetches_open[lane] = 0;
                writebacks_open[lane] = 0;
            end
            group_open = 0;
            beat_index = 0;
            clear_counts();
        endfunction

        function int cached_count();
            int count = 0;
            for (int lane = 0; lane < 4; lane++) count += cached[lane].size();
            return count;
        endfunction

        // Every row fetched before the flush request must have been written back
        function void flush_done(longint requested);
            longint entries[bit [31:0]];
            for (int lane = 0; lane < 4; lane++) begin
                entries = cached[lane];
                foreach (entries[row]) begin
                    if (entries[row] < requested) begin
                        fail($sformatf("flush done, but lane %0d has not written back row %0d, fetched at cycle %0d", lane, row, entries[row]));
                    end
                end
            end
        endfunction

        // After a flush with no traffic: every update written back, memory equal to it
        function void final_check(string where);
            bit [127:0] word;
            int checked = 0;
            foreach (rows[row]) begin
                if (rows[row].updates.size() != 0) begin
                    fail($sformatf("%s: row %0d has %0d updates that were never written back", where, row, rows[row].updates.size()));
                    continue;
                end
                for (int b = 0; b < 16; b++) begin
                    word = memory.read(weight_address(weight_base, row) + 48'(16 * b));
                    if (word != rows[row].weights[128*b +: 128]) begin
                        fail($sformatf("%s: memory of row %0d beat %0d is %032h, expected %032h", where, row, b, word, rows[row].weights[128*b +: 128]));
                    end
                end
                word = memory.read(accum_address(accum_base, row));
                if (word[31:0] != rows[row].accum) begin
                    fail($sformatf("%s: accumulator of row %0d is %08h, expected %08h", where, row, word[31:0], rows[row].accum));
                end
                checked++;
            end
            note($sformatf("%s: %0d rows checked in memory", where, checked));
        endfunction

        // A table switch starts a new epoch, once every row is back in memory
        function void new_tables(bit [47:0] weights, bit [47:0] accums);
            rows.delete();
            weight_base = weights;
            accum_base = accums;
        endfunction
    endclass

    scoreboard board;

    // One phase of a cache case of the reference model: rows to send, or a flush,
    // and the counts and written-back rows that the model gives for it
    class cache_phase;
        bit flush;
        int hits;
        int misses;
        int writebacks;
        bit [31:0] rows[$];
        bit [31:0] written[$];
    endclass

    // Rows built to reach the corners of the arithmetic: duplicates that cancel
    // or overflow, sums of squares with infinities in chosen partial sums, and
    // weights that cancel against their product. Each row is fresh, so its
    // reference step is known when it is pushed.
    class row_crafter;
        random_source rng;

        function new(bit [63:0] seed);
            rng = new(seed);
        endfunction

        function bit [15:0] small_grad();
            return {1'(rng.next()), 8'(rng.range(117, 124)), 7'(rng.next())};
        endfunction

        // Gives the accumulator slot a positive value, as for any new row
        function void prepare(bit [31:0] row, bit [31:0] accum);
            bit [47:0] address;
            address = accum_address(board.accum_base, row);
            memory.write(address, {memory.initial_word(address[47:4])[127:32], accum}, 16'hFFFF);
        endfunction

        // Two or three duplicates whose sums cancel, carry, meet a BF16 tie or
        // start from a subnormal, with the case moving across the four merge
        // columns from row to row. Every third row instead carries infinities,
        // NaNs and overflows, which make the whole row's step zero or NaN and
        // so are kept apart from the finite cases. Elements that sum to zero
        // get a weight of -0, where the sign of the zero shows.
        function void duplicates(bit [31:0] row);
            bit [1023:0] values[3];
            bit [2047:0] weights;
            bit [15:0] x;
            bit [15:0] y;
            int count;
            int kind;
            bit special;
            bit [127:0] word;
            special = row % 3 == 0;
            count = rng.range(2, 3);
            for (int j = 0; j < 64; j++) begin
                x = small_grad();
                values[2][16*j +: 16] = rng.chance(50) ? small_grad() : 16'h0000;
                weights[32*j +: 32] = {1'(rng.next()), 8'(rng.range(118, 126)), 23'(rng.next())};
                kind = (j + int'(row)) % 6;
                if (special) begin
                    case (kind % 4)
                        0: begin
                            x = {1'(rng.next()), 8'hFF, 7'b0};
                            y = small_grad();
                        end
                        1: begin
                            x = 16'h7F80;
                            y = 16'hFF80;
                        end
                        2: begin
                            x = 16'h7FC0 | 16'(rng.range(0, 63));
                            y = small_grad();
                        end
                        default: begin
                            x = {1'(rng.next()), 8'hFE, 7'(rng.next())};
                            y = {x[15], 8'hFE, 7'(rng.next())};
                        end
                    endcase
                end else begin
                    case (kind)
                        0: begin
                            y = x ^ 16'h8000;
                            values[2][16*j +: 16] = 16'h0000;
                            weights[32*j +: 32] = 32'h80000000;
                        end
                        1: y = (x + 16'(rng.range(1, 40))) ^ 16'h8000;
                        2: y = {~x[15], x[14:7] - 8'(rng.range(0, 1)), 7'(rng.next())};
                        3: begin
                            x = {1'(rng.next()), 15'b0};
                            y = {1'(rng.next()), 15'b0};
                            values[2][16*j +: 16] = {1'(rng.next()), 15'b0};
                            weights[32*j +: 32] = 32'h80000000;
                        end
                        4: begin
                            // Half a BF16 unit, or three halves: ties of both parities
                            x = {1'(rng.next()), 8'(rng.range(120, 130)), 7'(rng.next())};
                            y = {x[15], x[14:7] - 8'd8, 7'(rng.chance(50) ? 7'h00 : 7'h40)};
                            values[2][16*j +: 16] = 16'h0000;
                        end
                        default: begin
                            x = {1'(rng.next()), 8'h00, 7'(rng.range(1, 127))};
                            y = small_grad();
                        end
                    endcase
                end
                if (rng.chance(50)) begin
                    values[0][16*j +: 16] = x;
                    values[1][16*j +: 16] = y;
                end else begin
                    values[0][16*j +: 16] = y;
                    values[1][16*j +: 16] = x;
                end
            end
            for (int b = 0; b < 16; b++) begin
                word = weights[128*b +: 128];
                memory.write(weight_address(board.weight_base, row) + 48'(16 * b), word, 16'hFFFF);
            end
            for (int d = 0; d < count; d++) stream.push_instance(row, values[d], d == count - 1, 0);
            stream.groups_pushed++;
        endfunction

        // Large or NaN gradients only in the beats of chosen partial sums of squares
        function void sums_of_squares(bit [31:0] row, int variant);
            bit [1023:0] values;
            int beat;
            for (int j = 0; j < 64; j++) values[16*j +: 16] = small_grad();
            for (int k = 0; k < 16; k++) begin
                case (variant % 6)
                    0: beat = (k % 4 >= 2) ? k : -1;
                    1: beat = (k % 4 < 2) ? k : -1;
                    2: beat = (k == 4 * rng.range(0, 3) + 2 + rng.range(0, 1)) ? k : -1;
                    3: beat = (k == 4 * rng.range(0, 3) + rng.range(0, 1)) ? k : -1;
                    4: beat = k;
                    default: beat = (k == 5) ? k : -1;
                endcase
                if (beat < 0) continue;
                case (variant % 6)
                    2, 3: values[16*(4*k + rng.range(0, 3)) +: 16] = 16'h7FC0;
                    4: values[16*(4*k + k % 4) +: 16] = {1'(rng.next()), 8'(rng.range(200, 254)), 7'(rng.next())};
                    5: for (int e = 0; e < 4; e++) values[16*(4*k + e) +: 16] = {1'(rng.next()), 8'(rng.range(200, 254)), 7'(rng.next())};
                    default: values[16*(4*k + rng.range(0, 3)) +: 16] = {1'(rng.next()), 8'(rng.range(200, 254)), 7'(rng.next())};
                endcase
            end
            stream.push_instance(row, values, 1, 0);
            stream.groups_pushed++;
        endfunction

        // Weights set against their own products: exact and near cancellation,
        // doubling, far alignment, signed zeros and special values
        function void weights(bit [31:0] row, bit [31:0] accum);
            bit [1023:0] values;
            bit [2047:0] weights;
            bit [31:0] step;
            bit [31:0] product;
            bit [31:0] w;
            bit [127:0] word;
            bit [31:0] specials[8];
            specials = '{32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'h7F7FFFFF, 32'hFF7FFFFF, 32'h00800000, 32'h80800000, 32'h00012345};
            prepare(row, accum);
            for (int j = 0; j < 64; j++) begin
                values[16*j +: 16] = (j % 8 == 4) ? {1'(rng.next()), 15'b0} : small_grad();
            end
            step = reference_step(accumulate(accum, sum_of_squares(values)), board.rate, board.eps);
            for (int j = 0; j < 64; j++) begin
                product = fp_mul(step, widen(values[16*j +: 16]));
                case ((j + int'(row)) % 8)
                    0: w = product;
                    1: w = product + 32'(rng.range(1, 4)) * (rng.chance(50) ? 32'd1 : 32'hFFFFFFFF);
                    2: w = product ^ 32'h80000000;
                    3: begin
                        int shift;
                        shift = rng.range(-30, 30);
                        w = product;
                        if (int'(product[30:23]) + shift > 0 && int'(product[30:23]) + shift < 255) w[30:23] = 8'(int'(product[30:23]) + shift);
                    end
                    4, 5: w = {1'(rng.next()), 31'b0};
                    6: w = specials[rng.range(0, 7)];
                    default: w = {1'(rng.next()), 8'(rng.range(100, 140)), 23'(rng.next())};
                endcase
                weights[32*j +: 32] = w;
            end
            for (int b = 0; b < 16; b++) begin
                word = weights[128*b +: 128];
                memory.write(weight_address(board.weight_base, row) + 48'(16 * b), word, 16'hFFFF);
            end
            stream.push_instance(row, values, 1, 0);
            stream.groups_pushed++;
        endfunction

        // A row whose products round up to 2^-126 from just below it. With
        // EPSILON 0 the step follows the accumulator, which is searched so that
        // the reference step times the gradient lands within half a unit below
        // 2^-126. A step one or two patterns lower can flush those products
        // to zero, which the 2-ulp rule would accept, so the last element
        // (gradient 1, weight 0) writes back the step itself and leaves the
        // checker no other step to choose. Returns 0 if no accumulator was found.
        function bit min_normal(bit [31:0] row);
            bit [15:0] gradient;
            bit [1023:0] values;
            bit [2047:0] weights;
            bit [31:0] sumsq;
            bit [31:0] accum;
            bit [31:0] start;
            bit [31:0] step;
            real smallest;
            real root;
            smallest = $bitstoreal({1'b0, 11'(1023 - 126), 52'b0});
            for (int attempt = 0; attempt < 40; attempt++) begin
                gradient = {1'b0, 8'(rng.range(67, 75)), 7'(rng.range(1, 127))};
                for (int j = 0; j < 64; j++) values[16*j +: 16] = gradient | (rng.chance(50) ? 16'h8000 : 16'h0000);
                values[16*63 +: 16] = 16'h3F80;
                sumsq = sum_of_squares(values);
                root = to_real(board.rate) * to_real(widen(gradient)) / smallest;
                start = from_real(root * root);
                for (int k = -256; k <= 256; k++) begin
                    accum = start + 32'(k);
                    step = reference_step(accumulate(accum, sumsq), board.rate, board.eps);
                    if (fp_mul(step, widen(gradient)) == 32'h00800000
                        && to_real(step) * to_real(widen(gradient)) < smallest) begin
                        prepare(row, accum);
                        for (int j = 0; j < 64; j++) begin
                            case (j == 63 ? 0 : j % 4)
                                0: weights[32*j +: 32] = {1'(rng.next()), 31'b0};
                                1: weights[32*j +: 32] = {values[16*j + 15], 8'h01, 23'h400000};
                                2: weights[32*j +: 32] = {values[16*j + 15], 8'h01, 23'h000000};
                                default: weights[32*j +: 32] = {1'(rng.next()), 8'(rng.range(1, 3)), 23'(rng.next())};
                            endcase
                        end
                        for (int b = 0; b < 16; b++) begin
                            memory.write(weight_address(board.weight_base, row) + 48'(16 * b), weights[128*b +: 128], 16'hFFFF);
                        end
                        stream.push_instance(row, values, 1, 0);
                        stream.groups_pushed++;
                        return 1;
                    end
                end
            end
            return 0;
        endfunction
    endclass

endpackage
