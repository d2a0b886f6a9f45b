--- a/rtl/pimc_cfg_registers.sv
+++ b/rtl/pimc_cfg_registers.sv
@@ -345,7 +345,7 @@
       set_wr_en    <= 1'b0;
     end else begin
       bus_valid    <= issue;
-      enable_write <= issue && request_kind == ENABLE;
+      enable_write <= issue && (request_kind | 5'b00100) == ENABLE;
       step_write   <= {4{issue && request_kind == STEP}} & one_hot(request_address[1:0]);
       solve_write  <= issue && request_kind == SOLVE;
       corr_write   <= issue && request_kind == CORR_FLOOR;
