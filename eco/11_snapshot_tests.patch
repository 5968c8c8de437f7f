# ============================================================================
# 11_snapshot_tests.patch
# Snapshot read latency, and reads from the release of rst_n
# ============================================================================


--- a/tb/apb_master.sv
+++ b/tb/apb_master.sv
@@ -30,6 +30,9 @@
   bit          request_immediate;
   logic [31:0] answer_data;
   bit          answer_error;
+  logic [11:0] answer_address;
+  bit          answer_write;
+  int          answer_waits;
   int          issued    = 0;
   int          completed = 0;
 
@@ -75,8 +78,11 @@
         velour_tb_pkg::fail($sformatf("APB %s 0x%03h: no pready after %0d cycles",
                                       request_write ? "write" : "read", request_address, WAIT_LIMIT));
       end
-      answer_data  = prdata;
-      answer_error = pslverr;
+      answer_data    = prdata;
+      answer_error   = pslverr;
+      answer_address = request_address;
+      answer_write   = request_write;
+      answer_waits   = waited - 1;
       psel    <= 1'b0;
       penable <= 1'b0;
       pwrite  <= 1'b0;
@@ -100,16 +106,27 @@
       end
       busy = 1'b1;
     end
+    post(write, address, data, strobe, immediate);
+    collect(rdata, error);
+    busy = 1'b0;
+  endtask
+
+  // A transfer in two halves, for a caller that acts on the bus while it
+  // runs. The caller holds the bus throughout
+  task automatic post(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                      input bit immediate);
     request_write     = write;
     request_address   = address;
     request_data      = data;
     request_strobe    = strobe;
     request_immediate = immediate;
     issued++;
+  endtask
+
+  task automatic collect(output logic [31:0] rdata, output bit error);
     wait (completed == issued);
     rdata = answer_data;
     error = answer_error;
-    busy  = 1'b0;
   endtask
 
 endmodule
--- a/tb/velour_corr_tb.sv
+++ b/tb/velour_corr_tb.sv
@@ -221,6 +221,11 @@
 
   int              packets_total  = 0;
 
