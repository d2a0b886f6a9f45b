--- a/rtl/files.f
+++ b/rtl/files.f
@@ -7,6 +7,7 @@
 rtl/pimc_async_fifo.sv
 rtl/pimc_cfg_fabric.sv
 rtl/pimc_cfg_parser.sv
+rtl/pimc_sat_counters.sv
 rtl/pimc_cfg_registers.sv
 rtl/pimc_cfg.sv
 rtl/pimc_bulk.sv
--- a/rtl/pimc.sv
+++ b/rtl/pimc.sv
@@ -88,6 +88,10 @@
   logic                set_rd_field;
   logic [LANES*32-1:0] lane_rd_data;
 
+  logic                clip_valid;
+  logic                clip_flag;
+  logic [1:0]          clip_branch;
+
   logic                solve_start;
   logic [1:0]          solve_branch;
   logic [8:0]          solve_base;
@@ -118,6 +122,9 @@
     .test_mode            (test_mode),
     .scan_en              (scan_en),
     .slot_strobe          (slot_strobe),
+    .clip_valid           (clip_valid),
+    .clip_flag            (clip_flag),
+    .clip_branch          (clip_branch),
     .cfg_in_tdata         (cfg_in_tdata),
     .cfg_in_tvalid        (cfg_in_tvalid),
     .cfg_in_tlast         (cfg_in_tlast),
@@ -405,6 +412,8 @@
     .rx_out_data   (rx_out_data),
     .rx_out_valid  (rx_out_valid),
     .rx_out_branch (rx_out_branch),
+    .clip_valid    (clip_valid),
+    .clip_flag     (clip_flag),
     .res_valid     (res_valid),
     .res_branch    (res_branch),
     .res_data      (res_data),
@@ -412,6 +421,9 @@
     .res_index     (res_index)
   );
 
+  // Saturation events carry the branch of the difference stage
+  assign clip_branch = res_branch;
+
   // ------------------------------------------------------------------
   // Residual de-rotation
   // ------------------------------------------------------------------
--- a/rtl/pimc_cfg.sv
+++ b/rtl/pimc_cfg.sv
@@ -13,6 +13,11 @@
   input  logic                  scan_en,
   input  logic                  slot_strobe,
 
+  // Saturation events of the RX path
+  input  logic                  clip_valid,
+  input  logic                  clip_flag,
+  input  logic [1:0]            clip_branch,
+
   // Configuration streams
   input  logic [31:0]           cfg_in_tdata,
   input  logic                  cfg_in_tvalid,
@@ -234,6 +239,9 @@
     .reset                (core_reset),
     .scan_en              (scan_en),
     .slot_strobe          (slot_strobe),
+    .clip_valid           (clip_valid),
+    .clip_flag            (clip_flag),
+    .clip_branch          (clip_branch),
     .word_address         (word_address),
     .word_data            (word_data),
     .write_answer         (write_answer),
--- a/rtl/pimc_cfg_parser.sv
+++ b/rtl/pimc_cfg_parser.sv
@@ -74,7 +74,7 @@
   function automatic logic [2:0] region(input logic [12:0] location);
     if (location <= 13'h00C) begin
       return 3'd1;
-    end else if (location >= 13'h010 && location <= 13'h017) begin
+    end else if (location >= 13'h010 && location <= 13'h01B) begin
       return 3'd2;
     end else if (location >= 13'h100 && location < 13'(256 + 8 * LANES)) begin
       return 3'd3;
--- a/rtl/pimc_cfg_registers.sv
+++ b/rtl/pimc_cfg_registers.sv
@@ -10,6 +10,11 @@
   input  logic                  scan_en,
   input  logic                  slot_strobe,
 
+  // Saturation events of the RX path
+  input  logic                  clip_valid,
+  input  logic                  clip_flag,
+  input  logic [1:0]            clip_branch,
+
   // Parser access
   input  logic [12:0]           word_address,
   input  logic [31:0]           word_data,
@@ -95,7 +100,8 @@
     TERM,
     WEIGHT,
     TERM_ACTIVE,
-    WEIGHT_ACTIVE
+    WEIGHT_ACTIVE,
+    SAT_COUNT
   } kind_t;
 
   function automatic kind_t decode(input logic [12:0] location);
