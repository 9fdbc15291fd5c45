Revision 2.1 RTL: STALL_COUNT counts only the edges whose ready register was loaded while the slice accepted requests (accept_open, registered without a reset), and the ID reads 0x5346_0201.

diff -ru a/rtl/top/slice_apb.v b/rtl/top/slice_apb.v
--- a/rtl/top/slice_apb.v
+++ b/rtl/top/slice_apb.v
@@ -24,7 +24,7 @@
     input  wire [31:0] response_data
 );
 
-    localparam ID_VALUE = 32'h5346_0101;
+    localparam ID_VALUE = 32'h5346_0201;
 
     // PENDING_QUERIES 12, WAIT_DEPTH 4, and 4 credits on each channel
     localparam CONFIG_VALUE = 32'h0004_444C;
diff -ru a/rtl/top/slice_registers.v b/rtl/top/slice_registers.v
--- a/rtl/top/slice_registers.v
+++ b/rtl/top/slice_registers.v
@@ -20,7 +20,8 @@
     input  wire        query_sent,
     input  wire        binv_sent,
     input  wire        request_offered,
-    input  wire        request_ready
+    input  wire        request_ready,
+    input  wire        accept_open
 );
 
     localparam SELECT_BIST_CTRL   = 3'd0;
@@ -55,16 +56,27 @@
     end
 
     // Stall counter. The stall is registered first, from the ingress's ready
-    // register rather than the ready port, which the raw reset gates.
+    // register rather than the ready port, which the raw reset gates. Only a
+    // ready register that was loaded while the slice accepted requests counts,
+    // so accept_open is registered alongside it: a 0 loaded then comes from the
+    // ingress queues' room, that is from traffic. That register has no reset,
+    // as the generation flop has none: clk_ready falls at the first edge of a
+    // reset and the reset synchronizer holds the reset for at least two edges,
+    // so it holds 0 before the stall flop leaves reset.
+    reg        accept_seen;
     reg        stalled;
     reg [31:0] stall_count;
 
     always @(posedge clk) begin
+        accept_seen <= accept_open;
+    end
+
+    always @(posedge clk) begin
         if (!rst_n) begin
             stalled <= 1'b0;
             stall_count <= 32'd0;
         end else begin
-            stalled <= request_offered && !request_ready;
+            stalled <= request_offered && !request_ready && accept_seen;
             if (stalled) begin
                 stall_count <= stall_count + 32'd1;
             end
diff -ru a/rtl/top/snoop_slice.v b/rtl/top/snoop_slice.v
--- a/rtl/top/snoop_slice.v
+++ b/rtl/top/snoop_slice.v
@@ -267,7 +267,8 @@
         .query_sent       (ms_qry_valid_reg),
         .binv_sent        (ms_binv_valid_reg),
         .request_offered  (hn_req_valid),
-        .request_ready    (hn_req_ready_reg)
+        .request_ready    (hn_req_ready_reg),
+        .accept_open      (accept_open)
     );
 
     // APB slave
