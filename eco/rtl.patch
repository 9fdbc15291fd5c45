Revision 1.1 RTL: the STALL_COUNT register at 0x028 (a registered stall and a 32-bit counter in the main-clock registers, read through select 7) and ID 0x5346_0101.

diff -ru a/rtl/top/slice_apb.v b/rtl/top/slice_apb.v
--- a/rtl/top/slice_apb.v
+++ b/rtl/top/slice_apb.v
@@ -24,7 +24,7 @@
     input  wire [31:0] response_data
 );
 
-    localparam ID_VALUE = 32'h5346_0100;
+    localparam ID_VALUE = 32'h5346_0101;
 
     // PENDING_QUERIES 12, WAIT_DEPTH 4, and 4 credits on each channel
     localparam CONFIG_VALUE = 32'h0004_444C;
@@ -66,9 +66,9 @@
         .data_out (acknowledge_seen)
     );
 
-    // Decode offsets 0x000 to 0x024
+    // Decode offsets 0x000 to 0x028
     wire [9:0] word = apb_paddr[11:2];
-    wire       listed = (word <= 10'd9);
+    wire       listed = (word <= 10'd10);
     wire       apb_register = (word <= 10'd2) || (word == 10'd9);
     wire       read_only = (word != 10'd1) && (word != 10'd3);
     reg [31:0] apb_value;
diff -ru a/rtl/top/slice_registers.v b/rtl/top/slice_registers.v
--- a/rtl/top/slice_registers.v
+++ b/rtl/top/slice_registers.v
@@ -18,7 +18,9 @@
     input  wire [15:0] bist_cycles,
     input  wire        request_accepted,
     input  wire        query_sent,
-    input  wire        binv_sent
+    input  wire        binv_sent,
+    input  wire        request_offered,
+    input  wire        request_ready
 );
 
     localparam SELECT_BIST_CTRL   = 3'd0;
@@ -27,6 +29,7 @@
     localparam SELECT_REQ_COUNT   = 3'd3;
     localparam SELECT_QRY_COUNT   = 3'd4;
     localparam SELECT_BINV_COUNT  = 3'd5;
+    localparam SELECT_STALL_COUNT = 3'd7;
 
     reg [31:0] request_count;
     reg [31:0] query_count;
@@ -51,6 +54,23 @@
         end
     end
 
+    // Stall counter. The stall is registered first, from the ingress's ready
+    // register rather than the ready port, which the raw reset gates.
+    reg        stalled;
+    reg [31:0] stall_count;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            stalled <= 1'b0;
+            stall_count <= 32'd0;
+        end else begin
+            stalled <= request_offered && !request_ready;
+            if (stalled) begin
+                stall_count <= stall_count + 32'd1;
+            end
+        end
+    end
+
     // Synchronize the request
     wire request_seen;
 
@@ -85,6 +105,7 @@
             SELECT_REQ_COUNT:   read_value = request_count;
             SELECT_QRY_COUNT:   read_value = query_count;
             SELECT_BINV_COUNT:  read_value = binv_count;
+            SELECT_STALL_COUNT: read_value = stall_count;
             default:            read_value = 32'd0;
         endcase
     end
diff -ru a/rtl/top/snoop_slice.v b/rtl/top/snoop_slice.v
--- a/rtl/top/snoop_slice.v
+++ b/rtl/top/snoop_slice.v
@@ -264,7 +264,9 @@
         .bist_cycles      (bist_cycles),
         .request_accepted (request_accepted),
         .query_sent       (ms_qry_valid_reg),
-        .binv_sent        (ms_binv_valid_reg)
+        .binv_sent        (ms_binv_valid_reg),
+        .request_offered  (hn_req_valid),
+        .request_ready    (hn_req_ready_reg)
     );
 
     // APB slave
