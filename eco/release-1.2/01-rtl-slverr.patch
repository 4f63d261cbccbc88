--- a/rtl/eou_regs.sv
+++ b/rtl/eou_regs.sv
@@ -3,7 +3,9 @@
 // returns the value at the edge of its AR transfer. RATE, EPSILON and the bases
 // reset only at power-on. The flush request is raised toward the lanes only once
 // no lane still reports an earlier flush done, then dropped when every lane
-// reports this one done.
+// reports this one done. An access whose word offset lies outside the map gets
+// SLVERR; its response bit is taken with the address and held while the response
+// waits, since no new address is accepted until then.
 module eou_regs (
     input  logic        clk_ctrl,
     input  logic        ctrl_reset_n,
@@ -78,8 +80,12 @@
     assign s_axil_arready = arready_q && port_open;
     assign s_axil_bvalid  = bvalid_q && ctrl_reset_n;
     assign s_axil_rvalid  = rvalid_q && ctrl_reset_n;
-    assign s_axil_bresp   = 2'b00;
-    assign s_axil_rresp   = 2'b00;
+    // SLVERR for an access outside the map, OKAY otherwise
+    logic write_error_q;
+    logic read_error_q;
+
+    assign s_axil_bresp   = {write_error_q, 1'b0};
+    assign s_axil_rresp   = {read_error_q, 1'b0};
 
     // Address bits 1:0 are ignored
     logic unused_address;
@@ -131,7 +137,8 @@
 
     always_ff @(posedge clk_ctrl) begin
         if (aw_taken) begin
-            aw_address_q <= s_axil_awaddr[7:2];
+            aw_address_q  <= s_axil_awaddr[7:2];
+            write_error_q <= s_axil_awaddr[7:2] > AXI_ERRORS;
         end
         if (w_taken) begin
             w_data_q   <= s_axil_wdata;
@@ -307,6 +314,7 @@
 
     always_ff @(posedge read_clk) begin
         s_axil_rdata <= read_value;
+        read_error_q <= s_axil_araddr[7:2] > AXI_ERRORS;
     end
 
 endmodule
