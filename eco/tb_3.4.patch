Release 3.4 bench, applied after the revision 3.3 bench patch: reset_cut_access asserts rst_n alone across an access to every clk register (a BIST start for BIST_CTRL) from the rise of the request to the end of the access, and judges PSLVERR and PRDATA against the rise of apb_pready in each access. The registers run takes it, and ID reads 0x5346_0304.

--- a/tb/tb_snoop_slice.sv
+++ b/tb/tb_snoop_slice.sv
@@ -19,7 +19,7 @@
   localparam bit [11:0] REG_STALL_COUNT = 12'h028;
   localparam bit [11:0] REG_FIRST_UNLISTED = 12'h02C;
 
-  localparam bit [31:0] ID_VALUE = 32'h5346_0303;
+  localparam bit [31:0] ID_VALUE = 32'h5346_0304;
   localparam int CLEAR_CYCLES_MIN = SETS;
   localparam int BIST_CYCLES_MAX = 40000;
   localparam int HOLD_OFF_EDGES = 5;
@@ -187,6 +187,14 @@
   bit [31:0]       stall_read_ports [2];
   bit [31:0]       stall_read_port_value;
 
+  // Times of the current APB access: the edge that ends its first access cycle, with the clk edges seen by
+  // then, and the apb_pclk edge at which apb_pready rises
+  real             apb_edge_time;
+  bit              access_setup_seen;
+  real             access_request_time;
+  longint unsigned access_request_cycle;
+  real             access_ready_time;
+
   // Generate the clocks
   initial begin
     clk = 0;
@@ -232,6 +240,23 @@
   always @(posedge apb_pclk or negedge apb_pclk)
     check_apb_reset_outputs("apb_pclk edge");
 
+  // Note the times of every APB access from the bus
+  always @(posedge apb_pclk) begin
+    apb_edge_time = $realtime;
+    if (apb_psel === 1'b1 && apb_penable === 1'b0) begin
+      access_setup_seen = 1;
+    end else if (apb_psel === 1'b1 && apb_penable === 1'b1 && access_setup_seen) begin
+      access_setup_seen = 0;
+      access_request_time = $realtime;
+      access_request_cycle = cycle;
+      access_ready_time = -1.0;
+    end
+  end
+
+  // apb_pready is a register on apb_pclk, so it rises just after the edge noted last
+  always @(posedge apb_pready)
+    access_ready_time = apb_edge_time;
+
   always @(negedge rst_n) begin
     stall_total = 0;
     edges_since_release = 0;
@@ -3222,7 +3247,7 @@
     wait_idle(3000, "stale_live_entry");
   endtask
 
-  // ID of revision 3.3, CONFIG unchanged
+  // ID of release 3.4, CONFIG unchanged
   task automatic test_id();
     progress($sformatf("id: ID reads %h", ID_VALUE));
     wait_clk_ready();
