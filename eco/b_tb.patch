--- a/tb/afc_tb.sv
+++ b/tb/afc_tb.sv
@@ -222,7 +222,7 @@
   // The sums come back as a value and the appends go through a local handle, because release
   // 5.046 of Verilator lost this function's updates through an inout argument or a push_back on
   // an array element.
-  function automatic void loop_pilot(int user, int path, int antenna, bit last, int si, int sq);
+  function automatic void loop_pilot(int user, int path, int antenna, bit last, bit new_path, int si, int sq);
     user_state state;
     int k;
     int err;
@@ -235,13 +235,16 @@
     if (!loop_known[user])
       return;
     k = 2 * path + antenna;
-    {loop_s[user], loop_p[user]} = accumulate(si, sq, sym_i[user][k], sym_q[user][k], loop_s[user], loop_p[user]);
+    if (!new_path)
+      {loop_s[user], loop_p[user]} = accumulate(si, sq, sym_i[user][k], sym_q[user][k], loop_s[user], loop_p[user]);
     sym_i[user][k] = si;
     sym_q[user][k] = sq;
     if (!last)
       return;
     err = normalized_error(loop_s[user], loop_p[user]);
     loop_filter(err, loop_integ[user], kp_value(), ki_value(), integ_next, word_next);
+    if (power_exponent(loop_p[user]) < squelch_value())
+      held_filter(err, loop_integ[user], kp_value(), integ_next, word_next);
     loop_s[user] = '0;
     loop_p[user] = '0;
     loop_integ[user] = integ_next;
@@ -319,7 +322,7 @@
     pilot_valid <= 1'b1;
     pilot_data <= {user[7:0], path[2:0], antenna[0], last, new_path, si[15:0], sq[15:0]};
     @(posedge core_clk);
-    loop_pilot(user, path, antenna, last, si, sq);
+    loop_pilot(user, path, antenna, last, new_path, si, sq);
     for (int g = 1; g < gap; g++) begin
       @(negedge core_clk);
       pilot_valid <= 1'b0;
@@ -2472,6 +2475,8 @@
     check_counters("registers");
   endtask
 
+  `include "afc_tb_stepping_b.svh"
+
   // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
@@ -2502,8 +2507,11 @@
       "overrun": test_overrun();
       "registers": test_registers();
       "arithmetic": test_arithmetic();
+      "squelch", "squelch_write", "new_path": stepping_test(test_name);
       default: fail($sformatf("no test named %s", test_name));
     endcase
+    if ($value$plusargs("then=%s", test_name))
+      stepping_test(test_name);
     foreach (ring_pending[tag])
       fail($sformatf("ring packet %08x never came back", ring_pending[tag].header));
     for (int k = 0; k < 16; k++)
