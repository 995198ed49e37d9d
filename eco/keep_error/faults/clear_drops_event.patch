deliberate test bug: release 1.0's rule in release 2.2's patched copy, so a CLEAR
drops the event of its own cycle again
--- a/build/grade_1200_spares/keep_error/src/rtl/bioko_regport_regs.sv
+++ b/build/grade_1200_spares/keep_error/src/rtl/bioko_regport_regs.sv
@@ -78,7 +78,7 @@
     end else begin
       for (int i = 0; i < 4; i++) begin
         if (clear) begin
-          counters[i] <= {31'd0, events[i]};
+          counters[i] <= '0;
         end else if (events[i]) begin
           counters[i] <= counters[i] + 32'd1;
         end
