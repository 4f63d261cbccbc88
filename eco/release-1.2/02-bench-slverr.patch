--- a/tb/eou_tb.sv
+++ b/tb/eou_tb.sv
@@ -388,6 +388,43 @@
         if (data !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, data, expected));
     endtask
 
+    // Value of a register while no row has been taken since power-on
+    function automatic bit [31:0] quiet_value(bit [7:0] address);
+        bit [7:0] word;
+        word = {address[7:2], 2'b00};
+        if (shadow.exists(word)) return shadow[word];
+        if (word == STATUS) return IDLE;
+        return 0;
+    endfunction
+
+    // A write and a read started together, with no rows in the unit. The read
+    // returns the value from before the write unless its AR transfer comes
+    // after the edge on which the write is done.
+    task automatic write_and_read(input bit [7:0] write_address, input bit [31:0] data, input bit [3:0] strobes,
+                                  input int aw_delay, input int w_delay, input bit [7:0] read_address, input int read_delay,
+                                  input string where);
+        bit [31:0] value_before;
+        bit [31:0] seen;
+        bit [31:0] expected;
+        value_before = quiet_value(read_address);
+        fork
+            reg_write(write_address, data, strobes, aw_delay, w_delay);
+            begin
+                repeat (read_delay) u_master.phase_edge();
+                reg_read(read_address, seen);
+            end
+        join
+        expected = u_master.last_ar_cycle <= u_master.last_done_cycle ? value_before : quiet_value(read_address);
+        if (seen !== expected) begin
+            fail($sformatf("%s: read of %02h with a write to %02h returns %08h, expected %08h (AR at %0d, write done at %0d)",
+                           where, read_address, write_address, seen, expected, u_master.last_ar_cycle, u_master.last_done_cycle));
+        end
+    endtask
+
+    task automatic expect_quiet_registers(input string where);
+        for (int address = 0; address < MAP_END; address += 4) expect_register(8'(address), quiet_value(8'(address)), where);
+    endtask
+
     // The scoreboard learns new tables only once every row is back in memory
     task automatic set_tables(input bit [47:0] weights, input bit [47:0] accums);
         reg_write(WEIGHT_BASE_LO, weights[31:0]);
@@ -1171,32 +1208,59 @@
         else if (cycle - released > 64) fail($sformatf("flush pending across the core reset took %0d cycles after the release", cycle - released));
         u_memory.write_latency = 80;
 
