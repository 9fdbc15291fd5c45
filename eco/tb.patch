Revision 2.1 testbench: ID 0x5346_0201, STALL_COUNT counted only on edges whose ready register was loaded while the slice accepted requests, new tests of the hold-off, BIST and clear windows, of traffic stalls, of both resets, of read data with bit 8 or 9 set, of every STATUS bit through both resets, of SCRATCH after an apb_presetn pulse between two edges, and of every pending entry allocated alone after answers that find its candidate dropped, and the stall counter proof on the new rule.

diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,9 +72,9 @@
       "+test=queries +seed=3",
       "+test=evicts,read_unique +seed=4",
       "+test=hot_set,same_bank +seed=6",
-      "+test=backpressure,entries +seed=5",
-      "+test=reset,first_grant +seed=7",
-      "+test=registers,apb_reset,stall_count +seed=8",
+      "+test=backpressure,entries,entries_free +seed=5",
+      "+test=reset,first_grant,stall_resets,stall_windows +seed=7",
+      "+test=registers,apb_reset,stall_count,stall_traffic,readback,status,apb_pulse +seed=8",
       "+test=scan_capture +seed=9 +memory_fault=u_binv_queue.u_ram_a,u_binv_queue.u_ram_b +memory_fault_row=0 +memory_fault_bit=13 +memory_fault_value=0",
       "+test=bist_faults +memory_fault=u_bank_nw.u_presence1,u_bank_ne.u_tag0,u_bank_sw.u_age,u_binv_queue.u_ram_b +memory_fault_row=37 +memory_fault_bit=70 +memory_fault_value=1 +memory_fault_to_ns=27000",
       "+test=bist_faults +memory_fault=u_bank_se.u_tag0,u_bank_nw.u_tag1,u_bank_ne.u_presence0,u_bank_se.u_age,u_binv_queue.u_ram_a +memory_fault_row=200 +memory_fault_bit=18 +memory_fault_value=0 +memory_fault_to_ns=27000"
diff -ru a/tb/apb_master.sv b/tb/apb_master.sv
--- a/tb/apb_master.sv
+++ b/tb/apb_master.sv
@@ -92,4 +92,28 @@
     apb_penable = 0;
   endtask
 
+  // Leave the bus idle with this address on it
+  task automatic park(input bit [11:0] address);
+    @(negedge apb_pclk);
+    apb_paddr = address;
+  endtask
+
+  // Start a read and leave it after its first access cycle, with another address on the idle bus
+  task automatic leave_read(input bit [11:0] address, input bit [11:0] parked_address, output bit answered);
+    @(negedge apb_pclk);
+    apb_psel = 1;
+    apb_penable = 0;
+    apb_pwrite = 0;
+    apb_paddr = address;
+    apb_pwdata = 32'(address) * 32'h0101_0101;
+    @(negedge apb_pclk);
+    apb_penable = 1;
+    @(posedge apb_pclk);
+    answered = apb_pready === 1'b1;
+    @(negedge apb_pclk);
+    apb_psel = 0;
+    apb_penable = 0;
+    apb_paddr = parked_address;
+  endtask
+
 endmodule
diff -ru a/tb/mesh_agent.sv b/tb/mesh_agent.sv
--- a/tb/mesh_agent.sv
+++ b/tb/mesh_agent.sv
@@ -50,6 +50,8 @@
   bit              hold_binv_credits;
   bit              hold_line_valid;
   line_t           hold_line;
+  bit              release_line_valid;
+  line_t           release_line;
   bit              keep_stale;
   bit              newest_first;
 
@@ -79,6 +81,7 @@
     hold_qry_credits = 0;
     hold_binv_credits = 0;
     hold_line_valid = 0;
+    release_line_valid = 0;
     hold_line = '0;
     keep_stale = 0;
     newest_first = 0;
@@ -231,7 +234,10 @@
       return 1;
     if (job.stale)
       return !hold_answers;
-    if (hold_answers || (hold_line_valid && job.line == hold_line))
+    // Answers held back, except those for the one line let through
+    if (hold_answers && !(release_line_valid && job.line == release_line))
+      return 0;
+    if (hold_line_valid && job.line == hold_line)
       return 0;
     // Earlier fills of the line to this cluster complete first
     return !model.fill_pending(job.cluster, job.line);
diff -ru a/tb/proofs/stall_counter.sby b/tb/proofs/stall_counter.sby
--- a/tb/proofs/stall_counter.sby
+++ b/tb/proofs/stall_counter.sby
@@ -11,19 +11,21 @@
 hierarchy -top slice_registers
 proc
 flatten
-expose w:stalled w:stall_count
+expose w:stalled w:stall_count w:accept_seen
 rename slice_registers registers_exposed
 read_verilog -sv -formal stall_counter.sv
 hierarchy -top stall_counter
 prep -top stall_counter
 
-# Stop unless the wrap and a checked read can be reached from a free start. The sat command with -falsify fails
-# when it proves the signal always 0, and runs on a copy without the assertions, which it cannot model.
+# Stop unless the wrap, an offered edge left out and a checked read can be reached from a free start. The sat
+# command with -falsify fails when it proves the signal always 0, and runs on a copy without the assertions, which
+# it cannot model.
 design -save model
 flatten
 chformal -lower
 chformal -assert -remove
 sat -seq 2 -prove-skip 1 -set-assumes -prove wrap_reached 0 -falsify
+sat -seq 2 -prove-skip 1 -set-assumes -prove skip_reached 0 -falsify
 sat -seq 9 -prove-skip 8 -set-assumes -prove read_reached 0 -falsify
 design -load model
 
diff -ru a/tb/proofs/stall_counter.sv b/tb/proofs/stall_counter.sv
--- a/tb/proofs/stall_counter.sv
+++ b/tb/proofs/stall_counter.sv
@@ -15,7 +15,8 @@
     input wire        query_sent,
     input wire        binv_sent,
     input wire        request_offered,
-    input wire        request_ready
+    input wire        request_ready,
+    input wire        accept_open
 );
 
     wire        acknowledge;
@@ -24,6 +25,7 @@
     wire        start_request;
     wire        stalled;
     wire [31:0] stall_count;
+    wire        accept_seen;
 
     registers_exposed u_registers (
         .clk              (clk),
@@ -46,8 +48,10 @@
         .binv_sent        (binv_sent),
         .request_offered  (request_offered),
         .request_ready    (request_ready),
+        .accept_open      (accept_open),
         .stalled          (stalled),
-        .stall_count      (stall_count)
+        .stall_count      (stall_count),
+        .accept_seen      (accept_seen)
     );
 
     localparam [2:0] SELECT_STALL_COUNT = 3'd7;
