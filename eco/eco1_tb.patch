diff -ruN a/tb/kingcup_clu_tb.sv b/tb/kingcup_clu_tb.sv
--- a/tb/kingcup_clu_tb.sv
+++ b/tb/kingcup_clu_tb.sv
@@ -84,7 +84,10 @@
   int         event_hits;
   int         last_event_end;
   int         last_event_hits;
-  int         first_cut_close;
+  int         cut_close   [0:MaxLines-1];
+  int         cut_count;
+  int         clear_cycle [0:MaxLines-1];
+  int         clear_count;
   bit         reset_before;
 
   // Hits waiting for their assignment word
@@ -281,6 +284,20 @@
       fail($sformatf("scan_out unknown after reset, seen %h", scan_out));
   endtask
 
+  // Cut that may have set the flag of an assignment word in cycle a
+  // A clear word in cycle c takes out the closing words up to cycle c + 1
+  // from the assignment words of cycle c + 3 on.
+  function automatic bit cut_possible(int a);
+    for (int i = 0; i < cut_count; i++) begin
+      bit cleared = 1'b0;
+      if (cut_close[i] >= a) continue;
+      for (int j = 0; j < clear_count; j++)
+        if (cut_close[i] <= clear_cycle[j] + 1 && clear_cycle[j] + 3 <= a) cleared = 1'b1;
+      if (!cleared) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // Assignment word against the hit it answers
   task automatic check_assignment();
     int          latency;
@@ -324,7 +341,7 @@
       fail($sformatf("bits [63:62] expected 0, seen %b", asg_data[63:62]));
 
     // A cut stream may or may not have set the flag, so it is only checked when no cut was possible.
-    cut_before = first_cut_close < cycle;
+    cut_before = cut_possible(cycle);
     if (pending_drop[pending_head] && !asg_data[61])
       fail("link error expected 1 after a dropped word, seen 0");
     if (!pending_drop[pending_head] && !cut_before && asg_data[61])
@@ -404,7 +421,8 @@
       event_hits      = 0;
       last_event_end  = -1;
       last_event_hits = 0;
-      first_cut_close = NoCycle;
+      cut_count       = 0;
+      clear_count     = 0;
       reset_before    = 1'b1;
       return;
     end
@@ -434,12 +452,20 @@
       drop_seen = 1'b1;
     end
 
+    // Clear word
+    if (accepted && hit_type == 2'd2 && hit_data[42:41] == 2'd3) begin
+      drop_seen = 1'b0;
+      clear_cycle[clear_count] = cycle;
+      clear_count++;
+    end
+
     // Event end, dropped or not
     if (hit_type == 2'd1 || hit_type == 2'd3) begin
       if (last_event_end >= 0 && last_event_hits > 0 &&
-          (last_event_hits > 256 ? 256 : last_event_hits) >= cycle - last_event_end &&
-          first_cut_close == NoCycle)
-        first_cut_close = cycle + StreamDelay - 1;
+          (last_event_hits > 256 ? 256 : last_event_hits) >= cycle - last_event_end) begin
+        cut_close[cut_count] = cycle + StreamDelay - 1;
+        cut_count++;
+      end
       stream_start[stream_tail] = cycle + StreamDelay;
       stream_tag[stream_tail]   = event_number[2:0];
       stream_limit[stream_tail] = event_hits == 0 ? 1 : (event_hits > 256 ? 256 : event_hits);
@@ -513,7 +539,8 @@
     event_hits      = 0;
     last_event_end  = -1;
     last_event_hits = 0;
-    first_cut_close = NoCycle;
+    cut_count       = 0;
+    clear_count     = 0;
     reset_before    = 1'b0;
     pending_head    = 0;
     pending_tail    = 0;