-        // A register write taken just before a core reset completes
-        fork
-            reg_write(RATE, 32'h3D23D70A);
-            begin
-                do @(posedge clk); while (!(u_master.write_active && u_master.aw_done && u_master.w_done));
-                assert_core_reset();
-                repeat (30) @(posedge clk);
-                release_core_reset();
-            end
-        join
+        // A register write taken just before a core reset completes, inside the map and outside
+        for (int outside = 0; outside < 2; outside++) begin
+            bit [7:0] address;
+            address = outside != 0 ? 8'hC0 : RATE;
+            fork
+                reg_write(address, 32'h3D23D70A);
+                begin
+                    do @(posedge clk); while (!(u_master.write_active && u_master.aw_done && u_master.w_done));
+                    assert_core_reset();
+                    repeat (30) @(posedge clk);
+                    release_core_reset();
+                end
+            join
+        end
         expect_register(RATE, 32'h3D23D70A, "write taken before a core reset");
 
-        // A register read accepted just before a core reset completes
+        // An AW taken just before a core reset, with its W waiting through the reset
+        for (int outside = 0; outside < 2; outside++) begin
+            bit [7:0] address;
+            address = outside != 0 ? 8'hC8 : RATE;
+            fork
+                reg_write(address, 32'h3D4CCCCD, 4'hF, 0, 5);
+                begin
+                    do @(posedge clk); while (!(u_master.write_active && u_master.aw_done));
+                    assert_core_reset();
+                    repeat (30) @(posedge clk);
+                    release_core_reset();
+                end
+            join
+            if (u_master.last_w_cycle < core_release_cycle) fail("a register W was accepted during the core reset");
+        end
+        expect_register(RATE, 32'h3D4CCCCD, "write whose W waited through a core reset");
+
+        // A register read accepted just before a core reset completes, inside the map and outside
         u_master.rready_delay_max = 0;
-        fork
-            begin
-                reg_read(EPSILON, data);
-                if (data != 32'h358637BD) fail($sformatf("EPSILON reads %08h across a core reset", data));
-            end
-            begin
-                do @(posedge clk); while (!(ctrl_phase === 1 && s_axil_arvalid && s_axil_arready));
-                assert_core_reset();
-                repeat (30) @(posedge clk);
-                release_core_reset();
-            end
-        join
+        for (int outside = 0; outside < 2; outside++) begin
+            bit [7:0] address;
+            bit [31:0] expected;
+            address = outside != 0 ? 8'hC4 : EPSILON;
+            expected = outside != 0 ? 0 : 32'h358637BD;
+            fork
+                begin
+                    reg_read(address, data);
+                    if (data != expected) fail($sformatf("register %02h reads %08h across a core reset, expected %08h", address, data, expected));
+                end
+                begin
+                    do @(posedge clk); while (!(ctrl_phase === 1 && s_axil_arvalid && s_axil_arready));
+                    assert_core_reset();
+                    repeat (30) @(posedge clk);
+                    release_core_reset();
+                end
+            join
+        end
         push_consecutive(0, 40);
         end_of_run();
     endtask
@@ -1223,12 +1287,13 @@
         read_status(status);
         if (status[2:1] != 2'b11) fail($sformatf("STATUS %08h before the control reset, expected ERROR and FLUSH_DONE", status));
 
-        // Reset while a register read waits for its R and the core is busy with dirty rows
+        // Reset while a register read outside the map waits for its R and the core
+        // is busy with dirty rows; the first read after the reset gets OKAY
         push_consecutive(60, 200);
         while (board.rows_in < 60 + 60) @(posedge clk);
         fork
             begin
-                reg_read_raw(RATE, data, completed);
+                reg_read_raw(8'hFC, data, completed);
                 if (completed) fail("a register read survived a control reset that came before its R transfer");
             end
             begin
@@ -1252,6 +1317,8 @@
         expect_register(WEIGHT_BASE_HI, {16'b0, WEIGHT_TABLE[47:32]}, "after the control reset");
         expect_register(ACCUM_BASE_LO, ACCUM_TABLE[31:0], "after the control reset");
         expect_register(ACCUM_BASE_HI, {16'b0, ACCUM_TABLE[47:32]}, "after the control reset");
+        reg_write(8'hFC, 32'hFFFFFFFF);
+        expect_register(8'hFC, 0, "after the control reset");
         read_status(status);
         if (status[3:1] != 0) fail($sformatf("STATUS %08h after the control reset, expected FLUSH_DONE, ERROR and FLUSH_BUSY clear", status));
         wait_idle();
@@ -1404,7 +1471,8 @@
         expect_register(RATE, RATE_RESET, "reset value");
         expect_register(EPSILON, EPSILON_RESET, "reset value");
         for (bit [7:0] address = WEIGHT_BASE_LO; address <= AXI_ERRORS; address += 4) expect_register(address, 0, "reset value");
-        for (int address = 8'h38; address <= 8'hFC; address += 4) expect_register(8'(address), 0, "unmapped address");
+        // Outside the map: zero data with SLVERR, which the master checks on every access
+        for (int address = MAP_END; address <= 8'hFC; address += 4) expect_register(8'(address), 0, "outside the map");
 
         // All ones into both bases
         reg_write(WEIGHT_BASE_LO, 32'hFFFFFFFF);
@@ -1429,8 +1497,13 @@
         reg_write(RATE | 8'h3, 32'h3F800000);
         expect_register(RATE | 8'h1, 32'h3F800000, "address bits 1:0");
         expect_register(RATE, 32'h3F800000, "address bits 1:0");
+        reg_write(MAP_END | 8'h3, 32'hFFFFFFFF);
+        reg_write(AXI_ERRORS | 8'h3, 32'hFFFFFFFF);
+        expect_register(MAP_END | 8'h1, 0, "address bits 1:0 outside the map");
+        expect_register(AXI_ERRORS | 8'h3, 0, "address bits 1:0 of the last register");
+        expect_register(8'hFF, 0, "address bits 1:0 outside the map");
 
-        // Writes to unmapped and read-only addresses change nothing
+        // Writes outside the map (SLVERR) and to read-only registers (OKAY) change nothing
         for (int address = 8'h20; address <= 8'hFC; address += 4) reg_write(8'(address), 32'hFFFFFFFF);
         reg_write(CONTROL, 32'hFFFFFFFC);
         reg_write(STATUS, 32'hFFFFFFFB);
@@ -1477,6 +1550,102 @@
             if (offset == 0 && read_at != write_done) note("write and read did not meet on one edge");
         end
 
+        // Responses held back by ready, at both ends of the map and outside it
+        begin
+            bit [7:0] addresses[9];
+            addresses = '{STATUS, CONTROL, RATE, AXI_ERRORS, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC};
+            u_master.bready_delay_min = 6;
+            u_master.bready_delay_max = 6;
+            u_master.rready_delay_min = 6;
+            u_master.rready_delay_max = 6;
+            foreach (addresses[i]) begin
+                data = addresses[i] == STATUS || addresses[i] == CONTROL ? 0 : rng.next();
+                reg_write(addresses[i], data);
+                if (u_master.b_stalls < 4) fail($sformatf("B of the write to %02h waited %0d edges for its ready", addresses[i], u_master.b_stalls));
+                reg_read(addresses[i], seen);
+                if (u_master.r_stalls < 4) fail($sformatf("R of the read of %02h waited %0d edges for its ready", addresses[i], u_master.r_stalls));
+                if (seen !== quiet_value(addresses[i])) begin
+                    fail($sformatf("register %02h reads %08h with a slow ready, expected %08h", addresses[i], seen, quiet_value(addresses[i])));
+                end
+            end
+            u_master.bready_delay_min = 0;
+            u_master.bready_delay_max = 0;
+            u_master.rready_delay_min = 0;
+            u_master.rready_delay_max = 0;
+        end
+
+        // Each write's response follows its own AW, in every order of AW and W,
+        // with a read of the other kind started together and idle address buses
+        // pointing at the other kind
+        begin
+            bit [7:0] writes[8];
+            bit [7:0] reads[8];
+            int aw_delays[3];
+            int w_delays[3];
+            string orders[3];
+            writes = '{8'h38, RATE, 8'hFC, EPSILON, 8'h3C, AXI_ERRORS, 8'h80, ACCUM_BASE_LO};
+            reads = '{RATE, 8'hFC, CONTROL, 8'h38, STATUS, 8'h44, EPSILON, 8'hC0};
+            aw_delays = '{0, 3, 0};
+            w_delays = '{3, 0, 0};
+            orders = '{"AW before W", "AW after W", "AW with W"};
+            u_master.swap_idle_addresses = 1;
+            u_master.bready_delay_max = 3;
+            u_master.rready_delay_max = 3;
+            for (int order = 0; order < 3; order++) begin
+                foreach (writes[i]) begin
+                    write_and_read(writes[i], rng.next(), 4'hF, aw_delays[order], w_delays[order], reads[i], i % 2, orders[order]);
+                    if (order == 0 && u_master.last_aw_cycle >= u_master.last_w_cycle
+                        || order == 1 && u_master.last_aw_cycle <= u_master.last_w_cycle
+                        || order == 2 && u_master.last_aw_cycle != u_master.last_w_cycle) begin
+                        fail($sformatf("write to %02h: %s not reached (AW at %0d, W at %0d)", writes[i], orders[order],
+                                       u_master.last_aw_cycle, u_master.last_w_cycle));
+                    end
+                    expect_register(writes[i], quiet_value(writes[i]), orders[order]);
+                end
+            end
+            u_master.bready_delay_max = 0;
+            u_master.rready_delay_max = 0;
+            expect_quiet_registers("after writes in every order");
+        end
+
+        // A write and a read on one edge, one inside the map and one outside
+        begin
+            bit [7:0] writes[5];
+            bit [7:0] reads[5];
+            int met;
+            writes = '{8'h40, RATE, 8'hFC, EPSILON, 8'h3C};
+            reads = '{RATE, 8'h80, CONTROL, 8'h38, 8'hF8};
+            foreach (writes[i]) begin
+                met = 0;
+                for (int offset = -1; offset <= 2; offset++) begin
+                    write_and_read(writes[i], rng.next(), 4'hF, offset > 0 ? offset : 0, offset > 0 ? offset : 0, reads[i],
+                                   offset < 0 ? 1 : 0, "write and read on one edge");
+                    if (u_master.last_ar_cycle == u_master.last_done_cycle) met++;
+                end
+                if (met == 0) fail($sformatf("the write to %02h and the read of %02h never met on one edge", writes[i], reads[i]));
+            end
+            expect_quiet_registers("after writes and reads on one edge");
+        end
+
+        // Random writes and reads over the whole address space. Writes to CONTROL
+        // keep bits 1:0 low, since a flush or a clear would change STATUS.
+        u_master.bready_delay_max = 4;
+        u_master.rready_delay_max = 4;
+        for (int i = 0; i < 48; i++) begin
+            bit [7:0] write_address;
+            bit [7:0] read_address;
+            write_address = 8'(rng.chance(50) ? rng.range(0, MAP_END - 1) : rng.range(MAP_END, 8'hFF));
+            read_address = 8'(rng.chance(50) ? rng.range(0, MAP_END - 1) : rng.range(MAP_END, 8'hFF));
+            data = rng.next();
+            if (write_address[7:2] == CONTROL[7:2]) data[1:0] = 0;
+            write_and_read(write_address, data, 4'(rng.next()), rng.range(0, 3), rng.range(0, 3), read_address, rng.range(0, 2),
+                           "random access");
+        end
+        u_master.swap_idle_addresses = 0;
+        u_master.bready_delay_max = 0;
+        u_master.rready_delay_max = 0;
+        expect_quiet_registers("after random accesses");
+
         // In test mode ctrl_phase is held high, and the register port follows clk
         @(posedge clk);
         #(period_ns * 0.3);
@@ -1505,6 +1674,21 @@
         board.new_tables(0, 0);
         set_tables(WEIGHT_TABLE, ACCUM_TABLE);
         push_consecutive(0, 8);
+
+        // With counters running and ERROR set, writes of all ones outside the map
+        // neither clear a counter or ERROR nor request a flush
+        u_memory.r_error_percent = 100;
+        push_consecutive(100, 4);
+        wait_idle();
+        u_memory.r_error_percent = 0;
+        for (int address = MAP_END; address <= 8'hFC; address += 4) reg_write(8'(address), 32'hFFFFFFFF);
+        check_counters("after writes outside the map");
+        if (board.error_responses == 0) fail("no error response was injected");
+        expect_register(STATUS, IDLE | ERROR, "after writes outside the map");
+        foreach (shadow[address]) expect_register(address, shadow[address], "after writes outside the map");
+        expect_register(CONTROL, 0, "after writes outside the map");
+        reg_write(STATUS, ERROR);
+        expect_register(STATUS, IDLE, "ERROR cleared");
         end_of_run();
     endtask
 
--- a/tb/eou_tb_axil_master.sv
+++ b/tb/eou_tb_axil_master.sv
@@ -28,12 +28,23 @@
     output logic        rready
 );
 
-    // Ready delays in control cycles, drawn up to these limits
+    // Ready delays in control cycles, drawn between these limits
+    int bready_delay_min = 0;
     int bready_delay_max = 0;
+    int rready_delay_min = 0;
     int rready_delay_max = 0;
     int timeout = 4000;
     random_source rng;
 
+    // While set, an idle address bus carries an address from the other side of
+    // the map's end, so that a response taken from the bus after the transfer
+    // differs from the one its own address asks for
+    bit swap_idle_addresses = 0;
+
+    function automatic bit [7:0] other_side(bit [7:0] address);
+        return address >= MAP_END ? 8'h08 : 8'hFC;
+    endfunction
+
     // Cycles of the last transfers, for checks that depend on edges
     longint last_aw_cycle;
     longint last_w_cycle;
@@ -70,12 +81,17 @@
     int w_wait;
     int b_wait;
     int write_elapsed;
+    // Edges at which the response waited for its ready
+    int b_stalls;
+    bit b_reported;
 
     // Read channel state
     bit read_active;
     bit ar_done;
     int r_wait;
     int read_elapsed;
+    int r_stalls;
+    bit r_reported;
 
     initial begin
         rng = new(64'h1A71);
@@ -131,13 +147,17 @@
                     w_done = 0;
                     aw_wait = write_aw_delay;
                     w_wait = write_w_delay;
-                    b_wait = bready_delay_max > 0 ? rng.range(0, bready_delay_max) : 0;
+                    b_wait = bready_delay_max > 0 ? rng.range(bready_delay_min, bready_delay_max) : 0;
                     write_elapsed = 0;
+                    b_stalls = 0;
+                    b_reported = 0;
+                    if (swap_idle_addresses) awaddr <= other_side(write_address);
                 end else if (write_active) begin
                     if (awvalid && awready) begin
                         aw_done = 1;
                         last_aw_cycle = cycle;
                         awvalid <= 0;
+                        if (swap_idle_addresses) awaddr <= other_side(write_address);
                     end
                     if (wvalid && wready) begin
                         w_done = 1;
@@ -145,11 +165,17 @@
                         wvalid <= 0;
                     end
                     if (aw_done && w_done) last_done_cycle = last_aw_cycle > last_w_cycle ? last_aw_cycle : last_w_cycle;
-                    if (bready && bvalid) begin
-                        if (bresp !== 2'b00) fail($sformatf("register write to %02h: response %b", write_address, bresp));
-                        end_write(1);
-                    end else if (bvalid && !(aw_done && w_done)) begin
+                    if (bvalid && !(aw_done && w_done)) begin
                         fail($sformatf("register write to %02h: B response before the write was taken", write_address));
+                    end else if (bvalid) begin
+                        // Checked at every edge of the wait, not only at the transfer
+                        if (bresp !== register_response(write_address) && !b_reported) begin
+                            fail($sformatf("register write to %02h: response %b, expected %b", write_address, bresp,
+                                           register_response(write_address)));
+                            b_reported = 1;
+                        end
+                        if (bready) end_write(1);
+                        else b_stalls++;
                     end
                 end
                 if (write_active) begin
@@ -184,20 +210,32 @@
                 if (!read_active && read_requests != read_finished) begin
                     read_active = 1;
                     ar_done = 0;
-                    r_wait = rready_delay_max > 0 ? rng.range(0, rready_delay_max) : 0;
+                    r_wait = rready_delay_max > 0 ? rng.range(rready_delay_min, rready_delay_max) : 0;
                     read_elapsed = 0;
+                    r_stalls = 0;
+                    r_reported = 0;
                 end else if (read_active) begin
                     if (arvalid && arready) begin
                         ar_done = 1;
                         last_ar_cycle = cycle;
                         arvalid <= 0;
+                        if (swap_idle_addresses) araddr <= other_side(read_address);
                     end
-                    if (rready && rvalid) begin
-                        read_data = rdata;
-                        if (rresp !== 2'b00) fail($sformatf("register read of %02h: response %b", read_address, rresp));
-                        end_read(1);
-                    end else if (rvalid && !ar_done) begin
+                    if (rvalid && !ar_done) begin
                         fail($sformatf("register read of %02h: R before the AR was taken", read_address));
+                    end else if (rvalid) begin
+                        // Outside the map the data are zero as well
+                        if ((rresp !== register_response(read_address) || (read_address >= MAP_END && rdata !== 0)) && !r_reported) begin
+                            fail($sformatf("register read of %02h: response %b data %08h, expected %b", read_address, rresp, rdata,
+                                           register_response(read_address)));
+                            r_reported = 1;
+                        end
+                        if (rready) begin
+                            read_data = rdata;
+                            end_read(1);
+                        end else begin
+                            r_stalls++;
+                        end
                     end
                 end
                 if (read_active) begin
@@ -244,8 +282,13 @@
                     fail($sformatf("register port control is unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                                    awready, wready, arready, bvalid, rvalid));
                 end
-                if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp)) fail("register B changed before it was taken");
-                if (last_rvalid && !last_rready && (!rvalid || {rdata, rresp} != last_r)) fail("register R changed before it was taken");
+                if (last_bvalid && !last_bready && (bvalid !== 1 || bresp !== last_bresp)) begin
+                    fail($sformatf("register B changed before it was taken: response %b, then valid %b response %b", last_bresp, bvalid, bresp));
+                end
+                if (last_rvalid && !last_rready && (rvalid !== 1 || {rdata, rresp} !== last_r)) begin
+                    fail($sformatf("register R changed before it was taken: data %08h response %b, then valid %b data %08h response %b",
+                                   last_r[33:2], last_r[1:0], rvalid, rdata, rresp));
+                end
                 last_bvalid <= bvalid;
                 last_bready <= bready;
                 last_bresp <= bresp;
--- a/tb/eou_tb_pkg.sv
+++ b/tb/eou_tb_pkg.sv
@@ -39,6 +39,15 @@
         report::remark(message);
     endfunction
 
+    // Register port responses; address bits 1:0 are ignored
+    localparam bit [7:0] MAP_END = 8'h38;
+    localparam bit [1:0] OKAY = 2'b00;
+    localparam bit [1:0] SLVERR = 2'b10;
+
+    function automatic bit [1:0] register_response(bit [7:0] address);
+        return address >= MAP_END ? SLVERR : OKAY;
+    endfunction
+
     // FP32 arithmetic
 
     function automatic bit is_nan(bit [31:0] x);
