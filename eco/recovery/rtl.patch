--- a/rtl/pimc.sv
+++ b/rtl/pimc.sv
@@ -285,6 +285,7 @@
   logic [LANES*28-1:0] cap_weight;
   logic [LANES-1:0]    cap_in_use;
   logic [1:0]          cap_branch;
+  logic                cap_residual;
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     pimc_lane #(
@@ -408,7 +409,8 @@
     .rx_in_valid   (rx_in_valid),
     .rx_in_branch  (rx_in_branch),
     .active_enable (active_enable),
-    .tap_enable    (solver_busy),
+    .tap_enable    (cap_residual),
+    .tap_branch    (cap_branch),
     .rx_out_data   (rx_out_data),
     .rx_out_valid  (rx_out_valid),
     .rx_out_branch (rx_out_branch),
@@ -433,8 +435,10 @@
   logic [18:0] res_scaled_Q;
   logic [15:0] res_angle;
 
-  assign res_scaled_I = {res_data[31:16], 3'b000};
-  assign res_scaled_Q = {res_data[15:0], 3'b000};
+  // The operands are held at zero between tapped samples, so that the
+  // first stage, which lies ahead of its gated registers, stays still.
+  assign res_scaled_I = {res_data[31:16] & {16{res_valid}}, 3'b000};
+  assign res_scaled_Q = {res_data[15:0] & {16{res_valid}}, 3'b000};
   assign res_angle    = -res_phase;
 
   logic        dres_valid;
@@ -507,6 +511,7 @@
     .solver_wr_delay_en   (solver_wr_delay_en),
     .solver_wr_delay      (solver_wr_delay),
     .cap_branch           (cap_branch),
+    .cap_residual         (cap_residual),
     .capwin_valid         (capwin_valid),
     .capwin_data          (capwin_data),
     .capwin_enable        (capwin_enable)
--- a/rtl/pimc_rx.sv
+++ b/rtl/pimc_rx.sv
@@ -20,6 +20,7 @@
   input  logic [1:0]  rx_in_branch,
   input  logic [3:0]  active_enable,
   input  logic        tap_enable,
+  input  logic [1:0]  tap_branch,
   output logic [31:0] rx_out_data,
   output logic        rx_out_valid,
   output logic [1:0]  rx_out_branch,
@@ -239,9 +240,14 @@
   logic                  pair_tapped;
   logic [25:0]           pair_tag;
   logic                  tap_open;
+  logic                  tap_take;
 
   assign read_entry = entry[sample_branch];
 
+  // The branch compare takes the branch of the sample in the input
+  // register, the one that the open tap passes on.
+  assign tap_take = sample_valid & tap_open & (sample_branch == tap_branch);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       pair_valid  <= 1'b0;
@@ -249,7 +255,7 @@
       tap_open    <= 1'b0;
     end else begin
       pair_valid  <= sample_valid;
-      pair_tapped <= sample_valid & tap_open;
+      pair_tapped <= tap_take;
       tap_open    <= tap_enable;
     end
   end
@@ -270,7 +276,7 @@
   // Phase and index serve the residual tap only.
   pimc_clock_gate u_pair_tap_gate (
     .clk       (clk),
-    .enable    ((sample_valid & tap_open) | reset),
+    .enable    (tap_take | reset),
     .scan_en   (scan_en),
     .gated_clk (pair_tap_clk)
   );
--- a/rtl/pimc_solver.sv
+++ b/rtl/pimc_solver.sv
@@ -46,6 +46,7 @@
   output logic                   solver_wr_delay_en,
   output logic [8:0]             solver_wr_delay,
   output logic [1:0]             cap_branch,
+  output logic                   cap_residual,
   output logic                   capwin_valid,
   output logic [31:0]            capwin_data,
   output logic                   capwin_enable
@@ -298,6 +299,9 @@
 
   assign cap_branch = branch;
 
+  // The residual tap opens for the capture state alone
+  assign cap_residual = (state == ST_CAPTURE);
+
   // ------------------------------------------------------------------
   // Capture inputs
   // ------------------------------------------------------------------
