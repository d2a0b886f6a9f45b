--- a/rtl/pimc.sv
+++ b/rtl/pimc.sv
@@ -197,6 +197,7 @@
     .tx_branch     (tx_branch),
     .active_enable (active_enable),
     .active_sel    (active_sel),
+    .strobe_seen   (strobe_seen),
     .delay_bank0   (delay_bank0),
     .delay_bank1   (delay_bank1),
     .y_valid       (y_valid),
--- a/rtl/pimc_bulk.sv
+++ b/rtl/pimc_bulk.sv
@@ -12,6 +12,7 @@
   input  logic [1:0]  tx_branch,
   input  logic [3:0]  active_enable,
   input  logic [3:0]  active_sel,
+  input  logic        strobe_seen,
   input  logic [35:0] delay_bank0,
   input  logic [35:0] delay_bank1,
   output logic        y_valid,
@@ -74,9 +75,20 @@
   logic        set_1;
   logic [31:0] data_1;
 
+  // The stage opens while any branch is on, and then only for a sample that
+  // the valid chain accepts, in the two cycles after a strobe (the copies
+  // follow the active settings across it) and in reset (release 2.1, block
+  // specification section 12.4).
+  logic strobe_seen_delayed;
+
+  always_ff @(posedge clk) begin
+    strobe_seen_delayed <= strobe_seen;
+  end
+
   pimc_clock_gate u_gate_input (
     .clk       (clk),
-    .enable    ((|active_enable) | (|enable_1) | (|enable_2) | reset),
+    .enable    (((|active_enable) | (|enable_1) | (|enable_2) | reset)
+                & ((tx_valid & active_enable[tx_branch]) | strobe_seen | strobe_seen_delayed | reset)),
     .scan_en   (scan_en),
     .gated_clk (input_clk)
   );