@@ -3248,6 +3273,286 @@
     expect_read(REG_CONFIG, 32'h0004_444c, 0, "CONFIG after apb_presetn");
   endtask
 
+  // Name of a clk register
+  function automatic string register_name(bit [11:0] address);
+    case (address)
+      REG_BIST_CTRL: return "BIST_CTRL";
+      REG_BIST_FAIL: return "BIST_FAIL";
+      REG_BIST_CYCLES: return "BIST_CYCLES";
+      REG_REQ_COUNT: return "REQ_COUNT";
+      REG_QRY_COUNT: return "QRY_COUNT";
+      REG_BINV_COUNT: return "BINV_COUNT";
+      REG_STALL_COUNT: return "STALL_COUNT";
+      default: return $sformatf("%h", address);
+    endcase
+  endfunction
+
+  // Give a clk register a value other than 0 where traffic does it cheaply. BIST_CYCLES is read during a BIST
+  // run, which the next rst_n stops. BIST_FAIL stays 0, because a flag needs a whole march with a fault.
+  task automatic load_register(bit [11:0] address, output longint unsigned start_cycle);
+    line_t lines [8];
+    bit [31:0] first;
+    int waited;
+    start_cycle = 0;
+    case (address)
+      REG_REQ_COUNT:
+        for (int index = 0; index < 5; index++)
+          serve(OP_READ, index, make_line(index % BANKS, 30 + index, fresh_tag()));
+
+      // Three held candidates, then a back-invalidate
+      REG_QRY_COUNT, REG_BINV_COUNT: begin
+        fill_set(2, 77, 0, lines);
+        serve(OP_READ, 8, make_line(2, 77, fresh_tag()));
+      end
+
+      // Responses held until bank 0's queues stall hn_req
+      REG_STALL_COUNT: begin
+        first = stall_total;
+        u_hn.rsp_ready_percent = 0;
+        for (int index = 0; index < 16; index++)
+          void'(send(OP_READ, index, make_line(0, 40 + index, fresh_tag())));
+        waited = 0;
+        while (stall_total - first < 8 && waited < 500) begin
+          tick(1);
+          waited++;
+        end
+        u_hn.rsp_ready_percent = 100;
+        wait_idle(2000, "reset_cut_access stall");
+        if (stall_total - first < 8)
+          fail($sformatf("reset_cut_access: hn_req stalled for %0d edges, expected 8", stall_total - first));
+      end
+
+      REG_BIST_CYCLES: begin
+        wait_clk_ready();
+        expect_write(REG_BIST_CTRL, 32'h1, 0, "reset_cut_access: BIST start");
+        start_cycle = access_request_cycle;
+      end
+      default: ;
+    endcase
+  endtask
+
+  // Values that a read may return. The counters hold still while the slice idles. BIST_CYCLES is T - S - 6
+  // for a read taken at edge T, and T and S may each fall one edge late.
+  function automatic void expected_range(bit [11:0] address, longint unsigned start_cycle,
+                                         longint unsigned request_cycle, output bit [31:0] low,
+                                         output bit [31:0] high);
+    case (address)
+      REG_BIST_CYCLES: low = 32'(request_cycle - start_cycle - 8);
+      REG_REQ_COUNT: low = model.accepted_count;
+      REG_QRY_COUNT: low = model.query_count;
+      REG_BINV_COUNT: low = model.binv_count;
+      REG_STALL_COUNT: low = stall_total;
+      default: low = 0;
+    endcase
+    high = address == REG_BIST_CYCLES ? low + 2 : low;
+  endfunction
+
+  function automatic string range_text(bit [31:0] low, bit [31:0] high);
+    if (low == high)
+      return $sformatf("%h", low);
+    return $sformatf("%h to %h", low, high);
+  endfunction
+
+  // An access without rst_n, which must end normally. Gives the time from E to the rise of apb_pready.
+  task automatic plain_access(bit write, bit [11:0] address, longint unsigned start_cycle, string what,
+                              output real ready_offset);
+    bit [31:0] data;
+    bit [31:0] low;
+    bit [31:0] high;
+    bit error;
+    bit aborted;
+    u_apb.access(write, address, 32'h1, data, error, aborted);
+    expected_range(address, start_cycle, access_request_cycle, low, high);
+    ready_offset = access_ready_time - access_request_time;
+    if (aborted || error)
+      fail($sformatf("reset_cut_access: %s: access to %s ended with PSLVERR %0d, aborted %0d", what,
+                     register_name(address), error, aborted));
+    else if (!write && (data < low || data > high))
+      fail($sformatf("reset_cut_access: %s: %s reads %h, expected %s", what, register_name(address), data,
+                     range_text(low, high)));
+  endtask
+
+  // An access with rst_n asserted at E + offset and held for one to three clk edges
+  task automatic cut_access(bit write, bit [11:0] address, real offset, output bit [31:0] data, output bit error,
+                            output real reset_time);
+    bit aborted;
+    fork
+      u_apb.access(write, address, 32'h1, data, error, aborted);
+      begin
+        wait (apb_penable === 1'b1);
+        @(posedge apb_pclk);
+        #(offset);
+        reset_time = $realtime;
+        assert_reset_now();
+        repeat (random_range(1, 3)) @(posedge clk);
+        release_reset();
+      end
+    join
+    if (aborted)
+      fail($sformatf("reset_cut_access: access to %s cut by apb_presetn", register_name(address)));
+  endtask
+
+  // Offsets from E in sixths of a clk period, over the last one and a quarter periods before apb_pready rises
+  function automatic void add_fine_offsets(real ready_offset, ref real offsets [$]);
+    localparam int FINE_STEPS = 6;
+    localparam int FINE_POINTS = 9;
+    real phase;
+    phase = period_ns / real'(FINE_STEPS) * real'(random_range(1, 99)) / 100.0;
+    for (int step = 0; step < FINE_POINTS; step++)
+      offsets.push_back(ready_offset - 1.25 * period_ns + phase + real'(step) * period_ns / real'(FINE_STEPS));
+  endfunction
+
+  // rst_n swept across accesses to one clk register, a read or a BIST start for BIST_CTRL. Each point is
+  // judged against the rise of apb_pready in its own access. Only the first failures of a register are
+  // printed, so that every register is reached before the bench's error limit.
+  task automatic sweep_register(bit [11:0] address);
+    localparam real COARSE_STEP = 1.7;
+    localparam int LAST_CYCLE_POINTS_MIN = 3;
+    localparam int REPORTED = 2;
+    localparam real SAME_EDGE_NS = 0.001;
+    string name;
+    string access_name;
+    bit write;
+    real offsets [$];
+    real reference_offset;
+    real phase;
+    real ready_offset;
+    real ready_min;
+    real ready_max;
+    real reset_time;
+    real reset_offset;
+    real margin;
+    longint unsigned start_cycle;
+    bit [31:0] low;
+    bit [31:0] high;
+    bit [31:0] data;
+    bit error;
+    int zone;
+    string fault;
+    int points;
+    int pslverr_count;
+    int normal_count;
+    int last_points;
+    int last_pslverr;
+    int broken;
+    int zone_broken [3];
+
+    name = register_name(address);
+    write = address == REG_BIST_CTRL;
+    access_name = write ? "BIST start" : "read";
+
+    // Reference access
+    load_register(address, start_cycle);
+    wait_clk_ready();
+    plain_access(write, address, start_cycle, "reference", reference_offset);
+    if (write)
+      reset_slice();
+
+    // Coarse offsets over the whole access, fine ones over its last clk cycle, from random phases
+    phase = period_ns * COARSE_STEP * real'(random_range(1, 99)) / 100.0;
+    for (real offset = phase; offset < reference_offset + apb_period_ns; offset += period_ns * COARSE_STEP)
+      offsets.push_back(offset);
+    add_fine_offsets(reference_offset, offsets);
+    progress($sformatf("reset_cut_access: %s, apb_pready rises at E + %0.3f ns without rst_n, %0d points", name,
+                       reference_offset, offsets.size()));
+
+    points = 0;
+    pslverr_count = 0;
+    normal_count = 0;
+    last_points = 0;
+    last_pslverr = 0;
+    broken = 0;
+    zone_broken = '{0, 0, 0};
+    ready_min = 1.0e9;
+    ready_max = 0.0;
+    foreach (offsets[index]) begin
+
+      // Values again, and a first access after rst_n that must end normally
+      if (index > 0 || write) begin
+        load_register(address, start_cycle);
+        wait_clk_ready();
+        plain_access(0, address, start_cycle, "first access after rst_n", ready_offset);
+      end
+
+      expected_range(address, start_cycle, 0, low, high);
+      cut_access(write, address, offsets[index], data, error, reset_time);
+      if (address == REG_BIST_CYCLES)
+        expected_range(address, start_cycle, access_request_cycle, low, high);
+      if (write) begin
+        low = 0;
+        high = 0;
+      end
+      reset_offset = reset_time - access_request_time;
+      ready_offset = access_ready_time - access_request_time;
+      if (access_ready_time < access_request_time)
+        fail($sformatf("reset_cut_access: %s %s with rst_n at E + %0.3f ns, no rise of apb_pready seen", name,
+                       access_name, reset_offset));
+      margin = access_ready_time - reset_time;
+      if (ready_offset < ready_min)
+        ready_min = ready_offset;
+      if (ready_offset > ready_max)
+        ready_max = ready_offset;
+      points++;
+      if (error)
+        pslverr_count++;
+      else
+        normal_count++;
+
+      // Judge the point: rst_n up to one clk cycle before apb_pready rises, in the last cycle, or after it
+      fault = "";
+      if (margin > period_ns + SAME_EDGE_NS) begin
+        zone = 0;
+        if (!error)
+          fault = $sformatf("%0.3f ns before apb_pready rose, ended with PSLVERR 0 and PRDATA %h, expected PSLVERR and 0",
+                            margin, data);
+        else if (data != 0)
+          fault = $sformatf("%0.3f ns before apb_pready rose, ended with PSLVERR and PRDATA %h, expected 0", margin,
+                            data);
+      end else if (margin >= -SAME_EDGE_NS) begin
+        zone = 1;
+        last_points++;
+        if (error)
+          last_pslverr++;
+        if (error && data != 0)
+          fault = $sformatf("in the last clk cycle before apb_pready rose, ended with PSLVERR and PRDATA %h, expected 0",
+                            data);
+        else if (!error && (data < low || data > high))
+          fault = $sformatf("in the last clk cycle before apb_pready rose, ended without PSLVERR and PRDATA %h, expected %s",
+                            data, range_text(low, high));
+      end else begin
+        zone = 2;
+        if (error || data < low || data > high)
+          fault = $sformatf("%0.3f ns after apb_pready rose, ended with PSLVERR %0d and PRDATA %h, expected no PSLVERR and %s",
+                            -margin, error, data, range_text(low, high));
+      end
+      if (fault != "") begin
+        if (broken < REPORTED || zone_broken[zone] == 0)
+          fail($sformatf("reset_cut_access: %s %s with rst_n at E + %0.3f ns, %s", name, access_name, reset_offset,
+                         fault));
+        broken++;
+        zone_broken[zone]++;
+      end
+      wait_clear();
+    end
+
+    if (broken > REPORTED)
+      fail($sformatf("reset_cut_access: %s, %0d points break the rule, %0d before the last clk cycle, %0d in it and %0d after apb_pready rose",
+                     name, broken, zone_broken[0], zone_broken[1], zone_broken[2]));
+    if (last_points < LAST_CYCLE_POINTS_MIN)
+      fail($sformatf("reset_cut_access: %s, %0d points in the last clk cycle before apb_pready rose, expected %0d or more",
+                     name, last_points, LAST_CYCLE_POINTS_MIN));
+    progress($sformatf("reset_cut_access: %s, %0d points, %0d with PSLVERR, %0d normal, %0d in the last clk cycle (%0d with PSLVERR), apb_pready at E + %0.3f to %0.3f ns",
+                       name, points, pslverr_count, normal_count, last_points, last_pslverr, ready_min, ready_max));
+  endtask
+
+  // rst_n swept across an access to every clk register
+  task automatic test_reset_cut_access();
+    bit [11:0] registers [7] = '{REG_BIST_CTRL, REG_BIST_FAIL, REG_BIST_CYCLES, REG_REQ_COUNT, REG_QRY_COUNT,
+                                 REG_BINV_COUNT, REG_STALL_COUNT};
+    foreach (registers[index])
+      sweep_register(registers[index]);
+  endtask
+
   // Run the named test on a freshly reset slice
   task automatic run_test(string name, bit first);
     int unsigned errors_before;
@@ -3290,6 +3595,7 @@
       "id": test_id();
       "mesh_reset_edges": test_mesh_reset_edges();
       "stale_live_entry": test_stale_live_entry();
+      "reset_cut_access": test_reset_cut_access();
       default: fail($sformatf("unknown test %s", name));
     endcase
     wait_idle(20000, name);
@@ -3357,6 +3663,11 @@
     start_in_access = 0;
     undecided_stalls = 0;
     port_stalls = 0;
+    apb_edge_time = 0;
+    access_setup_seen = 0;
+    access_request_time = 0;
+    access_request_cycle = 0;
+    access_ready_time = -1.0;
     window_stalls = 0;
     next_tag = 31'h100;
     tag_mask = '0;
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=hot_set,same_bank +seed=6",
       "+test=backpressure,entries,entries_free +seed=5",
       "+test=reset,first_grant,stall_resets,stall_windows,stale_first,reset_repeat,grant_returns,mesh_reset_edges,stale_live_entry +seed=7",
-      "+test=registers,apb_reset,stall_count,stall_traffic,readback,status,apb_pulse,id +seed=8",
+      "+test=registers,apb_reset,stall_count,stall_traffic,readback,status,apb_pulse,id,reset_cut_access +seed=8",
       "+test=scan_capture +seed=9 +memory_fault=u_binv_queue.u_ram_a,u_binv_queue.u_ram_b +memory_fault_row=0 +memory_fault_bit=13 +memory_fault_value=0",
       "+test=bist_faults +memory_fault=u_bank_nw.u_presence1,u_bank_ne.u_tag0,u_bank_sw.u_age,u_binv_queue.u_ram_b +memory_fault_row=37 +memory_fault_bit=70 +memory_fault_value=1 +memory_fault_to_ns=27000",
       "+test=bist_faults +memory_fault=u_bank_se.u_tag0,u_bank_nw.u_tag1,u_bank_ne.u_presence0,u_bank_se.u_age,u_binv_queue.u_ram_a +memory_fault_row=200 +memory_fault_bit=18 +memory_fault_value=0 +memory_fault_to_ns=27000"
