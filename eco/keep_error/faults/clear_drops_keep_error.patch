deliberate test bug: a CLEAR at the edge of a flagged ingest beat clears
KEEP_ERROR in release 2.2's patched copy
--- a/build/grade_1200_spares/keep_error/src/rtl/bioko_regport_regs.sv
+++ b/build/grade_1200_spares/keep_error/src/rtl/bioko_regport_regs.sv
@@ -93,7 +93,7 @@
     if (!rst_n) begin
       keep_error <= 1'b0;
     end else begin
-      keep_error <= keep_fault || (keep_error && !clear);
+      keep_error <= !clear && (keep_fault || keep_error);
     end
   end
 
