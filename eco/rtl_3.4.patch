Release 3.4 RTL, applied after the revision 3.3 patch: the clk side holds its register answer across rst_n and marks it void instead, the APB side takes that mark in apb_pslverr alone at the edge that takes the answer, apb_prdata reads 0 while apb_pslverr is 1, and ID reads 0x5346_0304.

--- a/rtl/top/slice_apb.v
+++ b/rtl/top/slice_apb.v
@@ -21,10 +21,11 @@
     output reg         request_start,
     input  wire        acknowledge,
     input  wire        response_error,
-    input  wire [31:0] response_data
+    input  wire [31:0] response_data,
+    input  wire        response_void
 );
 
-    localparam ID_VALUE = 32'h5346_0303;
+    localparam ID_VALUE = 32'h5346_0304;
 
     // PENDING_QUERIES 12, WAIT_DEPTH 4, and 4 credits on each channel
     localparam CONFIG_VALUE = 32'h0004_444C;
@@ -102,13 +103,22 @@
 
     // Access control. APB registers and refusals answer in the first
     // access cycle. A main-clock register waits for the handshake, whose
-    // address and data stay stable while the request is high.
+    // address and data stay stable while the request is high. At the edge
+    // that takes the answer, apb_pslverr alone also takes response_void,
+    // which rst_n raises asynchronously to apb_pclk, and apb_prdata shows 0
+    // whenever apb_pslverr is 1, so that a reset close to that edge gives
+    // either the answer or PSLVERR with 0, never a mixture.
+    reg [31:0] apb_prdata_reg;
+
+    always @(*) begin
+        apb_prdata = apb_pslverr ? 32'd0 : apb_prdata_reg;
+    end
 
     always @(posedge apb_pclk) begin
         if (!rst_n) begin
             apb_pready_reg <= 1'b0;
             apb_pslverr <= 1'b0;
-            apb_prdata <= 32'd0;
+            apb_prdata_reg <= 32'd0;
             waiting <= 1'b0;
             request <= 1'b0;
             request_select <= 3'd0;
@@ -118,15 +128,15 @@
             if (apb_psel && apb_penable) begin
                 apb_pready_reg <= 1'b0;
                 apb_pslverr <= 1'b0;
-                apb_prdata <= 32'd0;
+                apb_prdata_reg <= 32'd0;
             end
         end else if (waiting) begin
             if (request && acknowledge_seen) begin
                 request <= 1'b0;
                 waiting <= 1'b0;
                 apb_pready_reg <= 1'b1;
-                apb_pslverr <= response_error;
-                apb_prdata <= response_error ? 32'd0 : response_data;
+                apb_pslverr <= response_error || response_void;
+                apb_prdata_reg <= response_error ? 32'd0 : response_data;
             end else if (!clk_ready_seen) begin
                 request <= 1'b0;
                 waiting <= 1'b0;
@@ -144,7 +154,7 @@
             end else begin
                 apb_pready_reg <= 1'b1;
                 apb_pslverr <= !local_access;
-                apb_prdata <= (local_access && !apb_pwrite) ? apb_value : 32'd0;
+                apb_prdata_reg <= (local_access && !apb_pwrite) ? apb_value : 32'd0;
             end
         end
     end
--- a/rtl/top/slice_registers.v
+++ b/rtl/top/slice_registers.v
@@ -10,6 +10,7 @@
     output reg         acknowledge,
     output reg         response_error,
     output reg  [31:0] response_data,
+    output wire        response_void,
     input  wire        clk_ready,
     output reg         start_request,
     input  wire        start_done,
@@ -122,14 +123,16 @@
         endcase
     end
 
-    // Handshake, acknowledged at once or after the BIST start check
+    // Handshake, acknowledged at once or after the BIST start check. The
+    // answer, response_error and response_data, has no reset: it is written
+    // only when the request is taken or the start check ends, so it stays
+    // stable while the synchronized request or acknowledge is high, across
+    // rst_n too.
     always @(posedge clk) begin
         if (!rst_n) begin
             acknowledge <= 1'b0;
             starting <= 1'b0;
             start_request <= 1'b0;
-            response_error <= 1'b0;
-            response_data <= 32'd0;
         end else begin
             start_request <= 1'b0;
             if (act) begin
@@ -151,4 +154,22 @@
         end
     end
 
+    // An answer that rst_n overtakes is void. answer_void is set by the reset
+    // and held until the request has been seen low, and response_void also
+    // rises with the reset itself, which the synchronizer asserts at once. The
+    // APB side takes response_void in one register at the edge at which it
+    // takes the answer, so a reset asserted at least one clk cycle before that
+    // edge ends the access with PSLVERR.
+    reg answer_void;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            answer_void <= 1'b1;
+        end else if (!request_seen) begin
+            answer_void <= 1'b0;
+        end
+    end
+
+    assign response_void = !rst_n || answer_void;
+
 endmodule
--- a/rtl/top/snoop_slice.v
+++ b/rtl/top/snoop_slice.v
@@ -247,6 +247,7 @@
     wire        register_acknowledge;
     wire        register_error;
     wire [31:0] register_data;
+    wire        register_void;
 
     slice_registers u_registers (
         .clk              (clk),
@@ -258,6 +259,7 @@
         .acknowledge      (register_acknowledge),
         .response_error   (register_error),
         .response_data    (register_data),
+        .response_void    (register_void),
         .clk_ready        (clk_ready),
         .start_request    (start_request),
         .start_done       (start_done),
@@ -296,7 +298,8 @@
         .request_start   (register_start),
         .acknowledge     (register_acknowledge),
         .response_error  (register_error),
-        .response_data   (register_data)
+        .response_data   (register_data),
+        .response_void   (register_void)
     );
 
     // Scan order
