diff -ruN a/rtl/cluster_stream.sv b/rtl/cluster_stream.sv
--- a/rtl/cluster_stream.sv
+++ b/rtl/cluster_stream.sv
@@ -11,6 +11,7 @@
   input  logic              rst_n_q,
   input  logic              test_enable,
   input  logic              word_end,
+  input  logic              link_error_clear,
   input  logic              word_region_write,
   input  logic [3:0]        word_region,
   input  logic [3:0]        word_output_shift,
@@ -409,6 +410,8 @@
       cut_error <= 1'b0;
     else if (valid_34 && closing_34)
       cut_error <= 1'b1;
+    else if (link_error_clear)
+      cut_error <= 1'b0;
   end
 
 endmodule
diff -ruN a/rtl/kingcup_clu.sv b/rtl/kingcup_clu.sv
--- a/rtl/kingcup_clu.sv
+++ b/rtl/kingcup_clu.sv
@@ -37,6 +37,7 @@
   logic [7:0]  word_event;
   logic [6:0]  word_index;
   logic        word_link_error;
+  logic        link_error_clear;
   logic        word_cfg_query;
   logic        word_cfg_weight;
   logic        word_cfg_commit;
@@ -64,7 +65,8 @@
     .word_data       (word_data),
     .word_event      (word_event),
     .word_index      (word_index),
-    .word_link_error (word_link_error)
+    .word_link_error (word_link_error),
+    .link_error_clear (link_error_clear)
   );
 
   config_unit u_config (
@@ -390,6 +392,7 @@
     .rst_n_q           (rst_n_q),
     .test_enable       (scan_en),
     .word_end          (word_end),
+    .link_error_clear  (link_error_clear),
     .word_region_write (word_region_write),
     .word_region       (word_data[35:32]),
     .word_output_shift (word_data[15:12]),
diff -ruN a/rtl/link_rx.sv b/rtl/link_rx.sv
--- a/rtl/link_rx.sv
+++ b/rtl/link_rx.sv
@@ -1,8 +1,8 @@
 // The link receiver captures the west link in the port registers and decides,
 // one cycle later, whether the word is accepted or dropped by the 4-cycle
 // spacing rule. It counts events and the hits of each event, keeps the sticky
-// drop flag, and presents every accepted word at stage 1 for the datapath and
-// the hit meta buffer.
+// drop flag until a target-3 configuration word clears it, and presents every
+// accepted word at stage 1 for the datapath and the hit meta buffer.
 module link_rx (
   input  logic        clk,
   input  logic        rst_n,
@@ -21,7 +21,8 @@
   output logic [63:0] word_data,
   output logic [7:0]  word_event,
   output logic [6:0]  word_index,
-  output logic        word_link_error
+  output logic        word_link_error,
+  output logic        link_error_clear
 );
 
   logic       port_clk;
@@ -58,6 +59,9 @@
   assign rx_end    = rx_valid && rx_type[0];
   assign rx_hit    = rx_accept && !rx_type[1];
 
+  // An accepted configuration word with target 3 clears the link-error flag
+  assign link_error_clear = rx_accept && rx_type == 2'd2 && rx_data[42:41] == 2'd3;
+
   always_ff @(posedge clk) begin
     if (!rst_n_q)
       holdoff <= 2'd0;
@@ -89,6 +93,8 @@
 
       if (rx_valid && !rx_accept)
         drop_seen <= 1'b1;
+      else if (link_error_clear)
+        drop_seen <= 1'b0;
     end
   end
 
