The revision 1.1 testbench expects ID 0x5346_0101 and STALL_COUNT at 0x028, moves the first unlisted offset to 0x02C, adds the stall_count, stall_bist and stall_wrap tests, the first two in the registers and BIST runs, and adds the stall_counter proof of STALL_COUNT's counting, wrap and read.

--- a/tb/tb_snoop_slice.sv
+++ b/tb/tb_snoop_slice.sv
@@ -16,8 +16,10 @@
   localparam bit [11:0] REG_QRY_COUNT = 12'h01C;
   localparam bit [11:0] REG_BINV_COUNT = 12'h020;
   localparam bit [11:0] REG_CONFIG = 12'h024;
+  localparam bit [11:0] REG_STALL_COUNT = 12'h028;
+  localparam bit [11:0] REG_FIRST_UNLISTED = 12'h02C;
 
-  localparam bit [31:0] ID_VALUE = 32'h5346_0100;
+  localparam bit [31:0] ID_VALUE = 32'h5346_0101;
   localparam int CLEAR_CYCLES_MIN = SETS;
   localparam int BIST_CYCLES_MAX = 40000;
 
@@ -146,6 +148,15 @@
   int              watchdog_cycles;
   string           tests [$];
 
+  // Stalled edges on hn_req as STALL_COUNT must count them, from the ports
+  bit [31:0]       stall_total;
+  longint unsigned edges_since_release;
+  real             stall_read_time;
+  int              stall_read_edges;
+  bit [31:0]       stall_read_window [2];
+  int              stall_reads_first;
+  int              stall_reads_second;
+
   // Generate the clocks
   initial begin
     clk = 0;
@@ -191,6 +202,11 @@
   always @(posedge apb_pclk or negedge apb_pclk)
     check_apb_reset_outputs("apb_pclk edge");
 
+  always @(negedge rst_n) begin
+    stall_total = 0;
+    edges_since_release = 0;
+  end
+
   // Sample every channel at the rising edge, then advance the cycle count
   always @(posedge clk) begin
     check_reset_outputs("clk edge");
@@ -204,6 +220,22 @@
       u_hn.sample();
       u_mesh.sample();
     end
