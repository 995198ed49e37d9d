deliberate test bug: release 1.0's rule in the patched copy, so a CLEAR
drops the event of its own cycle again
--- a/build/eco/src/rtl/bioko_regport_regs.sv
+++ b/build/eco/src/rtl/bioko_regport_regs.sv
@@ -77,7 +77,7 @@
     end else begin
       for (int i = 0; i < 4; i++) begin
         if (clear) begin
-          counters[i] <= {31'd0, events[i]};
+          counters[i] <= '0;
         end else if (events[i]) begin
           counters[i] <= counters[i] + 32'd1;
         end
