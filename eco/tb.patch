Revision 3.3 bench: the mesh agent starts at 0 query-response credits at every rst_n, leaves its own reset at a random edge up to C + 1 and checks the slice's grants and returns edge by edge, with new tests for stale answers, repeated resets, returns inside the grant sequence and ID 0x5346_0303.

diff -ruN a/tb/mesh_agent.sv b/tb/mesh_agent.sv
--- a/tb/mesh_agent.sv	2026-12-23 09:24:15.762671990 +0000
+++ b/tb/mesh_agent.sv	2026-12-23 10:06:15.626602883 +0000
@@ -36,7 +36,26 @@
   longint unsigned qry_credit_due [$];
   longint unsigned binv_credit_due [$];
   longint unsigned sent_cycles [$];
-  longint unsigned quiet_until;
+
+  // Query-response credits after rst_n, edge C being the one at which clk_ready rises
+  bit              released;
+  longint unsigned clear_cycle;
+  longint unsigned own_release_cycle;
+  int              grants_owed;
+  int              grants_seen;
+  bit              sum_failed;
+
+  // Credit edges since the last rst_n
+  bit              credit_seen;
+  longint unsigned first_credit_cycle;
+  bit              send_seen;
+  longint unsigned first_send_cycle;
+  bit              first_send_stale;
+  longint unsigned grant_cycles [$];
+  longint unsigned return_cycles [$];
+  bit              message_seen;
+  longint unsigned first_message_cycle;
+  int              first_message_edges [$];
 
   // Knobs
   int              answer_delay_min;
@@ -54,6 +73,10 @@
   line_t           release_line;
   bit              keep_stale;
   bit              newest_first;
+  bit              pattern_on;
+  bit [15:0]       send_pattern;
+  bit [2:0]        force_pattern;
+  int              own_reset_edge;
 
   // Counts
   int unsigned     queries_seen;
@@ -85,6 +108,10 @@
     hold_line = '0;
     keep_stale = 0;
     newest_first = 0;
+    pattern_on = 0;
+    send_pattern = '0;
+    force_pattern = '0;
+    own_reset_edge = 0;
     queries_seen = 0;
     foreach (bank_queries[bank])
       bank_queries[bank] = 0;
@@ -95,21 +122,35 @@
     stale_sent = 0;
     last_query_id = '0;
     last_binv_line = '0;
-    quiet_until = 0;
+    released = 0;
+    clear_cycle = 0;
+    own_release_cycle = 0;
     restore_credits();
   end
 
+  // The mesh stop holds no query-response credit after rst_n, and the slice owes it QRSP_CREDITS grants
   function void restore_credits();
     slice_qry_credits = QRY_CREDITS;
     slice_binv_credits = BINV_CREDITS;
-    own_credits = QRSP_CREDITS;
+    own_credits = 0;
+    grants_owed = QRSP_CREDITS;
+    grants_seen = 0;
+    sum_failed = 0;
     qry_credit_due.delete();
     binv_credit_due.delete();
     sent_cycles.delete();
+    credit_seen = 0;
+    send_seen = 0;
+    first_send_stale = 0;
+    grant_cycles.delete();
+    return_cycles.delete();
+    message_seen = 0;
   endfunction
 
   // Reset the mesh stop's end with rst_n. Answers already on their way from the clusters arrive stale.
   function void reset();
+    close_message_edges();
+    released = 0;
     restore_credits();
     ms_qry_credit = 0;
     ms_binv_credit = 0;
@@ -122,9 +163,52 @@
     end
   endfunction
 
-  // Hold back sending for a few cycles after rst_n rises, as the mesh stop's own reset synchronizer does
+  // Called before the first edge that samples rst_n at 1. The mesh stop leaves its own reset at a random
+  // edge up to MESH_RESET_EDGE_MAX and counts credits from the edge after it, the latest being C + 2.
   function void reset_released();
