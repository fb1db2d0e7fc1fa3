--- a/tb/kathak_ipf_tests.svh
+++ b/tb/kathak_ipf_tests.svh
@@ -282,6 +282,7 @@
     drain(300);
     set_control(1'b1, 32);
     error_across_core_reset();
+    lookup_cut_by_core_reset();
   endtask
 
   // APB reset alone
@@ -1744,3 +1745,78 @@
     apb_write(ADDR_STATUS, 32'h5);
     wait_config();
   endtask
+
+  // response outputs idle around a core reset
+
+  // the cycle after the first edge of a core reset is not judged
+  task automatic watch_rsp_idle(input int count, input string what);
+    repeat (count) begin
+      @(cycle_done);
+      if (fetch_rsp_valid !== 1'b1 && !(rst_prev_low && reset_edges == 1)) begin
+        checks++;
+        if (fetch_rsp_hit !== 1'b0 || fetch_rsp_error !== 1'b0)
+          fail($sformatf("%s: fetch_rsp_hit %b fetch_rsp_error %b while fetch_rsp_valid is low",
+                         what, fetch_rsp_hit, fetch_rsp_error));
+      end
+    end
+  endtask
+
+  // a lookup of a line filled with an error on its first beat, a core reset
+  // from 0 to 4 edges after it, then idle cycles and a lookup of the same
+  // line, which the reset has removed
+  task automatic lookup_cut_by_core_reset();
+    int gaps [2] = '{0, 7};
+    bit errors_before;
+
+    errors_before = l2_errors;
+    for (int edges = 1; edges <= 2; edges++) begin
+      for (int offset = 0; offset <= 4; offset++) begin
+        foreach (gaps[k]) begin
+          logic [39:0] line;
+          string what;
+          int looks_before;
+          int sampled;
+          int later;
+
+          l2_errors = 1'b1;
+          line = fresh_line();
+          while (!beat_error(line, 1'b0))
+            line = fresh_line();
+          enqueue(line);
+          wait_line_visible(line, 200);
+          l2_errors = errors_before;
+          drain(100);
+          what = $sformatf("errored line %h looked up, core reset of length %0d at offset %0d, next lookup after %0d idle cycles",
+                           line, edges, offset, gaps[k]);
+          checks++;
+          if (!line_req.exists(line) || !reqs[line_req[line]].error)
+            fail({what, ": line not in the buffer with its error flag"});
+
+          // at offset 0 the lookup is sampled at the first edge of the reset
+          looks_before = stat_look;
+          drive_in_reset = 1'b1;
+          lookup(line, offset % 2 == 1);
+          sampled = cyc + 2;
+          watch_rsp_idle(offset, what);
+          reset_hold = edges;
+          watch_rsp_idle(edges + 1 + gaps[k], what);
+          drive_in_reset = 1'b0;
+
+          lookup(line, 1'b0);
+          later = cyc + 2;
+          watch_rsp_idle(LOOKUP_LATENCY + 2, what);
+          checks++;
+          if (fetch_rsp_valid !== 1'b1 || fetch_rsp_hit !== 1'b0 || fetch_rsp_error !== 1'b0 || fetch_rsp_data !== '0)
+            fail($sformatf("%s: lookup at edge %0d answered with valid %b hit %b error %b data %h..., expected a miss",
+                           what, later, fetch_rsp_valid, fetch_rsp_hit, fetch_rsp_error, fetch_rsp_data[63:0]));
+          watch_rsp_idle(6, what);
+
+          checks++;
+          if (reset_start_ns != edge_time(sampled + offset) || reset_end_ns != edge_time(sampled + offset + edges)
+              || stat_look != looks_before + (offset > 0 ? 2 : 1))
+            fail({what, ": lookups or reset not at the edges intended"});
+          wait_core_config();
+        end
+      end
+    end
+  endtask
