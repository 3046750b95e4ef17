--- a/rtl/afc_loop.sv
+++ b/rtl/afc_loop.sv
@@ -370,12 +370,15 @@
   logic [24:0]        product_scaled;
   logic [23:0]        power_scaled;
 
-  // The difference enable gates the product and power into the sums. The new-path flag is
-  // kept beside it, unread, so that the B stepping can skip a new finger's symbol by
-  // changing only the enable's input.
+  // The difference enable gates the product and power into the sums. A new finger's first
+  // symbol is stored but adds nothing, because the previous symbol in its slot belongs to
+  // another finger.
   logic diff_enable;
+  logic difference_next;
   (* keep *) logic new_path;
 
+  assign difference_next = stage4_valid && !stage4_new_path;
+
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       stage5_valid <= 1'b0;
@@ -383,7 +386,7 @@
     end
     else begin
       stage5_valid <= stage4_valid;
-      diff_enable <= stage4_valid;
+      diff_enable <= difference_next;
     end
     new_path <= stage4_new_path;
     stage5_user <= stage4_user;
@@ -582,11 +585,16 @@
   logic signed [31:0] stage11_integ;
   logic [27:0]        stage11_freq;
 
-  // The integrator update enable is a register of its own and the exponent is kept beside
-  // it, unread, so that the B stepping can squelch the update by the slot power.
+  // The integrator updates only when the slot power reaches the squelch (e >= squelch).
+  // A weaker slot still sends its word, with the old integrator and the proportional term.
   logic       integ_enable;
+  logic       squelch_pass;
+  logic       integ_next_enable;
   (* keep *) logic [4:0] exponent;
 
+  assign squelch_pass = stage10_exponent >= cfg_squelch;
+  assign integ_next_enable = stage10_valid && squelch_pass;
+
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       stage11_valid <= 1'b0;
@@ -594,7 +602,7 @@
     end
     else begin
       stage11_valid <= stage10_valid;
-      integ_enable <= stage10_valid;
+      integ_enable <= integ_next_enable;
     end
     exponent <= stage10_exponent;
     stage11_user <= stage10_user;