-    quiet_until = cycle + 4;
+    int own_edge;
+    released = 1;
+    clear_cycle = cycle + CLEAR_EDGE - 1;
+    if (own_reset_edge > 0)
+      own_edge = own_reset_edge;
+    else
+      own_edge = chance(25) ? MESH_RESET_EDGE_MAX : random_range(1, MESH_RESET_EDGE_MAX);
+    own_release_cycle = cycle + longint'(own_edge) - 1;
+  endfunction
+
+  // Add the first query or back-invalidate since the last rst_n to the list, as rst_n does
+  function void close_message_edges();
+    if (released && message_seen)
+      first_message_edges.push_back(edge_offset(first_message_cycle));
+    message_seen = 0;
+  endfunction
+
+  function bit in_own_reset();
+    return !released || cycle <= own_release_cycle;
+  endfunction
+
+  // An edge as the specification counts it, from C
+  function string edge_name(longint unsigned at);
+    longint offset;
+    offset = longint'(at) - longint'(clear_cycle);
+    if (offset < 0)
+      return $sformatf("C - %0d", -offset);
+    return $sformatf("C + %0d", offset);
+  endfunction
+
+  function int edge_offset(longint unsigned at);
+    return int'(longint'(at) - longint'(clear_cycle));
+  endfunction
+
+  // Credit edges of the last grant sequence, such as "C + 2, C + 3"
+  function string edge_list(longint unsigned edges [$]);
+    string text;
+    if (edges.size() == 0)
+      return "none";
+    text = edge_name(edges[0]);
+    for (int index = 1; index < edges.size(); index++)
+      text = {text, ", ", edge_name(edges[index])};
+    return text;
   endfunction
 
   function bit idle();
@@ -170,6 +254,20 @@
     jobs.push_front(job);
   endfunction
 
+  // An answer of the generation before rst_n, on its way from a cluster
+  function void add_stale(bit kind, bit [4:0] cluster, bit [6:0] id, bit held);
+    answer_t job;
+    job.kind = kind;
+    job.cluster = cluster;
+    job.line = '0;
+    job.id = id;
+    job.due = cycle;
+    job.stale = 1;
+    job.forged = 0;
+    job.held = held;
+    jobs.push_back(job);
+  endfunction
+
   function int pending_jobs();
     return jobs.size();
   endfunction
@@ -177,10 +275,25 @@
   // Sample the slice's messages and credits at the rising edge
   function void sample();
     longint unsigned due;
+    string message;
     if (!rst_n)
       return;
     if ($isunknown({ms_qry_valid, ms_binv_valid, ms_qrsp_credit}))
       fail("a mesh-stop valid or credit output is unknown");
+
+    // Queries and back-invalidates leave only after the array clear
+    if (ms_qry_valid || ms_binv_valid) begin
+      message = ms_qry_valid ? "query" : "back-invalidate";
+      if (!message_seen) begin
+        message_seen = 1;
+        first_message_cycle = cycle;
+      end
+      if (released && cycle <= clear_cycle)
+        fail($sformatf("%s sent at edge %s, before the array clear after rst_n ended", message, edge_name(cycle)));
+      else if (in_own_reset())
+        fail($sformatf("%s sent at edge %s, while the mesh stop is in its own reset until %s", message,
+                       edge_name(cycle), edge_name(own_release_cycle)));
+    end
     if (ms_qry_valid) begin
       if ($isunknown(ms_qry_data))
         fail($sformatf("ms_qry_data is unknown while valid: %h", ms_qry_data));
@@ -211,21 +324,80 @@
       add_jobs(1, ms_binv_data[40:0], ms_binv_data[72:41], ms_binv_data[79:73]);
     end
 
-    // Credits come back for the query responses
+    check_qrsp_credit();
+    if (ms_qrsp_valid) begin
+      model.query_response(ms_qrsp_data);
+      sent_cycles.push_back(cycle);
+    end
+    check_credit_sum();
+  endfunction
+
+  // Query-response credits edge by edge: an answer taken at T returns at T + 2, and the QRSP_CREDITS grants
+  // fall on the first edges from C + 2 on that carry no return
+  function void check_qrsp_credit();
+    bit returned;
+    bit granted;
+    bit expected;
+    returned = sent_cycles.size() != 0 && sent_cycles[0] + 2 == cycle;
+    granted = released && cycle >= clear_cycle + 2 && grants_owed > 0 && !returned;
+    expected = returned || granted;
+    if (ms_qrsp_credit != expected) begin
+      if (returned)
+        fail($sformatf("no query-response credit at edge %s for the answer taken at %s", edge_name(cycle),
+                       edge_name(sent_cycles[0])));
+      else if (granted)
+        fail($sformatf("no query-response credit at edge %s, which carries no return and owes grant %0d of %0d",
+                       edge_name(cycle), QRSP_CREDITS - grants_owed + 1, QRSP_CREDITS));
+      else if (!released || cycle < clear_cycle + 2)
+        fail($sformatf("query-response credit at edge %s, before the first grant at C + 2", edge_name(cycle)));
+      else
+        fail($sformatf("query-response credit at edge %s with no return due and all %0d grants made (at %s)",
+                       edge_name(cycle), QRSP_CREDITS, edge_list(grant_cycles)));
+    end
+    if (granted) begin
+      grants_owed--;
+      grant_cycles.push_back(cycle);
+    end
+    if (returned) begin
+      void'(sent_cycles.pop_front());
+      return_cycles.push_back(cycle);
+    end
+
+    // The mesh stop's own view: every edge with the credit at 1 carries one credit
     if (ms_qrsp_credit) begin
