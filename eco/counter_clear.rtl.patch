--- a/rtl/bioko_regport_regs.sv
+++ b/rtl/bioko_regport_regs.sv
@@ -65,7 +65,7 @@
     end
   end
 
-  // event counters, clear wins over an event in the same cycle
+  // event counters, a clear keeps the event of its own cycle
   logic [3:0]       events;
   logic [3:0][31:0] counters;
 
@@ -77,7 +77,7 @@
     end else begin
       for (int i = 0; i < 4; i++) begin
         if (clear) begin
-          counters[i] <= '0;
+          counters[i] <= {31'd0, events[i]};
         end else if (events[i]) begin
           counters[i] <= counters[i] + 32'd1;
         end
