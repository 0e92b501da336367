--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -191,8 +191,9 @@
   assign last_step = (remaining_q <= step_q) || (step_q == '0);
   assign ratio_stepped = rising_q ? ratio_q + step_q : ratio_q - step_q;
 
-  // An interval of 0 counts as 1.
-  assign interval_over = (count_q + 16'd1 >= interval_q);
+  // An interval of 0 counts as 1. From revision 3.2, a step of zero ends the first interval at once, so
+  // that the ratio takes its goal in the first cycle of the ramp.
+  assign interval_over = (count_q + 16'd1 >= interval_q) || (step_q == '0);
 
   // STATE MACHINE
   logic                  running_q;