@@ -120,6 +126,8 @@
       endcase
     end else if (location[12:3] == 10'h002) begin
       kind = location[2] ? DELAY_ACTIVE : DELAY;
+    end else if (location[12:2] == 11'h006) begin
+      kind = SAT_COUNT;
     end else if (location[12:8] == 5'h01 && 32'(location[6:3]) < LANES) begin
       case ({location[7], location[0]})
         2'b00:   kind = TERM;
@@ -182,6 +190,7 @@
   logic                        norm_write;
   logic [3:0]                  delay_write;
   logic [3:0]                  commit_mask;
+  logic [3:0]                  sat_clear;
 
   // Read pipeline
   kind_t                       read_kind;
@@ -194,6 +203,7 @@
   logic [31:0]                 local_next;
   logic [LANES-1:0][31:0]      lane_capture;
   logic [31:0]                 read_next;
+  logic [15:0]                 sat_value;
 
   // Gated clocks
   logic                        strobe_clk;
@@ -331,6 +341,7 @@
       corr_write   <= 1'b0;
       norm_write   <= 1'b0;
       delay_write  <= '0;
+      sat_clear    <= '0;
       set_wr_en    <= 1'b0;
     end else begin
       bus_valid    <= issue;
@@ -340,6 +351,7 @@
       corr_write   <= issue && request_kind == CORR_FLOOR;
       norm_write   <= issue && request_kind == NORM_FLOOR;
       delay_write  <= {4{issue && request_kind == DELAY}} & one_hot(request_address[1:0]);
+      sat_clear    <= {4{issue && request_kind == SAT_COUNT}} & one_hot(request_address[1:0]);
       set_wr_en    <= solver_wr_en || (issue && request_lane);
     end
   end
@@ -658,10 +670,27 @@
       NORM_FLOOR:    local_next = norm_floor_value;
       DELAY:         local_next = {23'd0, delay_shadow[read_index]};
       DELAY_ACTIVE:  local_next = {23'd0, delay_active[read_index]};
+      SAT_COUNT:     local_next = {16'd0, sat_value};
       default:       local_next = '0;
     endcase
   end
 
+  // ------------------------------------------------------------------------
+  // Saturation counters
+  // ------------------------------------------------------------------------
+
+  pimc_sat_counters u_sat_counters (
+    .clk         (clk),
+    .reset       (reset),
+    .scan_en     (scan_en),
+    .clip_valid  (clip_valid),
+    .clip_flag   (clip_flag),
+    .clip_branch (clip_branch),
+    .clear       (sat_clear),
+    .read_index  (read_index),
+    .read_count  (sat_value)
+  );
+
   pimc_clock_gate u_local_gate (
     .clk       (clk),
     .enable    (read_stage_1 || reset),
--- a/rtl/pimc_rx.sv
+++ b/rtl/pimc_rx.sv
@@ -23,6 +23,8 @@
   output logic [31:0] rx_out_data,
   output logic        rx_out_valid,
   output logic [1:0]  rx_out_branch,
+  output logic        clip_valid,
+  output logic        clip_flag,
   output logic        res_valid,
   output logic [1:0]  res_branch,
   output logic [31:0] res_data,
@@ -285,10 +287,14 @@
   logic signed [16:0] difference_Q;
   logic        [15:0] corrected_I;
   logic        [15:0] corrected_Q;
+  logic               clipped;
 
   assign difference_I = 17'(signed'(pair_sample[31:16])) - 17'(signed'(pair_estimate[31:16]));
   assign difference_Q = 17'(signed'(pair_sample[15:0])) - 17'(signed'(pair_estimate[15:0]));
 
+  // A difference outside the 16-bit range is clipped
+  assign clipped = (difference_I[16] != difference_I[15]) || (difference_Q[16] != difference_Q[15]);
+
   always_comb begin
     if (difference_I > 17'sd32767) begin
       corrected_I = 16'h7FFF;
@@ -316,6 +322,7 @@
   logic difference_clk;
   logic difference_tap_clk;
   logic difference_valid;
+  logic res_clipped;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -335,10 +342,14 @@
   );
 
   always_ff @(posedge difference_clk) begin
-    res_branch <= pair_branch;
-    res_data   <= {corrected_I, corrected_Q};
+    res_branch  <= pair_branch;
+    res_data    <= {corrected_I, corrected_Q};
+    res_clipped <= clipped;
   end
 
+  assign clip_valid = difference_valid;
+  assign clip_flag  = res_clipped;
+
   pimc_clock_gate u_difference_tap_gate (
     .clk       (clk),
     .enable    (pair_tapped | reset),
--- a/rtl/pimc_sat_counters.sv
+++ b/rtl/pimc_sat_counters.sv
@@ -0,0 +1,86 @@
+// ===========================================================================
+// pimc_sat_counters.sv    Saturation event counters of the RX branches
+// ===========================================================================
+
+module pimc_sat_counters (
+  input  logic        clk,
+  input  logic        reset,
+  input  logic        scan_en,
+  input  logic        clip_valid,
+  input  logic        clip_flag,
+  input  logic [1:0]  clip_branch,
+  input  logic [3:0]  clear,
+  input  logic [1:0]  read_index,
+  output logic [15:0] read_count
+);
+
+  // ------------------------------------------------------------------------
+  // Event stage
+  // ------------------------------------------------------------------------
+
+  logic       event_clk;
+  logic       event_valid;
+  logic       event_flag;
+  logic [1:0] event_branch;
+  logic       count_event;
+
+  // Open one more cycle after the last sample, so that the valid falls
+  pimc_clock_gate u_event_gate (
+    .clk       (clk),
+    .enable    (clip_valid || event_valid || reset),
+    .scan_en   (scan_en),
+    .gated_clk (event_clk)
+  );
+
+  always_ff @(posedge event_clk) begin
+    if (reset) begin
+      event_valid <= 1'b0;
+    end else begin
+      event_valid <= clip_valid;
+    end
+  end
+
+  always_ff @(posedge event_clk) begin
+    event_flag   <= clip_flag;
+    event_branch <= clip_branch;
+  end
+
+  assign count_event = event_valid && event_flag;
+
+  // ------------------------------------------------------------------------
+  // Counters
+  // ------------------------------------------------------------------------
+
+  logic             count_clk;
+  logic [3:0][15:0] count;
+
+  pimc_clock_gate u_count_gate (
+    .clk       (clk),
+    .enable    (count_event || clear != 4'd0 || reset),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  // An event in the cycle of a clear is counted after it
+  for (genvar b = 0; b < 4; b++) begin : g_count
+    logic        hit;
+    logic [15:0] value;
+
+    assign hit = count_event && event_branch == 2'(b);
+
+    always_ff @(posedge count_clk) begin
+      if (reset) begin
+        value <= '0;
+      end else if (clear[b]) begin
+        value <= {15'd0, hit};
+      end else if (hit && value != 16'hFFFF) begin
+        value <= value + 16'd1;
+      end
+    end
+
+    assign count[b] = value;
+  end
+
+  assign read_count = count[read_index];
+
+endmodule
