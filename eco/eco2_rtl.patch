diff -ruN a/rtl/accumulator.sv b/rtl/accumulator.sv
--- a/rtl/accumulator.sv
+++ b/rtl/accumulator.sv
@@ -1,9 +1,9 @@
-// The accumulator adds each hit that is not under threshold into its cluster
-// in the bank of its event, one memory per bank. A hit looks up and sets its
-// touched flag at edge t + 27, reads the old sums at t + 28 unless the flag
-// was clear, and writes the new sums at t + 30, so the first hit of an event
-// to a cluster never uses the memory's old contents. The cluster stream's
-// reads share the memory ports and never meet a hit access.
+// The accumulator adds each hit that is not under threshold and has a nonzero
+// energy into its cluster in the bank of its event, one memory per bank. A hit
+// looks up and sets its touched flag at edge t + 27, reads the old sums at
+// t + 28 unless the flag was clear, and writes the new sums at t + 30, so the
+// first hit of an event to a cluster never uses the memory's old contents. The
+// cluster stream's reads share the memory ports and never meet a hit access.
 module accumulator (
   input  logic                  clk,
   input  logic                  rst_n_q,
@@ -77,6 +77,8 @@
   assign add_25 = nrm_valid && !nrm_under;
 
   // Valids
+  // A hit with zero energy leaves the pipeline at stage 26, ahead of the
+  // touched flag lookup, so it touches no cluster and writes no sums.
   always_ff @(posedge clk) begin
     if (!rst_n_q) begin
       valid_25 <= 1'b0;
@@ -87,7 +89,7 @@
       valid_29 <= 1'b0;
     end else begin
       valid_25 <= add_25;
-      valid_26 <= valid_25;
+      valid_26 <= valid_25 && energy_25 != 16'd0;
       valid_27 <= valid_26;
       read_27  <= valid_26 && seen_26;
       valid_28 <= valid_27;
