--- a/rtl/ipf_prefetch_buffer.sv
+++ b/rtl/ipf_prefetch_buffer.sv
@@ -293,11 +293,12 @@
     if (reset) begin
       read_valid <= 1'b0;
       read_hit <= 1'b0;
+      read_error <= 1'b0;
     end else begin
       read_valid <= compare_valid;
       read_hit <= compare_hit;
+      read_error <= compare_hit & compare_error;
     end
-    read_error <= compare_hit & compare_error;
     read_half <= compare_half;
   end
 