@@ -55,12 +59,16 @@
     wire port_stall = request_offered && !request_ready;
     wire stall_read = (request_select == SELECT_STALL_COUNT) && !request_write && !request_start;
 
-    // Keep the inputs and state of the last edge
+    // Keep the inputs and state of the last edge. An edge counts only when accept_open was 1 at the edge
+    // before, which is when the ready register that the edge samples was loaded.
     reg [2:0]  steps = 3'd0;
     reg        last_rst_n;
     reg        last_port_stall;
     reg        last_stalled;
     reg [31:0] last_count;
+    reg        accepting;
+    reg        last_accepting;
+    wire       counted_stall = port_stall && accepting;
 
     // Count stalled edges from the ports, and keep the counts after the last three edges
     reg [31:0] port_count;
@@ -83,11 +91,13 @@
         last_port_stall <= port_stall;
         last_stalled <= stalled;
         last_count <= stall_count;
+        accepting <= accept_open;
+        last_accepting <= accepting;
 
         if (!rst_n) begin
             port_count <= 32'd0;
         end else begin
-            port_count <= port_count + {31'd0, port_stall};
+            port_count <= port_count + {31'd0, counted_stall};
         end
         last_port_count <= port_count;
         older_port_count <= last_port_count;
@@ -100,21 +110,23 @@
         start_history <= {start_history[4:0], start_request || start_done || start_error};
     end
 
-    // Start the port count from the block's own state, since the initial state is free
+    // Start the port count and the accept history from the block's own state, since the initial state is free
     always @(*) begin
         if (steps == 3'd0) begin
             assume (port_count == stall_count + {31'd0, stalled});
+            assume (accepting == accept_seen);
         end
     end
 
-    // Check reset, the stall register and the count
+    // Check the accept register, which has no reset, then reset, the stall register and the count
     always @(*) begin
         if (steps != 3'd0) begin
+            assert (accept_seen == accepting);
             if (!last_rst_n) begin
                 assert (stall_count == 32'd0);
                 assert (!stalled);
             end else begin
-                assert (stalled == last_port_stall);
+                assert (stalled == (last_port_stall && last_accepting));
                 if (last_stalled) begin
                     assert (stall_count == last_count + 32'd1);
                 end else begin
@@ -155,8 +167,10 @@
         end
     end
 
-    // Name the wrap and the checked read for the script, which asks the solver to reach both
+    // Name the wrap, an offered edge left out and the checked read for the script, which asks the solver to
+    // reach each
     (* keep *) wire wrap_reached = wrap_edge && (stall_count == 32'd0);
+    (* keep *) wire skip_reached = (steps != 3'd0) && last_rst_n && last_port_stall && !last_accepting && !stalled;
     (* keep *) wire read_reached = read_taken;
 
 endmodule
diff -ru a/tb/tb_snoop_slice.sv b/tb/tb_snoop_slice.sv
--- a/tb/tb_snoop_slice.sv
+++ b/tb/tb_snoop_slice.sv
@@ -19,9 +19,16 @@
   localparam bit [11:0] REG_STALL_COUNT = 12'h028;
   localparam bit [11:0] REG_FIRST_UNLISTED = 12'h02C;
 
-  localparam bit [31:0] ID_VALUE = 32'h5346_0101;
+  localparam bit [31:0] ID_VALUE = 32'h5346_0201;
   localparam int CLEAR_CYCLES_MIN = SETS;
   localparam int BIST_CYCLES_MAX = 40000;
+  localparam int HOLD_OFF_EDGES = 5;
+
+  // A start's hold-off begins at the fifth clk edge after the first one that samples its request
+  localparam int HOLD_OFF_DELAY = 5;
+
+  // BIST_CYCLES is compared with the bench's edge count within a few cycles, far below the 256 of its bit 8
+  localparam int BIST_CYCLES_TOLERANCE = 8;
 
   real  period_ns;
   real  apb_period_ns;
@@ -157,6 +164,29 @@
   int              stall_reads_first;
   int              stall_reads_second;
 
+  // The bench's view of whether the slice accepted requests when the ready register was last loaded
+  typedef enum {ACCEPT_OPEN, ACCEPT_CLOSED, ACCEPT_HOLD_OFF, ACCEPT_DECIDING} accept_state_t;
+  accept_state_t   accept_state;
+  int              hold_off_edge;
+  bit              start_requested;
+  real             start_request_time;
+  int              start_edges;
+  bit              start_in_access;
+  bit [31:0]       undecided_stalls;
+  longint unsigned hold_off_first_cycle;
+  longint unsigned hold_off_end_cycle;
+  bit              hold_off_ready [HOLD_OFF_EDGES + 2];
+  bit              hold_off_valid [HOLD_OFF_EDGES + 2];
+  longint unsigned reopen_cycle;
+  bit              last_ready;
+  bit              last_valid;
+
+  // Edges offered and refused at the ports, and those of them in a maintenance window
+  bit [31:0]       port_stalls;
+  bit [31:0]       window_stalls;
+  bit [31:0]       stall_read_ports [2];
+  bit [31:0]       stall_read_port_value;
+
   // Generate the clocks
   initial begin
     clk = 0;
@@ -205,8 +235,114 @@
   always @(negedge rst_n) begin
     stall_total = 0;
     edges_since_release = 0;
+    accept_state = ACCEPT_CLOSED;
+    start_requested = 0;
+    undecided_stalls = 0;
+  end
+
+  // Note each BIST start written over APB. Its request rises at the apb_pclk edge that ends the first access
+  // cycle, and the answer tells whether the start was accepted. An access answered in its first cycle never
+  // reached the clk side.
+  always @(posedge apb_pclk) begin
+    if (!apb_presetn) begin
+      start_in_access = 0;
+    end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1 && apb_paddr[11:2] == 10'd3 &&
+                 apb_pwdata[0] === 1'b1) begin
+      if (!start_in_access && apb_pready !== 1'b1 && accept_state == ACCEPT_OPEN && rst_n) begin
+        start_requested = 1;
+        start_request_time = $realtime;
+        start_edges = 0;
+      end
+      start_in_access = apb_pready !== 1'b1;
+      if (apb_pready === 1'b1 && accept_state == ACCEPT_DECIDING)
+        decide_start(apb_pslverr === 1'b0);
+    end
   end
 
+  // Settle the edges after a hold-off: the BIST run's if the start was accepted, traffic's if it was refused
+  function automatic void decide_start(bit accepted);
+    if (accepted) begin
+      window_stalls += undecided_stalls;
+      accept_state = ACCEPT_CLOSED;
+    end else begin
+      stall_total += undecided_stalls;
+      accept_state = ACCEPT_OPEN;
+      reopen_cycle = hold_off_end_cycle;
+    end
+    undecided_stalls = 0;
+  endfunction
+
+  // Count a stalled edge as STALL_COUNT must, from the third edge that samples rst_n at 1. An edge whose ready
+  // register was loaded while the slice refused requests for the hold-off, BIST or an array clear is not counted.
+  function automatic void count_stall();
+    bit stalled;
+    bit closed;
+    if (!rst_n) begin
+      edges_since_release = 0;
+      stall_total = 0;
+      accept_state = ACCEPT_CLOSED;
+      return;
+    end
+    edges_since_release++;
+
+    // Find the hold-off from the edge that first samples the start request
+    if (start_requested && $realtime > start_request_time) begin
+      start_edges++;
+      if (start_edges == HOLD_OFF_DELAY + 1) begin
+        start_requested = 0;
+        if (accept_state == ACCEPT_OPEN) begin
+          accept_state = ACCEPT_HOLD_OFF;
+          hold_off_edge = 0;
+          hold_off_first_cycle = cycle;
+          hold_off_ready[0] = last_ready;
+          hold_off_valid[0] = last_valid;
+        end
+      end
+    end
+
+    stalled = edges_since_release >= 3 && !shifting && hn_req_valid === 1'b1 && hn_req_ready === 1'b0;
+    closed = accept_state == ACCEPT_CLOSED || accept_state == ACCEPT_HOLD_OFF;
+    if (stalled) begin
+      port_stalls++;
+      if (closed)
+        window_stalls++;
+      else if (accept_state == ACCEPT_DECIDING)
+        undecided_stalls++;
+      else
+        stall_total++;
+    end
+
+    // Keep the edge before the hold-off, its edges and the edge after it
+    if (accept_state == ACCEPT_HOLD_OFF || accept_state == ACCEPT_DECIDING && cycle == hold_off_end_cycle) begin
+      hold_off_ready[hold_off_edge + 1] = hn_req_ready === 1'b1;
+      hold_off_valid[hold_off_edge + 1] = hn_req_valid === 1'b1;
+    end
+    last_ready = hn_req_ready === 1'b1;
+    last_valid = hn_req_valid === 1'b1;
+
+    // Advance the view of the slice
+    case (accept_state)
+      ACCEPT_HOLD_OFF: begin
+        if (hn_req_ready === 1'b1)
+          fail($sformatf("hn_req_ready is 1 at edge %0d of a BIST start's hold-off", hold_off_edge + 1));
+        hold_off_edge++;
+        if (hold_off_edge == HOLD_OFF_EDGES) begin
+          accept_state = ACCEPT_DECIDING;
+          hold_off_end_cycle = cycle + 1;
+        end
+      end
+      ACCEPT_DECIDING:
+        if (hn_req_ready === 1'b1)
+          decide_start(0);
+      ACCEPT_CLOSED:
+        if (hn_req_ready === 1'b1) begin
+          accept_state = ACCEPT_OPEN;
+          reopen_cycle = cycle;
+        end
+      default: ;
+    endcase
+  endfunction
+
   // Sample every channel at the rising edge, then advance the cycle count
   always @(posedge clk) begin
     check_reset_outputs("clk edge");
@@ -220,19 +356,12 @@
       u_hn.sample();
       u_mesh.sample();
     end
-    // Count a stall from the third edge that samples rst_n at 1
-    if (rst_n) begin
-      edges_since_release++;
-      if (edges_since_release >= 3 && !shifting && hn_req_valid === 1'b1 && hn_req_ready === 1'b0)
-        stall_total++;
-    end else begin
-      edges_since_release = 0;
-      stall_total = 0;
-    end
+    count_stall();
 
     // Keep the counts at the first two edges after a STALL_COUNT read's request
     if (stall_read_edges < 2 && $realtime > stall_read_time) begin
       stall_read_window[stall_read_edges] = stall_total;
+      stall_read_ports[stall_read_edges] = port_stalls;
       stall_read_edges++;
     end
 
@@ -396,6 +525,7 @@
     u_mesh.hold_qry_credits = 0;
     u_mesh.hold_binv_credits = 0;
     u_mesh.hold_line_valid = 0;
+    u_mesh.release_line_valid = 0;
     u_mesh.keep_stale = 0;
     u_mesh.newest_first = 0;
   endtask
@@ -1601,6 +1731,7 @@
       return;
     end
 
+    stall_read_port_value = stall_read_ports[value == stall_read_window[0] ? 0 : 1];
     if (value != stall_read_window[0] && value != stall_read_window[1]) begin
       fail($sformatf("%s: STALL_COUNT reads %0d (%h), expected %0d or %0d stalled edges", what, value, value,
                      stall_read_window[0], stall_read_window[1]));
@@ -1736,7 +1867,7 @@
     release_reset();
     finish_txn(txn, 1000);
     wait_clk_ready();
-    expected = 32'(u_hn.last_accept_cycle - release_cycle - 2);
+    expected = 0;
     check_stall_count("after the clear with a request offered", value);
     if (value != expected)
       fail($sformatf("STALL_COUNT %0d after a request held through the clear, taken at edge %0d after rst_n, expected %0d",
@@ -1775,8 +1906,8 @@
     check_stall_count("before the refused start", earlier);
     expect_write(REG_BIST_CTRL, 32'h1, 1, "BIST start with traffic live");
     check_stall_count("after the refused start", value);
-    if (value - earlier != 5)
-      fail($sformatf("STALL_COUNT rose by %0d across a refused BIST start with reads offered, expected 5",
+    if (value - earlier != 0)
+      fail($sformatf("STALL_COUNT rose by %0d across a refused BIST start with reads offered, expected 0",
                      value - earlier));
     if (u_hn.pending() == 0)
       fail("the reads ran out before the refused start ended");
@@ -1811,6 +1942,8 @@
       // Read early in the march only, since STATUS shows the clear after it two to three apb_pclk cycles late
       if (seen_busy && status[1] && status[0] && polls % 8 == 0 && polls < 80) begin
         check_stall_count("during BIST", value);
+        if (value != earlier)
+          fail($sformatf("STALL_COUNT reads %0d during BIST, expected %0d as before it", value, earlier));
         expect_read(REG_REQ_COUNT, requests, 0, "REQ_COUNT during BIST");
         if (polls == 40)
           expect_write(REG_BIST_CTRL, 32'h1, 1, "BIST start during BIST");
@@ -1829,9 +1962,8 @@
     if (txn >= 0)
       finish_txn(txn, 2000);
     check_stall_count("after BIST", value);
-    if (value - earlier < bist_cycles)
-      fail($sformatf("STALL_COUNT rose by %0d across BIST with a request offered, below its %0d cycles",
-                     value - earlier, bist_cycles));
+    if (value != earlier)
+      fail($sformatf("STALL_COUNT rose by %0d across BIST with a request offered, expected 0", value - earlier));
     progress($sformatf("stall_bist: %0d stalled edges across a BIST of %0d cycles", value - earlier, bist_cycles));
 
     // BIST with nothing offered adds nothing
@@ -1847,6 +1979,446 @@
                        stall_reads_first, stall_reads_second));
   endtask
 
+  // Hold a query on bank 0, fill its wait buffer and then the ingress, until hn_req has stalled this often
+  task automatic stall_on_query(int set, int count, output line_t lines [8]);
+    bit [31:0] start;
+    int unsigned queries_before;
+    int waited;
+
+    fill_set(0, set, 0, lines);
+    u_mesh.hold_line = lines[0];
+    u_mesh.hold_line_valid = 1;
+    queries_before = u_mesh.queries_seen;
+    void'(send(OP_READ, 8, make_line(0, set, fresh_tag())));
+    wait_until_queries(queries_before + 1, 500);
+    start = port_stalls;
+    for (int index = 1; index <= WAIT_DEPTH + 1; index++)
+      void'(send(OP_READ, 20 + index, lines[index]));
+    for (int index = 0; index < 2 * INGRESS_DEPTH; index++)
+      void'(send(OP_READ, 27, make_line(0, set + 1 + index, fresh_tag())));
+    waited = 0;
+    while (port_stalls - start < 32'(count) && waited < 2000) begin
+      tick(1);
+      waited++;
+    end
+    if (port_stalls - start < 32'(count))
+      fail($sformatf("hn_req_ready did not stay low for %0d offered edges behind the full wait buffer", count));
+  endtask
+
+  // Compare the rise of STALL_COUNT between two reads with the offered and refused edges at the ports between
+  // them, less the edges that fell in a maintenance window
+  task automatic compare_stalls(string what, bit [31:0] earlier, bit [31:0] earlier_ports, bit [31:0] value,
+                                bit [31:0] windowed);
+    bit [31:0] offered;
+    offered = stall_read_port_value - earlier_ports;
+    if (value - earlier != offered - windowed)
+      fail($sformatf("%s: STALL_COUNT rose by %0d over %0d offered and refused edges, expected %0d", what,
+                     value - earlier, offered, offered - windowed));
+    else
+      progress($sformatf("%s: STALL_COUNT rose by %0d over %0d offered and refused edges, %0d of them in a window",
+                         what, value - earlier, offered, windowed));
+  endtask
+
+  // Check the recorded hold-off: the edge before it, its five edges and the edge after it
+  task automatic check_hold_off(string what, bit [HOLD_OFF_EDGES + 1:0] valid_expected,
+                                bit [HOLD_OFF_EDGES + 1:0] ready_expected);
+    bit [HOLD_OFF_EDGES + 1:0] ready_seen;
+    bit [HOLD_OFF_EDGES + 1:0] valid_seen;
+    for (int index = 0; index < HOLD_OFF_EDGES + 2; index++) begin
+      ready_seen[index] = hold_off_ready[index];
+      valid_seen[index] = hold_off_valid[index];
+    end
+    if (valid_seen != valid_expected || ready_seen != ready_expected)
+      fail($sformatf("%s: hn_req_valid %b and hn_req_ready %b from the edge before the hold-off to the edge after it, expected %b and %b",
+                     what, valid_seen, ready_seen, valid_expected, ready_expected));
+    else
+      progress($sformatf("%s: hold-off from edge %0d to %0d, hn_req_ready %b from the edge before to the edge after",
+                         what, hold_off_first_cycle, hold_off_end_cycle - 1, ready_seen));
+  endtask
+
+  // Read a clk register and note the first clk edge after its request
+  task automatic read_clk_register(bit [11:0] address, string what, output bit [31:0] value,
+                                   output longint unsigned request_edge);
+    bit error;
+    bit aborted;
+    fork
+      u_apb.access(0, address, '0, value, error, aborted);
+      begin
+        wait (apb_penable === 1'b1);
+        @(posedge apb_pclk);
+        @(posedge clk);
+        #(period_ns * 0.1);
+        request_edge = cycle - 1;
+      end
+    join
+    if (aborted || error)
+      fail($sformatf("%s: read of %h ended with pslverr %0d, aborted %0d", what, address, error, aborted));
+  endtask
+
+  // BIST_CYCLES counts from the accepted start, which follows the hold-off, up to the edge that takes the read
+  task automatic check_bist_cycles(string what, longint unsigned start_edge, output bit [31:0] value,
+                                  output int offset);
+    longint unsigned request_edge;
+    longint expected;
+    read_clk_register(REG_BIST_CYCLES, what, value, request_edge);
+    expected = longint'(request_edge + 2 - start_edge);
+    offset = int'(longint'(value) - expected);
+    if (offset < -BIST_CYCLES_TOLERANCE || offset > BIST_CYCLES_TOLERANCE)
+      fail($sformatf("%s: BIST_CYCLES reads %0d (%h), expected %0d within %0d", what, value, value, expected,
+                     BIST_CYCLES_TOLERANCE));
+  endtask
+
+  // Leave the bus idle at address 0 after a read. apb_prdata must keep the value that the read left on it.
+  task automatic check_held_read(string what);
+    bit [31:0] held;
+    u_apb.park(12'h000);
+    held = apb_prdata;
+    repeat (3) begin
+      @(posedge apb_pclk);
+      #1;
+      if (apb_prdata !== held) begin
+        fail($sformatf("%s: apb_prdata went from %h to %h while idle with apb_paddr at 0", what, held, apb_prdata));
+        return;
+      end
+    end
+  endtask
+
+  // STALL_COUNT behind a full ingress queue and behind a full wait buffer, edge for edge against the ports
+  task automatic test_stall_traffic();
+    bit [31:0] value;
+    bit [31:0] earlier;
+    bit [31:0] earlier_ports;
+    bit [31:0] windowed;
+    line_t lines [8];
+
+    progress("stall_traffic: full ingress queues behind held responses");
+    wait_clk_ready();
+    check_stall_count("before the ingress stall", earlier);
+    earlier_ports = stall_read_port_value;
+    windowed = window_stalls;
+    stall_on_responses(150, 60);
+    check_stall_count("during the ingress stall", value);
+    check_stall_count("still during the ingress stall", value);
+    end_stall_on_responses("stall_traffic ingress");
+    check_stall_count("after the ingress stall", value);
+    compare_stalls("stall_traffic ingress", earlier, earlier_ports, value, window_stalls - windowed);
+    if (value - earlier < 150)
+      fail($sformatf("stall_traffic: the ingress stall added %0d, expected 150 or more", value - earlier));
+
+    progress("stall_traffic: full wait buffer behind a held query on bank 0");
+    earlier = value;
+    earlier_ports = stall_read_port_value;
+    windowed = window_stalls;
+    stall_on_query(120, 150, lines);
+    check_stall_count("during the wait buffer stall", value);
+    check_stall_count("still during the wait buffer stall", value);
+    u_mesh.hold_line_valid = 0;
+    wait_idle(4000, "stall_traffic wait buffer");
+    check_stall_count("after the wait buffer stall", value);
+    compare_stalls("stall_traffic wait buffer", earlier, earlier_ports, value, window_stalls - windowed);
+    if (value - earlier < 150)
+      fail($sformatf("stall_traffic: the wait buffer stall added %0d, expected 150 or more", value - earlier));
+    progress($sformatf("stall_traffic: %0d reads taken at the first clk edge after the request, %0d at the second",
+                       stall_reads_first, stall_reads_second));
+  endtask
+
+  // STALL_COUNT across the hold-off of a refused and of an accepted BIST start, the BIST run and the clear
+  task automatic test_stall_windows();
+    bit [31:0] value;
+    bit [31:0] earlier;
+    bit [31:0] earlier_ports;
+    bit [31:0] windowed;
+    bit [31:0] status;
+    bit [31:0] requests;
+    bit [31:0] cycles;
+    bit [31:0] previous_cycles;
+    bit [3:0] cycle_bits_seen;
+    int offset;
+    int offset_low;
+    int offset_high;
+    bit seen_busy;
+    bit seen_clear;
+    line_t lines [8];
+    line_t query_lines [8];
+    int unsigned queries_before;
+    int txn;
+    int polls;
+
+    // A held query refuses the start, and reads rotating over the banks are taken in every cycle around it
+    progress("stall_windows: refused start with reads taken in every cycle");
+    wait_clk_ready();
+    fill_set(2, 77, 0, lines);
+    u_mesh.hold_line = lines[0];
+    u_mesh.hold_line_valid = 1;
+    queries_before = u_mesh.queries_seen;
+    void'(send(OP_READ, 20, make_line(2, 77, fresh_tag())));
+    wait_until_queries(queries_before + 1, 500);
+    for (int index = 0; index < 400; index++)
+      void'(send(OP_READ, index % CLUSTERS, make_line(index % BANKS, 150 + index / BANKS, fresh_tag())));
+    tick(20);
+    check_stall_count("before the refused start", earlier);
+    earlier_ports = stall_read_port_value;
+    windowed = window_stalls;
+    expect_write(REG_BIST_CTRL, 32'h1, 1, "BIST start refused with reads offered");
+    check_hold_off("stall_windows refused start", 7'b111_1111, 7'b100_0001);
+    check_stall_count("after the refused start", value);
+    compare_stalls("stall_windows refused start", earlier, earlier_ports, value, window_stalls - windowed);
+    if (value != earlier || window_stalls - windowed != HOLD_OFF_EDGES)
+      fail($sformatf("stall_windows: a refused start with reads offered added %0d, with %0d edges in its hold-off, expected 0 and %0d",
+                     value - earlier, window_stalls - windowed, HOLD_OFF_EDGES));
+    if (u_hn.pending() == 0)
+      fail("stall_windows: the reads ran out before the refused start ended");
+    u_mesh.hold_line_valid = 0;
+    wait_idle(4000, "stall_windows refused start");
+
+    // The same start inside a traffic stall: the edges before and after the hold-off count, its own do not
+    progress("stall_windows: refused start while a full wait buffer stalls hn_req");
+    check_stall_count("before the stall", earlier);
+    earlier_ports = stall_read_port_value;
+    windowed = window_stalls;
+    stall_on_query(20, 40, query_lines);
+    expect_write(REG_BIST_CTRL, 32'h1, 1, "BIST start refused during a stall");
+    check_hold_off("stall_windows start in a stall", 7'b111_1111, 7'b000_0000);
+    check_stall_count("after the start in a stall", value);
+    compare_stalls("stall_windows start in a stall", earlier, earlier_ports, value, window_stalls - windowed);
+    if (window_stalls - windowed != HOLD_OFF_EDGES)
+      fail($sformatf("stall_windows: %0d offered edges fell in the hold-off of a start refused during a stall, expected %0d",
+                     window_stalls - windowed, HOLD_OFF_EDGES));
+    u_mesh.hold_line_valid = 0;
+    wait_idle(4000, "stall_windows start in a stall");
+
+    // An accepted start with a request offered from the first edge of the hold-off. The clusters flush the
+    // slice's lines first, because BIST destroys the arrays.
+    progress("stall_windows: accepted start, a request held from the first edge of the hold-off to the end of the clear");
+    clusters.drop_all();
+    check_stall_count("before BIST", earlier);
+    earlier_ports = stall_read_port_value;
+    windowed = window_stalls;
+    read_register(REG_REQ_COUNT, requests);
+    txn = -1;
+    fork
+      expect_write(REG_BIST_CTRL, 32'h1, 0, "BIST start");
+      begin
+        while (hn_req_ready !== 1'b0)
+          tick(1);
+        txn = send(OP_READ, 5, make_line(3, 12, fresh_tag()));
+      end
+    join
+    model.clear_arrays();
+    check_hold_off("stall_windows accepted start", 7'b111_1110, 7'b000_0001);
+
+    // Read BIST_CYCLES through 0x100, 0x200 and 0x300, then the other counters now and then
+    seen_busy = 0;
+    seen_clear = 0;
+    cycle_bits_seen = '0;
+    previous_cycles = 0;
+    offset_low = BIST_CYCLES_TOLERANCE;
+    offset_high = -BIST_CYCLES_TOLERANCE;
+    for (polls = 0; polls < 3000; polls++) begin
+      read_register(REG_STATUS, status);
+      if (status[1])
+        seen_busy = 1;
+      // Read early in the march only, since STATUS shows the clear after it two to three apb_pclk cycles late
+      if (seen_busy && status[1] && status[0] && (previous_cycles < 32'h400 || polls % 16 == 0) && polls < 200) begin
+        check_bist_cycles("during BIST", hold_off_end_cycle, cycles, offset);
+        cycle_bits_seen[cycles[9:8]] = 1;
+        if (offset < offset_low)
+          offset_low = offset;
+        if (offset > offset_high)
+          offset_high = offset;
+        previous_cycles = cycles;
+        if (polls % 16 == 0) begin
+          check_stall_count("during BIST", value);
+          if (value != earlier)
+            fail($sformatf("stall_windows: STALL_COUNT reads %0d during BIST, expected %0d as before it", value,
+                           earlier));
+          expect_read(REG_REQ_COUNT, requests, 0, "REQ_COUNT during BIST");
+        end
+      end
+      if (seen_busy && !status[0])
+        seen_clear = 1;
+      if (seen_busy && status[2] && status[0] && !status[1])
+        break;
+    end
+    if (!seen_busy || !seen_clear || polls == 3000)
+      fail($sformatf("stall_windows: BIST seen busy %0d, clear seen %0d, STATUS %h after %0d reads", seen_busy,
+                     seen_clear, status, polls));
+    if (cycle_bits_seen != 4'b1111)
+      fail($sformatf("stall_windows: BIST_CYCLES was read with bits 9:8 at %b only", cycle_bits_seen));
+    progress($sformatf("stall_windows: BIST_CYCLES read during the march from %0d to %0d off the edges since the hold-off",
+                       offset_low, offset_high));
+    if (txn >= 0)
+      finish_txn(txn, 2000);
+    if (u_hn.last_accept_cycle != reopen_cycle)
+      fail($sformatf("stall_windows: the held request was taken at edge %0d, expected the first ready edge %0d",
+                     u_hn.last_accept_cycle, reopen_cycle));
+    read_register(REG_BIST_CYCLES, cycles);
+    if (longint'(cycles) > longint'(reopen_cycle - hold_off_end_cycle) + BIST_CYCLES_TOLERANCE ||
+        longint'(cycles) < longint'(reopen_cycle - hold_off_end_cycle) - BIST_CYCLES_TOLERANCE)
+      fail($sformatf("stall_windows: BIST_CYCLES reads %0d after a BIST whose clear ended %0d edges after the hold-off",
+                     cycles, reopen_cycle - hold_off_end_cycle));
+    check_stall_count("after BIST", value);
+    compare_stalls("stall_windows BIST", earlier, earlier_ports, value, window_stalls - windowed);
+    if (value != earlier || window_stalls - windowed != 32'(reopen_cycle - hold_off_first_cycle))
+      fail($sformatf("stall_windows: BIST added %0d with %0d edges offered in its windows, expected 0 and %0d", value - earlier,
+                     window_stalls - windowed, reopen_cycle - hold_off_first_cycle));
+    progress($sformatf("stall_windows: request offered from edge %0d to %0d, %0d BIST cycles, taken at the first edge after the clear",
+                       hold_off_first_cycle, reopen_cycle, cycles));
+
+    // Traffic right after the clear counts again
+    progress("stall_windows: traffic stall right after the clear");
+    earlier = value;
+    earlier_ports = stall_read_port_value;
+    windowed = window_stalls;
+    stall_on_responses(60, 30);
+    check_stall_count("during the stall after BIST", value);
+    end_stall_on_responses("stall_windows after BIST");
+    check_stall_count("after the stall after BIST", value);
+    compare_stalls("stall_windows after BIST", earlier, earlier_ports, value, window_stalls - windowed);
+    if (value - earlier < 60)
+      fail($sformatf("stall_windows: the stall after BIST added %0d, expected 60 or more", value - earlier));
+  endtask
+
+  // STALL_COUNT across rst_n asserted in a stall, a request held through the clear after it, and apb_presetn
+  task automatic test_stall_resets();
+    bit [31:0] value;
+    bit [31:0] earlier;
+    bit [31:0] earlier_ports;
+    bit [31:0] windowed;
+    longint unsigned released;
+    int txn;
+
+    progress("stall_resets: rst_n asserted while hn_req stalls");
+    wait_clk_ready();
+    stall_on_responses(40, 90);
+    check_stall_count("before rst_n", value);
+    if (value < 40)
+      fail($sformatf("stall_resets: STALL_COUNT %0d before rst_n, expected 40 or more", value));
+    assert_reset();
+    u_hn.rsp_ready_percent = 100;
+    expect_read(REG_STALL_COUNT, 0, 1, "STALL_COUNT during rst_n");
+    tick(4);
+
+    // Offer a request from the first cycle after rst_n and hold it through the clear
+    progress("stall_resets: request offered from the first cycle after rst_n until the clear ends");
+    windowed = window_stalls;
+    txn = send(OP_READ, 3, make_line(1, 9, fresh_tag()));
+    release_reset();
+    released = release_cycle;
+    expect_read(REG_STALL_COUNT, 0, 1, "STALL_COUNT during the clear");
+    finish_txn(txn, 1000);
+    wait_clk_ready();
+    check_stall_count("after the clear", value);
+    if (value != 0)
+      fail($sformatf("stall_resets: STALL_COUNT %0d after a request held through the clear, expected 0", value));
+    if (u_hn.last_accept_cycle != reopen_cycle)
+      fail($sformatf("stall_resets: the held request was taken at edge %0d, expected the first ready edge %0d",
+                     u_hn.last_accept_cycle, reopen_cycle));
+    if (window_stalls - windowed != 32'(reopen_cycle - released - 2))
+      fail($sformatf("stall_resets: %0d offered edges in the clear, expected %0d from the third edge after rst_n",
+                     window_stalls - windowed, reopen_cycle - released - 2));
+    progress($sformatf("stall_resets: request refused at %0d edges of the clear, taken at edge %0d after rst_n",
+                       window_stalls - windowed, reopen_cycle - released));
+
+    // Traffic after the clear counts from 0
+    progress("stall_resets: traffic stall after the clear");
+    earlier = value;
+    earlier_ports = stall_read_port_value;
+    windowed = window_stalls;
+    stall_on_responses(60, 40);
+    check_stall_count("during the stall after rst_n", value);
+
+    // apb_presetn alone in the same stall
+    progress("stall_resets: apb_presetn alone while hn_req stalls");
+    @(negedge apb_pclk);
+    apb_presetn = 0;
+    repeat (3) @(posedge apb_pclk);
+    #1;
+    apb_presetn = 1;
+    expect_read(REG_ID, ID_VALUE, 0, "first access after apb_presetn");
+    check_stall_count("after apb_presetn", value);
+    check_stall_count("still after apb_presetn", value);
+    end_stall_on_responses("stall_resets");
+    check_stall_count("after the stall", value);
+    compare_stalls("stall_resets after the clear", earlier, earlier_ports, value, window_stalls - windowed);
+    if (value - earlier < 60)
+      fail($sformatf("stall_resets: the stall after rst_n added %0d, expected 60 or more", value - earlier));
+  endtask
+
+  // ID, and register data with bit 8 or 9 set from SCRATCH and from the forwarded clk registers
+  task automatic test_readback();
+    bit [31:0] patterns [9] = '{32'h0000_0100, 32'h0000_0200, 32'h0000_0300, ID_VALUE, 32'h5346_0101,
+                               32'hffff_fcff, 32'hffff_feff, 32'hffff_fdff, 32'h0000_0000};
+    int targets [7] = '{'h0ff, 'h100, 'h1ff, 'h200, 'h2ff, 'h300, 'h301};
+    bit [31:0] value;
+    bit [3:0] stall_bits_seen;
+    bit answered;
+    int waited;
+    int sent;
+
+    progress($sformatf("readback: ID reads %h", ID_VALUE));
+    wait_clk_ready();
+    for (bit [11:0] address = 12'h000; address < 12'h004; address++)
+      expect_read(address, ID_VALUE, 0, "ID");
+    check_held_read("ID");
+
+    progress("readback: SCRATCH with bits 8 and 9, each read next to ID");
+    foreach (patterns[index]) begin
+      expect_write(REG_SCRATCH, patterns[index], 0, "SCRATCH write");
+      expect_read(REG_SCRATCH, patterns[index], 0, "SCRATCH read");
+      check_held_read("SCRATCH");
+      expect_read(REG_ID, ID_VALUE, 0, "ID after SCRATCH");
+      expect_read(REG_SCRATCH, patterns[index], 0, "SCRATCH after ID");
+    end
+
+    progress("readback: REQ_COUNT through 0x100, 0x200 and 0x300");
+    sent = 0;
+    foreach (targets[index]) begin
+      for (; sent < targets[index]; sent++)
+        void'(send(OP_READ, sent % CLUSTERS, make_line(sent % BANKS, sent / BANKS % SETS, fresh_tag())));
+      wait_idle(3000, "readback requests");
+      expect_read(REG_REQ_COUNT, 32'(targets[index]), 0, "REQ_COUNT");
+      check_held_read("REQ_COUNT");
+      expect_read(REG_ID, ID_VALUE, 0, "ID after REQ_COUNT");
+    end
+
+    // Leave a REQ_COUNT read before its answer. The slice finishes it alone and holds its data, and the next
+    // access takes that answer.
+    progress("readback: REQ_COUNT read left before its answer, its data held with apb_paddr at 0");
+    u_apb.leave_read(REG_REQ_COUNT, 12'h000, answered);
+    if (answered)
+      fail("readback: a REQ_COUNT read was answered in its first access cycle");
+    for (waited = 0; waited < 40 && apb_pready !== 1'b1; waited++)
+      @(posedge apb_pclk);
+    if (apb_pready !== 1'b1)
+      fail("readback: the REQ_COUNT read left by the master was never answered");
+    repeat (4) begin
+      @(posedge apb_pclk);
+      #1;
+      if (apb_prdata !== 32'(sent) || apb_pready !== 1'b1)
+        fail($sformatf("readback: held read data %h and apb_pready %b with apb_paddr at 0, expected %h and 1",
+                       apb_prdata, apb_pready, sent));
+    end
+    expect_read(REG_REQ_COUNT, 32'(sent), 0, "REQ_COUNT after the held read");
+    expect_read(REG_ID, ID_VALUE, 0, "ID after the held read");
+
+    progress("readback: STALL_COUNT through 0x100, 0x200 and 0x300");
+    stall_bits_seen = '0;
+    stall_on_responses(16, 200);
+    for (int read = 0; read < 60 && stall_bits_seen != 4'b1111; read++) begin
+      check_stall_count("during the stall", value);
+      stall_bits_seen[value[9:8]] = 1;
+      if (value[9:8] != 2'b00)
+        check_held_read("STALL_COUNT");
+    end
+    end_stall_on_responses("readback stall");
+    check_stall_count("after the stall", value);
+    check_held_read("STALL_COUNT");
+    if (stall_bits_seen != 4'b1111)
+      fail($sformatf("readback: STALL_COUNT was read with bits 9:8 at %b only", stall_bits_seen));
+    expect_read(REG_ID, ID_VALUE, 0, "ID after STALL_COUNT");
+  endtask
+
   // Wrap of STALL_COUNT from a value forced just below it. The force reaches inside the slice, which the
   // sign-off bench must not do and a netlist cannot serve, so the test is built only with +define+STALL_WRAP.
   task automatic test_stall_wrap();
@@ -2099,6 +2671,148 @@
     u_mesh.newest_first = 0;
   endtask
 
+  // Every pending entry allocates after answers that find the candidate dropped
+  task automatic test_entries_free();
+    int set;
+    int unsigned queries_before;
+    int unsigned reuse_before;
+    int unsigned binvs_before;
+    int unsigned reuse_expected;
+    int waited;
+    line_t candidates [$];
+    bit listed;
+
+    progress($sformatf("entries_free: %0d full sets a bank", pending_queries));
+    for (int way = 0; way < WAYS; way++)
+      for (int index = 0; index < pending_queries; index++)
+        for (int bank = 0; bank < BANKS; bank++)
+          void'(send(OP_READ, (index + 4 * way + bank) % CLUSTERS, make_line(bank, 8 + index * 19, fresh_tag())));
+    wait_idle(8000, "entries_free fill");
+
+    progress("entries_free: one allocation for each entry, answers held");
+    u_mesh.hold_answers = 1;
+    queries_before = u_mesh.queries_seen;
+    reuse_before = model.query_reuse_count;
+    binvs_before = u_mesh.binvs_seen;
+    for (int index = 0; index < pending_queries; index++)
+      for (int bank = 0; bank < BANKS; bank++) begin
+        set = 8 + index * 19;
+        void'(send(OP_READ, (index + bank + 7) % CLUSTERS, make_line(bank, set, fresh_tag())));
+      end
+    wait_until_queries(queries_before + BANKS * pending_queries, 4000);
+
+    // Drop every candidate silently, as a cluster does with a clean line, so that each answer is not held
+    for (int index = u_mesh.jobs.size() - 1; index >= 0; index--)
+      if (!u_mesh.jobs[index].kind && !u_mesh.jobs[index].forged && !u_mesh.jobs[index].stale) begin
+        clusters.drop(u_mesh.jobs[index].cluster, u_mesh.jobs[index].line);
+        listed = 0;
+        foreach (candidates[known])
+          if (candidates[known] == u_mesh.jobs[index].line)
+            listed = 1;
+        if (!listed)
+          candidates.push_back(u_mesh.jobs[index].line);
+      end
+    progress($sformatf("entries_free: %0d candidates dropped by their holders", candidates.size()));
+
+    // Answer one entry at a time, newest first, so that each allocation finds its bank otherwise idle
+    progress("entries_free: answers released one entry at a time, newest first");
+    foreach (candidates[index]) begin
+      reuse_expected = model.query_reuse_count + 1;
+      u_mesh.release_line = candidates[index];
+      u_mesh.release_line_valid = 1;
+      waited = 0;
+      while (model.query_reuse_count < reuse_expected && waited < 200) begin
+        tick(1);
+        waited++;
+      end
+      if (model.query_reuse_count < reuse_expected)
+        fail($sformatf("entries_free: no allocation within 200 cycles of the answers for %s",
+                       line_name(candidates[index])));
+      tick(20);
+    end
+    u_mesh.release_line_valid = 0;
+    u_mesh.hold_answers = 0;
+    wait_idle(10000, "entries_free");
+
+    // Check one query and one reuse for each entry
+    if (u_mesh.queries_seen != queries_before + BANKS * pending_queries)
+      fail($sformatf("entries_free: %0d queries, expected %0d", u_mesh.queries_seen - queries_before,
+                     BANKS * pending_queries));
+    if (model.query_reuse_count != reuse_before + BANKS * pending_queries)
+      fail($sformatf("entries_free: %0d ways reused free, expected %0d", model.query_reuse_count - reuse_before,
+                     BANKS * pending_queries));
+    if (u_mesh.binvs_seen != binvs_before)
+      fail($sformatf("entries_free: %0d back-invalidates, expected none", u_mesh.binvs_seen - binvs_before));
+  endtask
+
+  // Read STATUS and compare all its bits
+  task automatic expect_status(bit [31:0] expected, string what);
+    bit [31:0] status;
+    read_register(REG_STATUS, status);
+    if (status != expected)
+      fail($sformatf("status: STATUS reads %h %s, expected %h", status, what, expected));
+  endtask
+
+  // STATUS flags through both resets, with no BIST run since rst_n
+  task automatic test_status();
+    progress("status: flags after rst_n");
+    wait_clk_ready();
+    expect_status(32'h1, "after rst_n");
+
+    progress("status: flags during rst_n and the clear");
+    assert_reset();
+    repeat (4) @(posedge apb_pclk);
+    expect_status(32'h0, "during rst_n");
+    release_reset();
+    expect_status(32'h0, "during the clear");
+    if (!clearing)
+      fail("status: the clear ended before the read made during it");
+    wait_clear();
+    wait_clk_ready();
+    expect_status(32'h1, "after the clear");
+
+    progress("status: flags after a write of 0 to BIST_CTRL");
+    expect_write(REG_BIST_CTRL, 32'h0, 0, "BIST_CTRL write of 0");
+    repeat (4) @(posedge apb_pclk);
+    expect_status(32'h1, "after a write of 0 to BIST_CTRL");
+
+    progress("status: flags after apb_presetn alone");
+    @(posedge apb_pclk);
+    #1;
+    apb_presetn = 0;
+    repeat (3) @(posedge apb_pclk);
+    #1;
+    apb_presetn = 1;
+    repeat (3) @(posedge apb_pclk);
+    expect_status(32'h1, "after apb_presetn");
+  endtask
+
+  // A pulse of apb_presetn between two apb_pclk edges, which the asynchronous reset must still take
+  task automatic test_apb_pulse();
+    bit [31:0] requests;
+
+    progress("apb_pulse: SCRATCH written, counters read");
+    wait_clk_ready();
+    expect_write(REG_SCRATCH, 32'h6d3c_a5f1, 0, "SCRATCH write");
+    expect_read(REG_SCRATCH, 32'h6d3c_a5f1, 0, "SCRATCH read");
+    serve(OP_READ, 3, make_line(2, 77, fresh_tag()));
+    read_register(REG_REQ_COUNT, requests);
+
+    // Place the pulse from 30% to 70% of the cycle after a rising edge, so that no edge samples it
+    progress("apb_pulse: apb_presetn low for 40% of one apb_pclk cycle, between two edges");
+    @(posedge apb_pclk);
+    #(apb_period_ns * 0.3);
+    apb_presetn = 0;
+    #(apb_period_ns * 0.4);
+    apb_presetn = 1;
+    repeat (4) @(posedge apb_pclk);
+
+    progress("apb_pulse: SCRATCH reset, clk registers and STATUS kept");
+    expect_read(REG_SCRATCH, 32'h0, 0, "SCRATCH after a short apb_presetn pulse");
+    expect_read(REG_REQ_COUNT, requests, 0, "REQ_COUNT after a short apb_presetn pulse");
+    expect_status(32'h1, "after a short apb_presetn pulse");
+  endtask
+
   // Fill a set and allocate once more, so that the query shows the ages as well as the tags
   task automatic check_cleared_set(int bank, int set, int first_cluster);
     line_t lines [8];
@@ -2172,9 +2886,16 @@
       "stall_count": test_stall_count();
       "stall_bist": test_stall_bist();
       "stall_wrap": test_stall_wrap();
+      "stall_traffic": test_stall_traffic();
+      "stall_windows": test_stall_windows();
+      "stall_resets": test_stall_resets();
+      "readback": test_readback();
       "scan_capture": test_scan_capture();
       "first_grant": test_first_grant();
       "entries": test_entries();
+      "entries_free": test_entries_free();
+      "status": test_status();
+      "apb_pulse": test_apb_pulse();
       "clear": test_clear();
       default: fail($sformatf("unknown test %s", name));
     endcase
@@ -2220,6 +2941,12 @@
     stall_read_edges = 2;
     stall_reads_first = 0;
     stall_reads_second = 0;
+    accept_state = ACCEPT_CLOSED;
+    start_requested = 0;
+    start_in_access = 0;
+    undecided_stalls = 0;
+    port_stalls = 0;
+    window_stalls = 0;
     next_tag = 31'h100;
     tag_mask = '0;
     cycle = 0;
