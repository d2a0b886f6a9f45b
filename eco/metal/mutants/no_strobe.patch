--- a/rtl/pimc_bulk.sv
+++ b/rtl/pimc_bulk.sv
@@ -88,7 +88,7 @@
   pimc_clock_gate u_gate_input (
     .clk       (clk),
     .enable    (((|active_enable) | (|enable_1) | (|enable_2) | reset)
-                & ((tx_valid & active_enable[tx_branch]) | strobe_seen | strobe_seen_delayed | reset)),
+                & ((tx_valid & active_enable[tx_branch]) | reset)),
     .scan_en   (scan_en),
     .gated_clk (input_clk)
   );