-      if (sent_cycles.size() == 0) begin
-        fail("query-response credit returned with none outstanding");
+      if (in_own_reset()) begin
+        fail($sformatf("query-response credit at edge %s, while the mesh stop is in its own reset until %s",
+                       edge_name(cycle), edge_name(own_release_cycle)));
       end else begin
-        void'(sent_cycles.pop_front());
         own_credits++;
+        if (!returned)
+          grants_seen++;
+        if (!credit_seen) begin
+          credit_seen = 1;
+          first_credit_cycle = cycle;
+        end
       end
     end
-    if (sent_cycles.size() != 0 && cycle > sent_cycles[0] + 5)
-      fail($sformatf("query-response credit for the message of cycle %0d not returned after %0d cycles",
-                     sent_cycles[0], cycle - sent_cycles[0]));
-    if (ms_qrsp_valid) begin
-      model.query_response(ms_qrsp_data);
-      sent_cycles.push_back(cycle);
+  endfunction
+
+  // Credits held, answers in flight and grants still owed add up to QRSP_CREDITS once the grants begin
+  function void check_credit_sum();
+    int owed;
+    if (sum_failed)
+      return;
+    if (own_credits > QRSP_CREDITS) begin
+      fail($sformatf("the mesh stop holds %0d query-response credits at edge %s, more than %0d", own_credits,
+                     edge_name(cycle), QRSP_CREDITS));
+      sum_failed = 1;
+    end
+    if (!released || cycle < clear_cycle + 2)
+      return;
+    owed = grants_seen < QRSP_CREDITS ? QRSP_CREDITS - grants_seen : 0;
+    if (own_credits + sent_cycles.size() + owed != QRSP_CREDITS) begin
+      fail($sformatf("at edge %s the mesh stop holds %0d query-response credits, %0d answers are in flight and %0d grants owed, %0d in all, expected %0d",
+                     edge_name(cycle), own_credits, sent_cycles.size(), owed,
+                     own_credits + sent_cycles.size() + owed, QRSP_CREDITS));
+      sum_failed = 1;
     end
   endfunction
 
@@ -248,11 +420,13 @@
     answer_t job;
     bit held;
     int chosen;
+    longint offset;
+    bit forced;
     ms_qry_credit = 0;
     ms_binv_credit = 0;
     ms_qrsp_valid = 0;
     ms_qrsp_data = 16'(random32());
-    if (!rst_n || cycle < quiet_until)
+    if (!rst_n || in_own_reset())
       return;
     if (!hold_qry_credits && qry_credit_due.size() != 0 && qry_credit_due[0] <= cycle) begin
       void'(qry_credit_due.pop_front());
@@ -264,8 +438,22 @@
       ms_binv_credit = 1;
       slice_binv_credits++;
     end
-    if (own_credits <= 0)
+
+    // A forced answer is taken at C + i for bit i, without a credit, which no mesh stop does. It puts a return
+    // on C + 2 to C + 4, where an answer sent on a credit cannot.
+    offset = longint'(cycle) - longint'(clear_cycle);
+    forced = pattern_on && offset >= 0 && offset < 3 && force_pattern[offset];
+    if (own_credits <= 0 && !forced)
       return;
