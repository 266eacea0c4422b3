--- a/rtl/rake_weight.sv
+++ b/rtl/rake_weight.sv
@@ -213,7 +213,7 @@
         field_good <= 1'b0;
       end else if (ver_start) begin
         field_good <= active;
-      end else if (ver_acc && !active) begin
+      end else if (!active) begin
         field_good <= 1'b0;
       end
     end
