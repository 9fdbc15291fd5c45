Revision 3.3 RTL: the slice grants QRSP_CREDITS query-response credits once the array clear after rst_n has ended, never on an edge that returns one, and ID reads 0x5346_0303.

--- a/rtl/top/slice_apb.v
+++ b/rtl/top/slice_apb.v
@@ -24,7 +24,7 @@
     input  wire [31:0] response_data
 );
 
-    localparam ID_VALUE = 32'h5346_0201;
+    localparam ID_VALUE = 32'h5346_0303;
 
     // PENDING_QUERIES 12, WAIT_DEPTH 4, and 4 credits on each channel
     localparam CONFIG_VALUE = 32'h0004_444C;
--- a/rtl/top/slice_query_engine.v
+++ b/rtl/top/slice_query_engine.v
@@ -10,6 +10,7 @@
     output reg          ms_qry_valid_reg,
     output wire [79:0]  ms_qry_data_reg,
     input  wire         ms_qry_credit,
+    input  wire         clk_ready,
     input  wire         ms_qrsp_valid,
     input  wire [15:0]  ms_qrsp_data,
     output reg          ms_qrsp_credit_reg,
@@ -140,12 +141,32 @@
         end
     end
 
-    // Return every response's credit, dropped ones too
+    // Query-response credits still to grant after reset, in a Johnson code:
+    // 000 owes four, then 001, 011, 111, and 110 owes none. The spare flops
+    // that hold it have no reset pin, so the reset is a term of the next
+    // state, and each bit is written as the spare gates form it.
+    reg  [2:0] grants_owed;
+    wire       grants_done = grants_owed[2] && !grants_owed[0];
+    wire       credit_grant = clk_ready && !grants_done && !response_valid;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            grants_owed <= 3'b000;
+        end else begin
+            grants_owed[0] <= credit_grant ? !grants_owed[2] : grants_owed[0];
+            grants_owed[1] <= grants_owed[1] || (credit_grant && grants_owed[0]);
+            grants_owed[2] <= grants_owed[2] || (credit_grant && grants_owed[1]);
+        end
+    end
+
+    // Grant once the array clear has ended, on edges that return no credit,
+    // so that a grant and a return never merge. Every response's credit is
+    // returned, dropped ones too.
     always @(posedge clk) begin
         if (!rst_n) begin
             ms_qrsp_credit_reg <= 1'b0;
         end else begin
-            ms_qrsp_credit_reg <= response_valid;
+            ms_qrsp_credit_reg <= response_valid || credit_grant;
         end
     end
 
--- a/rtl/top/snoop_slice.v
+++ b/rtl/top/snoop_slice.v
@@ -143,6 +143,7 @@
     wire [79:0] ms_qry_data_reg;
     wire        ms_qrsp_credit_reg;
     wire        query_idle;
+    wire        clk_ready;
 
     slice_query_engine u_query_engine (
         .clk                (clk),
@@ -154,6 +155,7 @@
         .ms_qry_valid_reg   (ms_qry_valid_reg),
         .ms_qry_data_reg    (ms_qry_data_reg),
         .ms_qry_credit      (ms_qry_credit),
+        .clk_ready          (clk_ready),
         .ms_qrsp_valid      (ms_qrsp_valid),
         .ms_qrsp_data       (ms_qrsp_data),
         .ms_qrsp_credit_reg (ms_qrsp_credit_reg),
@@ -200,7 +202,6 @@
     wire        start_request;
     wire        start_done;
     wire        start_error;
-    wire        clk_ready;
     wire        bist_busy;
     wire        bist_done;
     wire        bist_pass;