+
+    // A pattern lets the answers be taken only at chosen edges, bit i at the edge i + 1 after the first credit
+    if (pattern_on && !forced) begin
+      if (!credit_seen)
+        return;
+      offset = longint'(cycle) - longint'(first_credit_cycle) - 1;
+      if (offset < 0 || offset > 15 || !send_pattern[offset])
+        return;
+    end
     chosen = -1;
     foreach (jobs[index])
       if (jobs[index].due <= cycle && eligible(jobs[index])) begin
@@ -291,6 +479,11 @@
       held = clusters.is_held(job.cluster, job.line);
       answers_sent++;
     end
+    if (!send_seen) begin
+      send_seen = 1;
+      first_send_cycle = cycle;
+      first_send_stale = job.stale;
+    end
     own_credits--;
     ms_qrsp_valid = 1;
     ms_qrsp_data = {2'(random32()), job.kind, job.id[6], job.id[5:4], job.id[3:0], job.cluster, held};
diff -ruN a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv	2026-12-23 09:24:15.764251722 +0000
+++ b/tb/tb_pkg.sv	2026-12-23 09:36:09.257595507 +0000
@@ -8,6 +8,11 @@
   // Clock edges of clk since time 0, advanced after every edge's sampling
   longint unsigned cycle;
 
+  // Edge C, where clk_ready rises after rst_n, counted from edge 1, the first to sample rst_n at 1. The mesh
+  // stop must count query-response credits from the first grant at C + 2 on, so it leaves its own reset by C + 1.
+  localparam int CLEAR_EDGE = 260;
+  localparam int MESH_RESET_EDGE_MAX = CLEAR_EDGE + 1;
+
   snoop_model model;
 
   // Random numbers (xorshift64*), so that every simulator draws the same sequence
diff -ruN a/tb/tb_snoop_slice.sv b/tb/tb_snoop_slice.sv
--- a/tb/tb_snoop_slice.sv	2026-12-23 09:24:15.764284694 +0000
+++ b/tb/tb_snoop_slice.sv	2026-12-23 10:07:16.890470566 +0000
@@ -19,7 +19,7 @@
   localparam bit [11:0] REG_STALL_COUNT = 12'h028;
   localparam bit [11:0] REG_FIRST_UNLISTED = 12'h02C;
 
-  localparam bit [31:0] ID_VALUE = 32'h5346_0201;
+  localparam bit [31:0] ID_VALUE = 32'h5346_0303;
   localparam int CLEAR_CYCLES_MIN = SETS;
   localparam int BIST_CYCLES_MAX = 40000;
   localparam int HOLD_OFF_EDGES = 5;
@@ -371,6 +371,11 @@
       if (last_clear_cycles < CLEAR_CYCLES_MIN)
         fail($sformatf("hn_req_ready rose %0d cycles after rst_n ended, too soon to have cleared %0d sets",
                        last_clear_cycles, SETS));
+
+      // The request port opens at C + 2, the edge of the first grant
+      if (last_clear_cycles != CLEAR_EDGE + 1)
+        fail($sformatf("hn_req_ready first 1 at edge %0d after rst_n, expected edge %0d, C + 2",
+                       last_clear_cycles + 1, CLEAR_EDGE + 2));
     end
     if (cycle % 64 == 0)
       clusters.check_ownership();
@@ -2861,6 +2866,296 @@
     wait_idle(4000, "clear after rst_n");
   endtask
 
+  // Grant and return edges of the last rst_n, from the mesh stop's records
+  function automatic string credit_edges();
+    return $sformatf("grants at %s, returns at %s", u_mesh.edge_list(u_mesh.grant_cycles),
+                     u_mesh.edge_list(u_mesh.return_cycles));
+  endfunction
+
+  // Wait for the slice to grant every query-response credit after rst_n
+  task automatic wait_grants(string what);
+    int waited;
+    waited = 0;
+    while (u_mesh.grants_owed > 0 && waited < CLEAR_EDGE + 64) begin
+      tick(1);
+      waited++;
+    end
+    if (u_mesh.grants_owed > 0)
+      fail($sformatf("%s: %0d of %0d query-response grants made by edge %s", what,
+                     QRSP_CREDITS - u_mesh.grants_owed, QRSP_CREDITS, u_mesh.edge_name(cycle)));
+  endtask
+
+  // An answer id that the slice must drop after rst_n, of the generation before it where the model knows it
+  function automatic bit [6:0] old_answer_id();
+    bit [6:0] id;
+    id = 7'(random32());
+    if (model.generation_known)
+      id[6] = ~model.generation;
+    return id;
+  endfunction
+
+  // A stale answer from before rst_n sent on the first query-response credit after each rst_n
+  task automatic test_stale_first();
+    localparam int RESETS = 4;
+    int stale;
+    int waited;
+    int txn;
+    bit [6:0] id;
+
+    progress("stale_first: traffic with slow answers, rst_n with answers still due");
+    build_pool(8, 11);
+    u_mesh.answer_delay_min = 20;
+    u_mesh.answer_delay_max = 60;
+    u_mesh.ack_delay_min = 20;
+    u_mesh.ack_delay_max = 60;
+    u_mesh.keep_stale = 1;
+    for (int round = 0; round < RESETS; round++) begin
+      traffic_on = 1;
+      tick(random_range(200, 800));
+      waited = 0;
+      while (u_mesh.pending_jobs() == 0 && waited < 3000) begin
+        tick(1);
+        waited++;
+      end
+      if (u_mesh.pending_jobs() == 0) begin
+        fail("stale_first: no answer due to carry across rst_n");
+        return;
+      end
+      assert_reset();
+
+      // More clusters answering the first stale query, so that the returns meet more of the grants
+      id = u_mesh.jobs[0].id;
+      for (int extra = 0; extra < round; extra++)
+        u_mesh.add_stale(u_mesh.jobs[0].kind, 5'(random_range(0, CLUSTERS - 1)), id, 1'(extra));
+      stale = u_mesh.pending_jobs();
+      tick(random_range(2, 10));
+
+      // A request in the first cycle after rst_n as well
+      txn = send(OP_READ, round, make_line(round % BANKS, 200 + round, fresh_tag()));
+      release_reset();
+      wait_clear();
+      waited = 0;
+      while (!u_mesh.send_seen && waited < 16) begin
+        tick(1);
+        waited++;
+      end
+      if (!u_mesh.credit_seen) begin
+        fail($sformatf("stale_first: no query-response credit after rst_n %0d", round + 1));
+        return;
+      end
+      if (!u_mesh.send_seen) begin
+        fail($sformatf("stale_first: no answer sent after rst_n %0d", round + 1));
+        return;
+      end
+      if (u_mesh.first_credit_cycle != u_mesh.clear_cycle + 2)
+        fail($sformatf("stale_first: first query-response credit at %s, expected C + 2",
+                       u_mesh.edge_name(u_mesh.first_credit_cycle)));
+      if (u_mesh.first_send_cycle != u_mesh.first_credit_cycle + 1)
+        fail($sformatf("stale_first: first answer after rst_n taken at %s, expected %s, after the first credit",
+                       u_mesh.edge_name(u_mesh.first_send_cycle), u_mesh.edge_name(u_mesh.first_credit_cycle + 1)));
+      if (!u_mesh.first_send_stale)
+        fail("stale_first: the first answer after rst_n was not the stale one");
+      wait_grants("stale_first");
+      progress($sformatf("stale_first: rst_n %0d with %0d stale answers, the first taken at %s, %s", round + 1,
+                         stale, u_mesh.edge_name(u_mesh.first_send_cycle), credit_edges()));
+      finish_txn(txn, 500);
+    end
+    if (u_mesh.stale_sent < RESETS)
+      fail($sformatf("stale_first: %0d stale answers sent over %0d resets", u_mesh.stale_sent, RESETS));
+    u_mesh.keep_stale = 0;
+    u_mesh.answer_delay_min = 2;
+    u_mesh.answer_delay_max = 12;
+    u_mesh.ack_delay_min = 4;
+    u_mesh.ack_delay_max = 20;
+
+    progress("stale_first: traffic after the last rst_n");
+    traffic_on = 1;
+    tick(600);
+    traffic_on = 0;
+    wait_idle(6000, "stale_first");
+  endtask
+
+  // rst_n eight times in mid-traffic with answers in flight, every second one inside the grant sequence
+  // while the stale answers go out, then every credit back under full traffic
+  task automatic test_reset_repeat();
+    localparam int RESETS = 8;
+    bit in_grants;
+    int waited;
+    string where;
+    longint unsigned target;
+
+    progress("reset_repeat: traffic with slow answers");
+    build_pool(8, 11);
+    u_mesh.answer_delay_min = 10;
+    u_mesh.answer_delay_max = 40;
+    u_mesh.ack_delay_min = 10;
+    u_mesh.ack_delay_max = 40;
+    u_mesh.keep_stale = 1;
+    traffic_on = 1;
+    for (int round = 0; round < RESETS; round++) begin
+      in_grants = round % 2 == 1;
+      waited = 0;
+      if (in_grants) begin
+        target = u_mesh.clear_cycle + 2 + longint'(random_range(1, 5));
+        while (cycle <= target)
+          tick(1);
+        while (u_mesh.sent_cycles.size() == 0 && waited < 8) begin
+          tick(1);
+          waited++;
+        end
+        where = " in the grants";
+      end else begin
+        tick(random_range(100, 900));
+        while ((u_mesh.sent_cycles.size() == 0 || u_mesh.pending_jobs() == 0) && waited < 4000) begin
+          tick(1);
+          waited++;
+        end
+        where = "";
+      end
+      if (u_mesh.sent_cycles.size() == 0) begin
+        fail($sformatf("reset_repeat: no answer in flight for rst_n %0d%s", round + 1, where));
+        return;
+      end
+
+      // Assert within the cycle, before the answers in flight return
+      #(period_ns * 0.6 * real'(random_range(0, 99)) / 100.0);
+      progress($sformatf("reset_repeat: rst_n %0d at %s%s, %0d answers in flight, %0d still due, %0d requests out",
+                         round + 1, u_mesh.edge_name(cycle), where, u_mesh.sent_cycles.size(),
+                         u_mesh.pending_jobs(), model.requests.num()));
+      assert_reset_now();
+
+      // Leave four stale answers for a reset inside the grants, which take their answers at C + 3 to C + 6
+      if (round % 2 == 0)
+        while (u_mesh.pending_jobs() < QRSP_CREDITS)
+          u_mesh.add_stale(0, 5'(random_range(0, CLUSTERS - 1)),
+                           u_mesh.pending_jobs() ? u_mesh.jobs[0].id : old_answer_id(), 0);
+      tick(random_range(2, 8));
+      release_reset();
+      traffic_on = 1;
+    end
+
+    // Full traffic after the last rst_n
+    wait_clear();
+    wait_grants("reset_repeat");
+    progress($sformatf("reset_repeat: after the last rst_n %s", credit_edges()));
+    tick(2500);
+    traffic_on = 0;
+    u_mesh.keep_stale = 0;
+    wait_idle(20000, "reset_repeat");
+    if (u_mesh.own_credits != QRSP_CREDITS || u_mesh.sent_cycles.size() != 0)
+      fail($sformatf("reset_repeat: the mesh stop holds %0d query-response credits when quiet, expected all %0d",
+                     u_mesh.own_credits, QRSP_CREDITS));
+    else
+      progress($sformatf("reset_repeat: all %0d query-response credits held when quiet, %0d stale answers dropped",
+                         QRSP_CREDITS, u_mesh.stale_sent));
+  endtask
+
+  // One rst_n with answers taken at the edges of a pattern. Bit i of forced takes an answer at C + i without a
+  // credit, and bit i of pattern one at the edge i + 1 after the first credit, if a credit is held then.
+  task automatic grant_pattern(bit [2:0] forced, bit [15:0] pattern, int answers, bit exact,
+                               ref bit return_seen [int], ref bit last_grant_seen [int]);
+    longint unsigned expected [$];
+    bit misplaced;
+
+    assert_reset();
+    tick(4);
+    for (int index = 0; index < answers; index++)
+      u_mesh.forge(index % 2, 5'(random_range(0, CLUSTERS - 1)), old_answer_id(), 1'(index));
+    u_mesh.force_pattern = forced;
+    u_mesh.send_pattern = pattern;
+    release_reset();
+    wait_clear();
+    wait_grants("grant_returns");
+    tick(8);
+
+    // Check that the returns sit where the answers put them
+    for (int bit_index = 0; bit_index < 3; bit_index++)
+      if (forced[bit_index])
+        expected.push_back(u_mesh.clear_cycle + 2 + longint'(bit_index));
+    if (exact)
+      for (int bit_index = 0; bit_index < 16; bit_index++)
+        if (pattern[bit_index])
+          expected.push_back(u_mesh.clear_cycle + 5 + longint'(bit_index));
+    misplaced = exact ? u_mesh.return_cycles.size() != expected.size() : u_mesh.return_cycles.size() < expected.size();
+    foreach (expected[index])
+      if (index < u_mesh.return_cycles.size() && u_mesh.return_cycles[index] != expected[index])
+        misplaced = 1;
+    if (misplaced && exact)
+      fail($sformatf("grant_returns: answers forced at %b and sent at %b gave returns at %s, expected %s", forced,
+                     pattern, u_mesh.edge_list(u_mesh.return_cycles), u_mesh.edge_list(expected)));
+    else if (misplaced)
+      fail($sformatf("grant_returns: answers forced at %b gave returns at %s, expected %s first", forced,
+                     u_mesh.edge_list(u_mesh.return_cycles), u_mesh.edge_list(expected)));
+    foreach (u_mesh.return_cycles[index])
+      return_seen[u_mesh.edge_offset(u_mesh.return_cycles[index])] = 1;
+    if (u_mesh.grant_cycles.size() == QRSP_CREDITS)
+      last_grant_seen[u_mesh.edge_offset(u_mesh.grant_cycles[QRSP_CREDITS - 1])] = 1;
+    progress($sformatf("grant_returns: forced %b, pattern %b, %s", forced, pattern, credit_edges()));
+    wait_idle(300, "grant_returns");
+  endtask
+
+  // Returns placed on every edge of the grant sequence. An answer sent on the first credit, at C + 2, is taken
+  // at C + 3 and returns at C + 5, so the mesh stop first answers at the edges of every 5-bit pattern, bit i
+  // giving a return at C + 5 + i. Returns on C + 2 to C + 4 need answers taken without a credit, which the
+  // mesh stop then forces, alone and followed by an answer on every credit.
+  task automatic test_grant_returns();
+    localparam int PATTERN_BITS = 5;
+    localparam int FOLLOWING = 6;
+    bit return_seen [int];
+    bit last_grant_seen [int];
+
+    progress($sformatf("grant_returns: %0d patterns of answers sent on credits after rst_n", 1 << PATTERN_BITS));
+    u_mesh.pattern_on = 1;
+    for (int pattern = 0; pattern < 1 << PATTERN_BITS; pattern++)
+      grant_pattern(3'b000, 16'(pattern), $countones(pattern), 1, return_seen, last_grant_seen);
+
+    // The mesh stop leaves its reset at edge 1 here, so that it can answer from C on
+    progress("grant_returns: answers forced without a credit at C, C + 1 and C + 2");
+    u_mesh.own_reset_edge = 1;
+    for (int forced = 1; forced < 8; forced++) begin
+      grant_pattern(3'(forced), 16'h0000, $countones(forced), 1, return_seen, last_grant_seen);
+      grant_pattern(3'(forced), 16'hffff, $countones(forced) + FOLLOWING, 0, return_seen, last_grant_seen);
+    end
+    u_mesh.own_reset_edge = 0;
+    u_mesh.force_pattern = '0;
+    u_mesh.pattern_on = 0;
+
+    // Every edge from C + 2 on carried a return in some pattern, and the last grant fell on each edge from
+    // C + 5 on
+    for (int offset = 2; offset < 5 + PATTERN_BITS; offset++)
+      if (!return_seen.exists(offset))
+        fail($sformatf("grant_returns: no return fell on C + %0d", offset));
+    for (int offset = 5; offset <= 5 + PATTERN_BITS; offset++)
+      if (!last_grant_seen.exists(offset))
+        fail($sformatf("grant_returns: the last grant never fell on C + %0d", offset));
+  endtask
+
+  // ID of revision 3.3, CONFIG unchanged
+  task automatic test_id();
+    progress($sformatf("id: ID reads %h", ID_VALUE));
+    wait_clk_ready();
+    for (bit [11:0] address = 12'h000; address < 12'h004; address++)
+      expect_read(address, ID_VALUE, 0, "ID");
+    expect_read(REG_CONFIG, 32'h0004_444c, 0, "CONFIG");
+    expect_write(REG_ID, 32'h5346_0201, 1, "ID write");
+    expect_read(REG_ID, ID_VALUE, 0, "ID after a write");
+
+    progress("id: ID during rst_n, during the clear and after apb_presetn");
+    assert_reset();
+    expect_read(REG_ID, ID_VALUE, 0, "ID during rst_n");
+    release_reset();
+    expect_read(REG_ID, ID_VALUE, 0, "ID during the clear");
+    wait_clear();
+    @(posedge apb_pclk);
+    #1;
+    apb_presetn = 0;
+    repeat (3) @(posedge apb_pclk);
+    #1;
+    apb_presetn = 1;
+    expect_read(REG_ID, ID_VALUE, 0, "ID after apb_presetn");
+    expect_read(REG_CONFIG, 32'h0004_444c, 0, "CONFIG after apb_presetn");
+  endtask
+
   // Run the named test on a freshly reset slice
   task automatic run_test(string name, bit first);
     int unsigned errors_before;
@@ -2897,6 +3192,10 @@
       "status": test_status();
       "apb_pulse": test_apb_pulse();
       "clear": test_clear();
+      "stale_first": test_stale_first();
+      "reset_repeat": test_reset_repeat();
+      "grant_returns": test_grant_returns();
+      "id": test_id();
       default: fail($sformatf("unknown test %s", name));
     endcase
     wait_idle(20000, name);
@@ -2907,6 +3206,24 @@
                        name, u_mesh.answers_sent, u_mesh.acks_sent, u_mesh.forged_sent + u_mesh.stale_sent));
   endtask
 
+  // Print the earliest query or back-invalidate after each rst_n, counted from C
+  task automatic report_first_messages();
+    int earliest;
+    string text;
+    u_mesh.close_message_edges();
+    if (u_mesh.first_message_edges.size() == 0)
+      return;
+    earliest = u_mesh.first_message_edges[0];
+    text = $sformatf("C + %0d", earliest);
+    for (int index = 1; index < u_mesh.first_message_edges.size(); index++) begin
+      if (u_mesh.first_message_edges[index] < earliest)
+        earliest = u_mesh.first_message_edges[index];
+      text = {text, $sformatf(", C + %0d", u_mesh.first_message_edges[index])};
+    end
+    progress($sformatf("first query or back-invalidate after each rst_n at %s", text));
+    $display("FIGURE first_mesh_message_from_c %0d", earliest);
+  endtask
+
   function automatic void split_tests(string list);
     int start;
     start = 0;
@@ -2991,6 +3308,8 @@
     foreach (tests[index])
       run_test(tests[index], index == 0);
 
+    report_first_messages();
+
     if (error_count == 0) begin
       $display("[%0t] cycle %0d: all tests done", $time, cycle);
       $display("BENCH PASS");
--- a/design.json	2026-12-23 09:24:15.764424757 +0000
+++ b/design.json	2026-12-23 09:57:58.013271066 +0000
@@ -73,8 +73,8 @@
       "+test=evicts,read_unique +seed=4",
       "+test=hot_set,same_bank +seed=6",
       "+test=backpressure,entries,entries_free +seed=5",
-      "+test=reset,first_grant,stall_resets,stall_windows +seed=7",
-      "+test=registers,apb_reset,stall_count,stall_traffic,readback,status,apb_pulse +seed=8",
+      "+test=reset,first_grant,stall_resets,stall_windows,stale_first,reset_repeat,grant_returns +seed=7",
+      "+test=registers,apb_reset,stall_count,stall_traffic,readback,status,apb_pulse,id +seed=8",
       "+test=scan_capture +seed=9 +memory_fault=u_binv_queue.u_ram_a,u_binv_queue.u_ram_b +memory_fault_row=0 +memory_fault_bit=13 +memory_fault_value=0",
       "+test=bist_faults +memory_fault=u_bank_nw.u_presence1,u_bank_ne.u_tag0,u_bank_sw.u_age,u_binv_queue.u_ram_b +memory_fault_row=37 +memory_fault_bit=70 +memory_fault_value=1 +memory_fault_to_ns=27000",
       "+test=bist_faults +memory_fault=u_bank_se.u_tag0,u_bank_nw.u_tag1,u_bank_ne.u_presence0,u_bank_se.u_age,u_binv_queue.u_ram_a +memory_fault_row=200 +memory_fault_bit=18 +memory_fault_value=0 +memory_fault_to_ns=27000"