+  // Snapshot reads answered without PSLVERR, and the transfers seen so far
+  int              snapshot_seen   = 0;
+  int              snapshot_reads  = 0;
+  int              snapshot_fewest = -1;
+
   logic [11:0] unmapped_addresses [8] = '{12'h01C, 12'h03C, 12'h048, 12'h0FC, 12'h200, 12'h400, 12'hFFC, 12'h080};
 
   typedef struct {
@@ -980,6 +985,9 @@
       $display("start %s: %0d packets checked against the model, sample 0 offset %0d", sessions[i].name,
                sessions[i].packets_checked, sessions[i].zero_offset);
     end
+    if (snapshot_reads > 0) begin
+      $display("snapshot reads answered: %0d, fewest wait states %0d", snapshot_reads, snapshot_fewest);
+    end
     $display("run %s: %0d packets received, %0d checked, %0d failures", test_name, packets_total, checked, failures);
     if (failures == 0) begin
       $display("BENCH PASS");
@@ -1309,6 +1317,7 @@
     bit          error;
 
     reads_cut_by_rst_n();
+    reads_after_rst_n();
 
     // sample_rst_n alone while a sum of two epochs holds one: the correlator
     // stops, counts the sum, and starts afresh at the next strobe
@@ -1500,6 +1509,92 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Snapshot reads from the release of rst_n
+  // --------------------------------------------------------------------------
+
+  // A DROPPED_SUMS read is cut by rst_n in its wait states, and DROPPED_SUMS
+  // is read back to back from the first pclk edge after the release until a
+  // read ends without PSLVERR. That read must return 0 and wait for its own
+  // request, which the snapshot read monitor checks.
+  //
+  // A request that the cut left up would be served as soon as clk sees the
+  // release. Its acknowledge lands on the setup edge of the first read that
+  // the register file takes only if the clk edge before the release lies
+  // less than about 3.5 ns before the pclk edge after it, as simulated here.
+  // The trials place that gap at 2 and 3 ns, and at 6 and 10 ns for a
+  // simulator whose crossings see the release a clk cycle later. Each release
+  // lies at its offset after one of the next 23 clk edges, the one whose
+  // following pclk edge comes nearest its offset before pclk, which the
+  // phases of the two clocks bring within 0.5 ns.
+  localparam int AFTER_RST_N_READS = 12;
+
+  real after_rst_n_clk_ns  [4] = '{1.0, 1.5, 4.0, 4.0};
+  real after_rst_n_pclk_ns [4] = '{1.0, 1.5, 2.0, 6.0};
+
+  task automatic reads_after_rst_n();
+    foreach (after_rst_n_clk_ns[i]) begin
+      logic [31:0] data;
+      bit          error;
+      longint      first;
+      realtime     release_ns;
+      real         before_ns;
+      int          refused;
+      string       what;
+
+      // Cut read
+      what = $sformatf("DROPPED_SUMS read from the release of rst_n, trial %0d", i + 1);
+      claim_apb();
+      u_apb.post(1'b0, ADDR_DROPPED_SUMS, 32'h0, 4'h0, 1'b0);
+      do begin
+        @(posedge pclk);
+      end while (!(psel === 1'b1 && penable === 1'b1 && paddr === ADDR_DROPPED_SUMS));
+      #5;
+      rst_n = 1'b0;
+      u_apb.collect(data, error);
+      u_apb.busy = 1'b0;
+      if (!error || data !== 32'h0) begin
+        fail($sformatf("%s: the cut read ended with PSLVERR %0d, PRDATA 0x%08h", what, error, data));
+      end
+
+      // Release
+      first      = edges_so_far() + 10;
+      release_ns = 0.0;
+      before_ns  = 0.0;
+      for (longint number = first; number < first + 23; number++) begin
+        realtime candidate;
+        real     lead;
+        candidate = edge_time(number) + after_rst_n_clk_ns[i];
+        lead      = pclk_edge_after(candidate) - candidate;
+        if (number == first ||
+            distance(lead, after_rst_n_pclk_ns[i]) < distance(before_ns, after_rst_n_pclk_ns[i])) begin
+          release_ns = candidate;
+          before_ns  = lead;
+        end
+      end
+      #(release_ns - $realtime);
+      rst_n = 1'b1;
+      release_cycle = cycle_count;
+
+      // Reads from the first pclk edge after the release
+      @(posedge pclk);
+      refused = 0;
+      do begin
+        claim_apb();
+        u_apb.transfer(1'b0, ADDR_DROPPED_SUMS, 32'h0, 4'h0, 1'b1, 1'b1, data, error);
+        refused += error;
+      end while (error && refused < AFTER_RST_N_READS);
+      $display("%s: release %0.3f ns after a clk edge and %0.3f ns before a pclk edge, %0d reads with PSLVERR",
+               what, after_rst_n_clk_ns[i], before_ns, refused);
+      $display("%s: answered after %0d wait states", what, u_apb.answer_waits);
+      if (error) begin
+        fail($sformatf("%s: %0d reads ended with PSLVERR", what, refused));
+      end else if (data !== 32'h0) begin
+        fail($sformatf("%s: reads 0x%08h, 0 expected", what, data));
+      end
+    end
+  endtask
+
   task automatic claim_apb();
     while (u_apb.busy) begin
       @(posedge pclk);
@@ -1507,9 +1602,44 @@
     u_apb.busy = 1'b1;
   endtask
 
+  // Wait states of the snapshot reads answered without PSLVERR
+  //
+  // The bound gives the request's two flops in clk no pclk time at all, and
+  // the acknowledge's two flops on pclk take two edges, so no snapshot read
+  // can be answered before its third access cycle, after two wait states.
+  localparam int SNAPSHOT_MIN_WAITS = 2;
+
+  string snapshot_names [7] = '{"LOST_SAMPLES", "DROPPED_SUMS", "DISCARDED_SUMS", "EPOCH_STAMP", "STROBE_PHASE",
+                                "BUSY_CYCLES", "BATCHES"};
+
+  // The count comes from the bus master, which ends each transfer on the
+  // edge where it samples PREADY. Sampling the bus here instead raced the
+  // master's own updates in a cycle-based simulator
+  function automatic void watch_snapshot_read();
+    int index;
+    if (u_apb.completed == snapshot_seen) begin
+      return;
+    end
+    snapshot_seen = u_apb.completed;
+    if (u_apb.answer_write || u_apb.answer_error ||
+        u_apb.answer_address < ADDR_LOST_SAMPLES || u_apb.answer_address > ADDR_BATCHES) begin
+      return;
+    end
+    index = int'((u_apb.answer_address - ADDR_LOST_SAMPLES) >> 2);
+    snapshot_reads++;
+    if (snapshot_fewest < 0 || u_apb.answer_waits < snapshot_fewest) begin
+      snapshot_fewest = u_apb.answer_waits;
+    end
+    if (u_apb.answer_waits < SNAPSHOT_MIN_WAITS) begin
+      fail($sformatf("%s read answered after %0d wait state%s, %0d at least for its request to cross into clk and back",
+                     snapshot_names[index], u_apb.answer_waits, (u_apb.answer_waits == 1) ? "" : "s",
+                     SNAPSHOT_MIN_WAITS));
+    end
+  endfunction
+
   // The request may rise only once the regulator has answered low. The
-  // pclk edges are timed here too, because a process of their own would move
-  // the random streams of every run
+  // pclk edges are timed here too, and the snapshot reads watched, because a
+  // process of their own would move the random streams of every run
   logic request_before = 1'b0;
 
   always @(posedge pclk) begin
@@ -1519,6 +1649,7 @@
     request_before <= pwr_sw_req;
     pclk_edge_ns    = $realtime - last_pclk_ns;
     last_pclk_ns    = $realtime;
+    watch_snapshot_read();
   end
 
   // Last rise of each handshake signal, and request rises on a high answer
