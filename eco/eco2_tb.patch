diff -ruN a/tb/memory_enable_monitor.sv b/tb/memory_enable_monitor.sv
--- a/tb/memory_enable_monitor.sv
+++ b/tb/memory_enable_monitor.sv
@@ -110,7 +110,8 @@
     accepted = last_accepted < 0 || cycle - last_accepted >= Spacing;
     if (accepted) last_accepted = cycle;
 
-    if (accepted && kingcup_clu_tb.hit_type <= 2'd1) begin
+    // A hit with energy zero makes no access from release 2.1 on
+    if (accepted && kingcup_clu_tb.hit_type <= 2'd1 && kingcup_clu_tb.hit_data[47:32] != 16'd0) begin
       read_due[(cycle + HitRead) % Ring][bank]   = 1'b1;
       write_due[(cycle + HitWrite) % Ring][bank] = 1'b1;
     end
