--- a/rtl/pimc_cfg_parser.sv
+++ b/rtl/pimc_cfg_parser.sv
@@ -219,7 +219,7 @@
         // Write words, each executed as it arrives
         WRITE: begin
           if (write_request) begin
-            write_wait <= 1'b1;
+            write_wait <= 1'b0;
           end
           if (consume) begin
             write_wait <= 1'b0;
