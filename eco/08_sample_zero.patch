# ============================================================================
# 08_sample_zero.patch
# Sample 0 held to its own sample_clk edge
# ============================================================================

--- a/tb/velour_tb_pkg.sv
+++ b/tb/velour_tb_pkg.sv
@@ -168,6 +168,7 @@
     int              incoh;
     time             start_ns;
     int              sample_zero;
+    int              zero_edge;
     int              zero_offset;
     velour_model     model;
     velour_power     powers [$];
@@ -188,6 +189,7 @@
     function new(string session_name, int start_window_first, int start_window_last);
       name            = session_name;
       sample_zero     = -1;
+      zero_edge       = -1;
       running         = 1'b0;
       started         = 1'b0;
       lossy           = 1'b0;
@@ -298,6 +300,20 @@
       return end_known(first + incoh - 1);
     endfunction
 
+    // Mismatching words of a first packet with sample 0 at sample_log[zero],
+    // or -1 while it cannot be modelled
+    function int mismatches_at(velour_packet packet, int first, int zero);
+      velour_model trial;
+      velour_power trial_powers [$];
+      bit [31:0]   expected [$];
+      trial = fresh_model();
+      if (!extend(trial, zero, first + incoh - 1, trial_powers)) begin
+        return -1;
+      end
+      expected_packet(first, trial_powers, expected);
+      return compare(packet, expected, 1'b0);
+    endfunction
+
     function int compare(velour_packet packet, bit [31:0] expected [$], bit report);
       int mismatches;
       mismatches = 0;
@@ -350,7 +366,43 @@
       end
       last_sum_epoch = first;
 
-      // Sample 0 is searched on the first packet and held afterwards
+      // A bench that counts the sample_clk edges after the enable gives sample
+      // 0 its edge, and the first packet must match it there. The two edges on
+      // either side are tried only to tell where the packet puts it, and the
+      // later packets are checked from there
+      if (sample_zero < 0 && zero_edge >= 0) begin
+        int    moved;
+        string found;
+        moved = 0;
+        if (mismatches_at(packet, first, zero_edge) != 0) begin
+          for (int distance = 1; distance <= 2 && moved == 0; distance++) begin
+            if (mismatches_at(packet, first, zero_edge - distance) == 0) begin
+              moved = -distance;
+            end else if (mismatches_at(packet, first, zero_edge + distance) == 0) begin
+              moved = distance;
+            end
+          end
+          case (moved)
+            -2:      found = "2 edges earlier";
+            -1:      found = "1 edge earlier";
+            1:       found = "1 edge later";
+            2:       found = "2 edges later";
+            default: found = "on no edge within two of it";
+          endcase
+          errors++;
+          fail($sformatf("%s: sample 0 not taken on the second sample_clk edge after the enable; the first packet puts it %s",
+                 name, found));
+        end
+        sample_zero = zero_edge + moved;
+        zero_offset = sample_zero - epochs[0].strobe_edge;
+        model       = fresh_model();
+        powers.delete();
+        $display("%s: sample 0 at sample_clk edge %0d, %0d edges after the start strobe", name, sample_zero,
+                 zero_offset);
+      end
+
+      // Otherwise sample 0 is searched in the start window on the first packet
+      // and held afterwards
       if (sample_zero < 0) begin
         best_offset     = first_offset;
         best_mismatches = 1 << 30;
--- a/tb/velour_corr_tb.sv
+++ b/tb/velour_corr_tb.sv
@@ -276,12 +276,28 @@
     {sample_i, sample_q} = 4'b0000;
   end
 
+  // Sample 0 of a start is the one taken on the second rising edge of
+  // sample_clk after the enable rises, on the clk edge that ends the strobe's
+  // cycle. Edge k takes sample_log[k - 1]. The edges are counted here, where
+  // they are numbered, so that an edge at the very time of the enable's rise
+  // is never counted, whichever process the simulator runs first.
+  velour_session zero_session;
+  realtime       enable_rise_ns;
+  int            edges_after_enable;
+
   always @(posedge sample_clk) begin
     bit [3:0] next;
     sample_edges = sample_edges + 1;
     next = stimulus.sample_at(sample_edges);
     sample_log.push_back(next);
     {sample_i, sample_q} <= next;
+    if (zero_session != null && $realtime > enable_rise_ns) begin
+      edges_after_enable++;
+      if (edges_after_enable == 2) begin
+        zero_session.zero_edge = sample_edges - 1;
+        zero_session           = null;
+      end
+    end
   end
 
   // ==========================================================================
@@ -315,6 +331,9 @@
           session.started  = 1'b1;
           session.start_ns = $time;
           stimulus.reference = sample_edges + 1;
+          zero_session       = session;
+          enable_rise_ns     = $realtime;
+          edges_after_enable = 0;
         end
         session.add_epoch(active, sample_edges);
         stamp_session = session;
@@ -764,7 +783,7 @@
 
   // Session of a start that the next strobe makes
   function automatic void open_session(string name);
-    session = new(name, 0, 3);
+    session = new(name, 1, 1);
     session.channel_config = shadow_config;
     session.code_store     = shadow_code;
     session.incoh          = shadow_incoh;