+    // Count a stall from the third edge that samples rst_n at 1
+    if (rst_n) begin
+      edges_since_release++;
+      if (edges_since_release >= 3 && !shifting && hn_req_valid === 1'b1 && hn_req_ready === 1'b0)
+        stall_total++;
+    end else begin
+      edges_since_release = 0;
+      stall_total = 0;
+    end
+
+    // Keep the counts at the first two edges after a STALL_COUNT read's request
+    if (stall_read_edges < 2 && $realtime > stall_read_time) begin
+      stall_read_window[stall_read_edges] = stall_total;
+      stall_read_edges++;
+    end
+
     if (rst_n && clearing && hn_req_ready === 1'b1) begin
       clearing = 0;
       last_clear_cycles = cycle - release_cycle;
@@ -1473,13 +1505,15 @@
     expect_write(REG_REQ_COUNT, 32'h55, 1, "REQ_COUNT write");
     expect_write(REG_QRY_COUNT, 32'h55, 1, "QRY_COUNT write");
     expect_write(REG_BINV_COUNT, 32'h55, 1, "BINV_COUNT write");
+    expect_write(REG_STALL_COUNT, 32'h55, 1, "STALL_COUNT write");
     expect_read(REG_ID, ID_VALUE, 0, "ID after write");
     expect_read(REG_CONFIG, config_value(), 0, "CONFIG after write");
     expect_read(REG_REQ_COUNT, 0, 0, "REQ_COUNT after write");
+    expect_read(REG_STALL_COUNT, 0, 0, "STALL_COUNT after write");
     expect_read(REG_SCRATCH, 32'h1234_5678, 0, "SCRATCH after errors");
 
     progress("registers: unmapped addresses");
-    unmapped = '{12'h028, 12'h02c, 12'h100, 12'h800, 12'hffc};
+    unmapped = '{REG_FIRST_UNLISTED, 12'h030, 12'h100, 12'h800, 12'hffc};
     foreach (unmapped[index]) begin
       expect_read(unmapped[index], 0, 1, "unmapped read");
       expect_write(unmapped[index], 32'hdead_beef, 1, "unmapped write");
@@ -1507,6 +1541,7 @@
     assert_reset();
     tick(4);
     expect_read(REG_REQ_COUNT, 0, 1, "REQ_COUNT during rst_n");
+    expect_read(REG_STALL_COUNT, 0, 1, "STALL_COUNT during rst_n");
     expect_write(REG_BIST_CTRL, 32'h1, 1, "BIST start during rst_n");
     read_register(REG_STATUS, status);
     if (status[0])
@@ -1541,6 +1576,318 @@
     expect_read(REG_REQ_COUNT, 0, 0, "REQ_COUNT after the cut read");
   endtask
 
+  // Read STALL_COUNT. It must hold the stalled edges up to the first or the second clk edge after the
+  // apb_pclk edge that ends the read's first access cycle.
+  task automatic check_stall_count(string what, output bit [31:0] value);
+    bit error;
+    bit aborted;
+
+    stall_read_edges = 2;
+    fork
+      u_apb.access(0, REG_STALL_COUNT, '0, value, error, aborted);
+      begin
+        wait (apb_penable === 1'b1);
+        @(posedge apb_pclk);
+        stall_read_time = $realtime;
+        stall_read_edges = 0;
+      end
+    join
+    if (aborted || error) begin
+      fail($sformatf("%s: STALL_COUNT read ended with pslverr %0d, aborted %0d", what, error, aborted));
+      return;
+    end
+    if (stall_read_edges < 2) begin
+      fail($sformatf("%s: STALL_COUNT read ended before the second clk edge after its request", what));
+      return;
+    end
+
+    if (value != stall_read_window[0] && value != stall_read_window[1]) begin
+      fail($sformatf("%s: STALL_COUNT reads %0d (%h), expected %0d or %0d stalled edges", what, value, value,
+                     stall_read_window[0], stall_read_window[1]));
+      return;
+    end
+    if (stall_read_window[0] != stall_read_window[1]) begin
+      if (value == stall_read_window[0])
+        stall_reads_first++;
+      else
+        stall_reads_second++;
+    end
+    progress($sformatf("%s: STALL_COUNT %0d", what, value));
+  endtask
+
+  // Stall hn_req: hn_rsp_ready at 0 fills the response queues and then the ingress while requests wait
+  task automatic stall_on_responses(int count, int first_set);
+    bit [31:0] start;
+    int waited;
+
+    u_hn.rsp_ready_percent = 0;
+    for (int index = 0; index < 64; index++)
+      void'(send(OP_READ, index % CLUSTERS, make_line(index % BANKS, first_set + index / BANKS, fresh_tag())));
+    start = stall_total;
+    waited = 0;
+    while (stall_total - start < 32'(count) && waited < 2000) begin
+      tick(1);
+      waited++;
+    end
+    if (stall_total - start < 32'(count))
+      fail($sformatf("hn_req_ready did not stay low for %0d offered edges with hn_rsp_ready at 0", count));
+  endtask
+
+  task automatic end_stall_on_responses(string what);
+    u_hn.rsp_ready_percent = 100;
+    wait_idle(4000, what);
+  endtask
+
+  // STALL_COUNT: reset value, errors, ready or valid at rest, a full wait buffer, and each reset alone
+  task automatic test_stall_count();
+    bit [31:0] value;
+    bit [31:0] earlier;
+    bit [31:0] expected;
+    line_t lines [8];
+    int unsigned queries_before;
+    int txn;
+    int waited;
+
+    progress("stall_count: value after reset, write and the first unlisted offset");
+    wait_clk_ready();
+    expect_read(REG_ID, ID_VALUE, 0, "ID");
+    check_stall_count("after reset", value);
+    if (value != 0)
+      fail($sformatf("STALL_COUNT %0d after a reset with no request offered, expected 0", value));
+    expect_write(REG_STALL_COUNT, 32'h1234_5678, 1, "STALL_COUNT write");
+    check_stall_count("after a write", value);
+    if (value != 0)
+      fail($sformatf("STALL_COUNT %0d after a refused write, expected 0", value));
+    expect_read(REG_FIRST_UNLISTED, 0, 1, "read of 0x02C");
+    expect_write(REG_FIRST_UNLISTED, 32'hffff_ffff, 1, "write of 0x02C");
+
+    // Requests that are taken as offered add nothing
+    progress("stall_count: 256 reads rotating over the banks, taken as they are offered");
+    earlier = stall_total;
+    for (int index = 0; index < 256; index++)
+      void'(send(OP_READ, index % CLUSTERS, make_line(index % BANKS, 100 + index / BANKS, fresh_tag())));
+    tick(30);
+    check_stall_count("during the reads", value);
+    wait_idle(3000, "stall_count reads");
+    check_stall_count("after the reads", value);
+    progress($sformatf("stall_count: %0d stalled edges in the reads", stall_total - earlier));
+
+    // A held query fills the wait buffer, the bank stalls its input, then the ingress fills
+    progress("stall_count: full wait buffer and ingress behind a held query on bank 0");
+    fill_set(0, 33, 0, lines);
+    u_mesh.hold_line = lines[0];
+    u_mesh.hold_line_valid = 1;
+    queries_before = u_mesh.queries_seen;
+    void'(send(OP_READ, 8, make_line(0, 33, fresh_tag())));
+    wait_until_queries(queries_before + 1, 500);
+    check_stall_count("with a query held", value);
+    earlier = stall_total;
+    for (int index = 1; index <= WAIT_DEPTH + 1; index++)
+      void'(send(OP_READ, 20 + index, lines[index]));
+    for (int index = 0; index < 2 * INGRESS_DEPTH; index++)
+      void'(send(OP_READ, 27, make_line(0, 40 + index, fresh_tag())));
+    waited = 0;
+    while (stall_total - earlier < 100 && waited < 1000) begin
+      tick(1);
+      waited++;
+    end
+    if (stall_total - earlier < 100)
+      fail("hn_req_ready did not stay low behind the full wait buffer");
+    check_stall_count("behind the full wait buffer", value);
+    check_stall_count("still behind the full wait buffer", value);
+    u_mesh.hold_line_valid = 0;
+    wait_idle(4000, "stall_count wait buffer");
+    check_stall_count("after the wait buffer drained", value);
+    progress($sformatf("stall_count: %0d stalled edges behind the wait buffer", stall_total - earlier));
+
+    // apb_presetn alone during a stall
+    progress("stall_count: apb_presetn alone while hn_req stalls");
+    stall_on_responses(40, 150);
+    check_stall_count("before apb_presetn", earlier);
+    @(negedge apb_pclk);
+    apb_presetn = 0;
+    repeat (3) @(posedge apb_pclk);
+    #1;
+    apb_presetn = 1;
+    expect_read(REG_ID, ID_VALUE, 0, "first access after apb_presetn");
+    check_stall_count("after apb_presetn", value);
+    if (value < earlier)
+      fail($sformatf("STALL_COUNT fell from %0d to %0d across apb_presetn", earlier, value));
+
+    // rst_n alone in mid-traffic, with no request offered during the clear
+    progress("stall_count: rst_n while hn_req stalls, nothing offered during the clear");
+    assert_reset();
+    u_hn.rsp_ready_percent = 100;
+    expect_read(REG_STALL_COUNT, 0, 1, "STALL_COUNT during rst_n");
+    tick(4);
+    release_reset();
+    expect_read(REG_STALL_COUNT, 0, 1, "STALL_COUNT during the clear");
+    wait_clear();
+    wait_clk_ready();
+    check_stall_count("after rst_n", value);
+    if (value != 0)
+      fail($sformatf("STALL_COUNT %0d after rst_n with no request offered, expected 0", value));
+
+    // A request offered from the first cycle after rst_n is released and held through the clear
+    progress("stall_count: request offered from the first cycle after rst_n until the clear ends");
+    assert_reset();
+    tick(4);
+    txn = send(OP_READ, 3, make_line(2, 9, fresh_tag()));
+    release_reset();
+    finish_txn(txn, 1000);
+    wait_clk_ready();
+    expected = 32'(u_hn.last_accept_cycle - release_cycle - 2);
+    check_stall_count("after the clear with a request offered", value);
+    if (value != expected)
+      fail($sformatf("STALL_COUNT %0d after a request held through the clear, taken at edge %0d after rst_n, expected %0d",
+                     value, u_hn.last_accept_cycle - release_cycle + 1, expected));
+    progress($sformatf("stall_count: %0d reads taken at the first clk edge after the request, %0d at the second",
+                       stall_reads_first, stall_reads_second));
+  endtask
+
+  // STALL_COUNT across the BIST hold-off, a refused start with traffic live, a BIST run and its clear
+  task automatic test_stall_bist();
+    bit [31:0] value;
+    bit [31:0] earlier;
+    bit [31:0] status;
+    bit [31:0] bist_cycles;
+    bit [31:0] requests;
+    bit [31:0] flags;
+    bit seen_busy;
+    bit seen_clear;
+    line_t lines [8];
+    int unsigned queries_before;
+    int txn;
+    int polls;
+
+    // A query held open keeps the slice busy, and a stream keeps hn_req_valid at 1 through the hold-off
+    progress("stall_bist: start refused with a query pending and reads offered in every cycle");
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
+    expect_write(REG_BIST_CTRL, 32'h1, 1, "BIST start with traffic live");
+    check_stall_count("after the refused start", value);
+    if (value - earlier != 5)
+      fail($sformatf("STALL_COUNT rose by %0d across a refused BIST start with reads offered, expected 5",
+                     value - earlier));
+    if (u_hn.pending() == 0)
+      fail("the reads ran out before the refused start ended");
+    read_register(REG_STATUS, status);
+    if (status[1])
+      fail("BIST started although the start ended with PSLVERR");
+    u_mesh.hold_line_valid = 0;
+    wait_idle(4000, "stall_bist refused start");
+
+    // Offer a request once the hold-off lowers hn_req_ready, and hold it through BIST and the clear after it.
+    // The clusters flush the slice's lines first, because BIST destroys the arrays.
+    progress("stall_bist: start accepted, a request offered from the hold-off to the end of the clear");
+    clusters.drop_all();
+    check_stall_count("before BIST", earlier);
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
+    seen_busy = 0;
+    seen_clear = 0;
+    for (polls = 0; polls < 3000; polls++) begin
+      read_register(REG_STATUS, status);
+      if (status[1])
+        seen_busy = 1;
+      // Read early in the march only, since STATUS shows the clear after it two to three apb_pclk cycles late
+      if (seen_busy && status[1] && status[0] && polls % 8 == 0 && polls < 80) begin
+        check_stall_count("during BIST", value);
+        expect_read(REG_REQ_COUNT, requests, 0, "REQ_COUNT during BIST");
+        if (polls == 40)
+          expect_write(REG_BIST_CTRL, 32'h1, 1, "BIST start during BIST");
+      end
+      if (seen_busy && !status[0] && !seen_clear) begin
+        seen_clear = 1;
+        expect_read(REG_STALL_COUNT, 0, 1, "STALL_COUNT during the clear after BIST");
+      end
+      if (seen_busy && status[2] && status[0] && !status[1])
+        break;
+    end
+    if (!seen_busy || !seen_clear || polls == 3000)
+      fail($sformatf("BIST seen busy %0d, clear seen %0d, STATUS %h after %0d reads", seen_busy, seen_clear,
+                     status, polls));
+    read_register(REG_BIST_CYCLES, bist_cycles);
+    if (txn >= 0)
+      finish_txn(txn, 2000);
+    check_stall_count("after BIST", value);
+    if (value - earlier < bist_cycles)
+      fail($sformatf("STALL_COUNT rose by %0d across BIST with a request offered, below its %0d cycles",
+                     value - earlier, bist_cycles));
+    progress($sformatf("stall_bist: %0d stalled edges across a BIST of %0d cycles", value - earlier, bist_cycles));
+
+    // BIST with nothing offered adds nothing
+    progress("stall_bist: BIST with no request offered");
+    wait_idle(2000, "stall_bist request");
+    clusters.drop_all();
+    check_stall_count("before an idle BIST", earlier);
+    run_bist("stall_bist", "idle BIST", status, flags);
+    check_stall_count("after an idle BIST", value);
+    if (value != earlier)
+      fail($sformatf("STALL_COUNT went from %0d to %0d across a BIST with no request offered", earlier, value));
+    progress($sformatf("stall_bist: %0d reads taken at the first clk edge after the request, %0d at the second",
+                       stall_reads_first, stall_reads_second));
+  endtask
+
+  // Wrap of STALL_COUNT from a value forced just below it. The force reaches inside the slice, which the
+  // sign-off bench must not do and a netlist cannot serve, so the test is built only with +define+STALL_WRAP.
+  task automatic test_stall_wrap();
+`ifdef STALL_WRAP
+    localparam bit [31:0] NEAR_WRAP = 32'hffff_ff80;
+    bit [31:0] value;
+    bit [31:0] previous;
+    bit wrapped;
+
+    progress($sformatf("stall_wrap: STALL_COUNT forced to %h with nothing offered", NEAR_WRAP));
+    wait_clk_ready();
+    tick(4);
+    force dut.u_registers.stall_count = NEAR_WRAP;
+    tick(2);
+    release dut.u_registers.stall_count;
+    stall_total = NEAR_WRAP;
+    check_stall_count("after the force", value);
+    if (value != NEAR_WRAP)
+      fail($sformatf("STALL_COUNT %h after the force, expected %h", value, NEAR_WRAP));
+
+    // Stall past 0xffff_ffff, reading on the way
+    progress("stall_wrap: hn_req stalls past 0xffff_ffff");
+    stall_on_responses(64, 60);
+    previous = value;
+    wrapped = 0;
+    for (int read = 0; read < 8 && !wrapped; read++) begin
+      check_stall_count("during the stall", value);
+      wrapped = value < previous;
+      previous = value;
+    end
+    end_stall_on_responses("stall_wrap");
+    check_stall_count("after the stall", value);
+    if (!wrapped || value >= NEAR_WRAP)
+      fail($sformatf("STALL_COUNT reads %h after %0d stalled edges from %h, expected it to wrap", value,
+                     value - NEAR_WRAP, NEAR_WRAP));
+    progress($sformatf("stall_wrap: %0d stalled edges from %h end at %h", value - NEAR_WRAP, NEAR_WRAP, value));
+`else
+    fail("stall_wrap forces the counter inside the slice, so the bench must be built with +define+STALL_WRAP");
+`endif
+  endtask
+
   // One bank in scan capture. Two sets are filled alike, so that both write-row registers hold the same
   // row, and a cleared set then reads as that row because every macro returns its write data.
   task automatic capture_bank(int bank);
@@ -1822,6 +2169,9 @@
       "reset": test_reset();
       "apb_reset": test_apb_reset();
       "registers": test_registers();
+      "stall_count": test_stall_count();
+      "stall_bist": test_stall_bist();
+      "stall_wrap": test_stall_wrap();
       "scan_capture": test_scan_capture();
       "first_grant": test_first_grant();
       "entries": test_entries();
@@ -1864,6 +2214,12 @@
     last_clear_cycles = 0;
     traffic_on = 0;
     shifting = 0;
+    stall_total = 0;
+    edges_since_release = 0;
+    stall_read_time = 0;
+    stall_read_edges = 2;
+    stall_reads_first = 0;
+    stall_reads_second = 0;
     next_tag = 31'h100;
     tag_mask = '0;
     cycle = 0;
--- a/design.json
+++ b/design.json
@@ -68,13 +68,13 @@
     "plusargs": [
       "+test=stream",
       "+test=workload +seed=2",
-      "+test=bist,clear",
+      "+test=bist,clear,stall_bist",
       "+test=queries +seed=3",
       "+test=evicts,read_unique +seed=4",
       "+test=hot_set,same_bank +seed=6",
       "+test=backpressure,entries +seed=5",
       "+test=reset,first_grant +seed=7",
-      "+test=registers,apb_reset +seed=8",
+      "+test=registers,apb_reset,stall_count +seed=8",
       "+test=scan_capture +seed=9 +memory_fault=u_binv_queue.u_ram_a,u_binv_queue.u_ram_b +memory_fault_row=0 +memory_fault_bit=13 +memory_fault_value=0",
       "+test=bist_faults +memory_fault=u_bank_nw.u_presence1,u_bank_ne.u_tag0,u_bank_sw.u_age,u_binv_queue.u_ram_b +memory_fault_row=37 +memory_fault_bit=70 +memory_fault_value=1 +memory_fault_to_ns=27000",
       "+test=bist_faults +memory_fault=u_bank_se.u_tag0,u_bank_nw.u_tag1,u_bank_ne.u_presence0,u_bank_se.u_age,u_binv_queue.u_ram_a +memory_fault_row=200 +memory_fault_bit=18 +memory_fault_value=0 +memory_fault_to_ns=27000"
--- /dev/null
+++ b/tb/proofs/stall_counter.sby
@@ -0,0 +1,33 @@
+# STALL_COUNT counting, wrap and read
+[options]
+mode prove
+depth 10
+
+[engines]
+smtbmc yices
+
+[script]
+read_verilog sync_2ff.v slice_registers.v
+hierarchy -top slice_registers
+proc
+flatten
+expose w:stalled w:stall_count
+rename slice_registers registers_exposed
+read_verilog -sv -formal stall_counter.sv
+hierarchy -top stall_counter
+prep -top stall_counter
+
+# Stop unless the wrap and a checked read can be reached from a free start. The sat command with -falsify fails
+# when it proves the signal always 0, and runs on a copy without the assertions, which it cannot model.
+design -save model
+flatten
+chformal -lower
+chformal -assert -remove
+sat -seq 2 -prove-skip 1 -set-assumes -prove wrap_reached 0 -falsify
+sat -seq 9 -prove-skip 8 -set-assumes -prove read_reached 0 -falsify
+design -load model
+
+[files]
+../../rtl/common/sync_2ff.v
+../../rtl/top/slice_registers.v
+stall_counter.sv
--- /dev/null
+++ b/tb/proofs/stall_counter.sv
@@ -0,0 +1,162 @@
+// STALL_COUNT counting, wrap and read
+module stall_counter (
+    input wire        clk,
+    input wire        rst_n,
+    input wire        request,
+    input wire [2:0]  request_select,
+    input wire        request_write,
+    input wire        request_start,
+    input wire        clk_ready,
+    input wire        start_done,
+    input wire        start_error,
+    input wire [21:0] bist_fail,
+    input wire [15:0] bist_cycles,
+    input wire        request_accepted,
+    input wire        query_sent,
+    input wire        binv_sent,
+    input wire        request_offered,
+    input wire        request_ready
+);
+
+    wire        acknowledge;
+    wire        response_error;
+    wire [31:0] response_data;
+    wire        start_request;
+    wire        stalled;
+    wire [31:0] stall_count;
+
+    registers_exposed u_registers (
+        .clk              (clk),
+        .rst_n            (rst_n),
+        .request          (request),
+        .request_select   (request_select),
+        .request_write    (request_write),
+        .request_start    (request_start),
+        .acknowledge      (acknowledge),
+        .response_error   (response_error),
+        .response_data    (response_data),
+        .clk_ready        (clk_ready),
+        .start_request    (start_request),
+        .start_done       (start_done),
+        .start_error      (start_error),
+        .bist_fail        (bist_fail),
+        .bist_cycles      (bist_cycles),
+        .request_accepted (request_accepted),
+        .query_sent       (query_sent),
+        .binv_sent        (binv_sent),
+        .request_offered  (request_offered),
+        .request_ready    (request_ready),
+        .stalled          (stalled),
+        .stall_count      (stall_count)
+    );
+
+    localparam [2:0] SELECT_STALL_COUNT = 3'd7;
+
+    wire port_stall = request_offered && !request_ready;
+    wire stall_read = (request_select == SELECT_STALL_COUNT) && !request_write && !request_start;
+
+    // Keep the inputs and state of the last edge
+    reg [2:0]  steps = 3'd0;
+    reg        last_rst_n;
+    reg        last_port_stall;
+    reg        last_stalled;
+    reg [31:0] last_count;
+
+    // Count stalled edges from the ports, and keep the counts after the last three edges
+    reg [31:0] port_count;
+    reg [31:0] last_port_count;
+    reg [31:0] older_port_count;
+
+    // Keep the handshake and BIST start signals of the last six edges, newest in bit 0
+    reg [5:0]  request_history;
+    reg [5:0]  stall_read_history;
+    reg [5:0]  clk_ready_history;
+    reg [5:0]  reset_history;
+    reg [5:0]  acknowledge_history;
+    reg [5:0]  start_history;
+
+    always @(posedge clk) begin
+        if (steps != 3'd7) begin
+            steps <= steps + 3'd1;
+        end
+        last_rst_n <= rst_n;
+        last_port_stall <= port_stall;
+        last_stalled <= stalled;
+        last_count <= stall_count;
+
+        if (!rst_n) begin
+            port_count <= 32'd0;
+        end else begin
+            port_count <= port_count + {31'd0, port_stall};
+        end
+        last_port_count <= port_count;
+        older_port_count <= last_port_count;
+
+        request_history <= {request_history[4:0], request};
+        stall_read_history <= {stall_read_history[4:0], stall_read};
+        clk_ready_history <= {clk_ready_history[4:0], clk_ready};
+        reset_history <= {reset_history[4:0], rst_n};
+        acknowledge_history <= {acknowledge_history[4:0], acknowledge};
+        start_history <= {start_history[4:0], start_request || start_done || start_error};
+    end
+
+    // Start the port count from the block's own state, since the initial state is free
+    always @(*) begin
+        if (steps == 3'd0) begin
+            assume (port_count == stall_count + {31'd0, stalled});
+        end
+    end
+
+    // Check reset, the stall register and the count
+    always @(*) begin
+        if (steps != 3'd0) begin
+            if (!last_rst_n) begin
+                assert (stall_count == 32'd0);
+                assert (!stalled);
+            end else begin
+                assert (stalled == last_port_stall);
+                if (last_stalled) begin
+                    assert (stall_count == last_count + 32'd1);
+                end else begin
+                    assert (stall_count == last_count);
+                end
+            end
+        end
+        assert (stall_count + {31'd0, stalled} == port_count);
+    end
+
+    // Check the wrap from the top value
+    wire wrap_edge = (steps != 3'd0) && last_rst_n && last_stalled && (last_count == 32'hFFFF_FFFF);
+
+    always @(*) begin
+        if (wrap_edge) begin
+            assert (stall_count == 32'd0);
+        end
+    end
+
+    // Find a read of select 7 first sampled two edges ago, with no reset and clk_ready at 1 since
+    wire read_window = (steps == 3'd7) && (request_history[3:0] == 4'b0111) && (stall_read_history[2:0] == 3'b111)
+                       && (clk_ready_history[2:0] == 3'b111) && (reset_history[3:0] == 4'b1111);
+
+    // Require an idle clk side before it, with request low for three edges and neither an acknowledge nor a BIST
+    // start in the window. A start taken before an APB reset can still finish and raise acknowledge, as the
+    // interface allows, so such a window is left out.
+    wire idle_before = (request_history[5:3] == 3'b000) && (reset_history[5:4] == 2'b11)
+                       && (acknowledge_history == 6'b000000) && (start_history == 6'b000000);
+
+    wire read_taken = read_window && idle_before && acknowledge;
+
+    // Check a read taken at the second edge after its request is first sampled. It returns every stall up to the
+    // edge that first sampled the request.
+    always @(*) begin
+        if (read_taken) begin
+            assert (!response_error);
+            assert (response_data == older_port_count);
+        end
+    end
+
+    // Name the wrap and the checked read for the script, which asks the solver to reach both
+    (* keep *) wire wrap_reached = wrap_edge && (stall_count == 32'd0);
+    (* keep *) wire read_reached = read_taken;
+
+endmodule
