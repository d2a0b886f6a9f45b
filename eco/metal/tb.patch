--- a/tb/pimc_xcheck_tb.sv
+++ b/tb/pimc_xcheck_tb.sv
@@ -838,6 +838,173 @@
   endtask
 
   // ------------------------------------------------------------------
+  // TX input register and its copies
+  // ------------------------------------------------------------------
+
+  // The input register of u_bulk may load only for a sample that the valid
+  // chain accepts, in reset and in the two cycles after a strobe. The copies
+  // of the branch enables and set selects share its gate and must hold what
+  // release 2.0's gate gives them in every cycle, which the shadow here
+  // follows. Each cycle is sampled three quarters through, after the bench
+  // has driven its inputs and before the edge that ends it, so that neither
+  // edge races the sample.
+  localparam int INPUT_REPORTS = 3;
+  localparam int AFTER_RESET   = 8;
+
+  int input_checked     = 0;
+  int input_loaded      = 0;
+  int input_gate_open   = 0;
+  int input_after_reset = 0;
+  int input_strobe_load = 0;
+  int copies_checked    = 0;
+  int copies_differ     = 0;
+  int branch_off_one    = 0;
+  int branch_off_two    = 0;
+  int every_branch_off  = 0;
+  int set_switches      = 0;
+
+  // RTL only, because the netlist keeps these flops under the names that
+  // synthesis gives them. The equivalence proof covers the netlist.
+`ifndef XCHECK_NETLIST
+  wire [34:0] input_register = {dut.u_bulk.set_1, dut.u_bulk.branch_1, dut.u_bulk.data_1};
+  wire [15:0] input_copies   = {dut.u_bulk.select_2, dut.u_bulk.select_1, dut.u_bulk.enable_2, dut.u_bulk.enable_1};
+  wire        input_enable   = dut.u_bulk.u_gate_input.u_icg.ENA;
+  wire [3:0]  active_enable  = dut.active_enable;
+  wire [3:0]  active_sel     = dut.active_sel;
+
+  // Shadow bits as the copies: select_2, select_1, enable_2, enable_1
+  logic [15:0] shadow         = 'x;
+  logic        release_enable;
+  bit          last_taken     = 1'b0;
+  logic        last_reset;
+  logic        last_valid;
+  logic [1:0]  last_branch;
+  logic [3:0]  last_enable;
+  logic [3:0]  last_sel;
+  logic        last_gate;
+  logic [34:0] last_input;
+  bit          last_accepted;
+  int          last_cycle;
+  int          last_quiet;
+  bit          strobe_last    = 1'b0;
+  bit          strobe_before  = 1'b0;
+  bit          strobe_earlier = 1'b0;
+  int          quiet          = 0;
+  int          off_cycle[4]   = '{default: -1};
+
+  always begin
+    @(negedge clk_core);
+    #(CORE_PERIOD_NS / 4.0);
+
+    if (released && last_taken) begin
+      // Edge that ended the last cycle
+      if (last_reset === 1'b0 && !last_accepted) begin
+        if (!strobe_before && !strobe_earlier) begin
+          input_checked++;
+          if (last_quiet >= 1 && last_quiet <= AFTER_RESET)
+            input_after_reset++;
+          if (last_gate !== 1'b0) begin
+            input_gate_open++;
+            if (input_gate_open <= INPUT_REPORTS)
+              fail($sformatf("u_bulk.u_gate_input: ENA %b in core cycle %0d, slot of branch %0d with tx_valid %b, active enables %b",
+                             last_gate, last_cycle, last_branch, last_valid, last_enable));
+          end
+          if (input_register !== last_input) begin
+            input_loaded++;
+            if (input_loaded <= INPUT_REPORTS)
+              fail($sformatf("u_bulk input register loaded in core cycle %0d, slot of branch %0d with tx_valid %b, active enables %b: %h to %h",
+                             last_cycle, last_branch, last_valid, last_enable, last_input, input_register));
+          end
+        end else if (input_register !== last_input) begin
+          input_strobe_load++;
+        end
+      end
+
+      copies_checked++;
+      if (input_copies !== shadow) begin
+        copies_differ++;
+        if (copies_differ <= INPUT_REPORTS)
+          fail($sformatf("u_bulk copies in core cycle %0d: enable_1 %b enable_2 %b select_1 %b select_2 %b, release 2.0 gives %b %b %b %b",
+                         core_cycle, input_copies[3:0], input_copies[7:4], input_copies[11:8], input_copies[15:12],
+                         shadow[3:0], shadow[7:4], shadow[11:8], shadow[15:12]));
+      end
+
+      // Coverage of the strobes
+      for (int branch = 0; branch < 4; branch++) begin
+        if (last_enable[branch] === 1'b1 && active_enable[branch] === 1'b0)
+          off_cycle[branch] = core_cycle;
+        if (last_enable[branch] === 1'b0 && active_enable[branch] === 1'b1) begin
+          if (off_cycle[branch] == core_cycle - 1)
+            branch_off_one++;
+          if (off_cycle[branch] == core_cycle - 2)
+            branch_off_two++;
+          off_cycle[branch] = -1;
+        end
+      end
+      if (last_enable !== 4'd0 && active_enable === 4'd0 && core_reset === 1'b0)
+        every_branch_off++;
+      if (last_sel !== active_sel && core_reset === 1'b0)
+        set_switches++;
+    end
+
+    // Release 2.0's copies after the edge that ends this cycle
+    release_enable = (|active_enable) | (|shadow[3:0]) | (|shadow[7:4]) | core_reset;
+    if (core_reset === 1'b1)
+      shadow = '0;
+    else if (release_enable === 1'b1)
+      shadow = {shadow[11:8], active_sel, shadow[3:0], active_enable};
+    else if (release_enable !== 1'b0)
+      shadow = 'x;
+
+    quiet          = (core_reset === 1'b0) ? quiet + 1 : 0;
+    strobe_earlier = strobe_before;
+    strobe_before  = strobe_last;
+    strobe_last    = (slot_strobe === 1'b1);
+    last_reset     = core_reset;
+    last_valid     = tx_valid;
+    last_branch    = tx_branch;
+    last_enable    = active_enable;
+    last_sel       = active_sel;
+    last_gate      = input_enable;
+    last_input     = input_register;
+    last_accepted  = (tx_valid === 1'b1 && active_enable[tx_branch] === 1'b1);
+    last_cycle     = core_cycle;
+    last_quiet     = quiet;
+    last_taken     = 1'b1;
+  end
+`endif
+
+  task automatic input_summary;
+`ifdef XCHECK_NETLIST
+    $display("input register and copies: not checked on the netlist");
+`else
+    int faults;
+
+    faults = errors;
+    if (input_gate_open != 0)
+      fail($sformatf("u_bulk.u_gate_input: ENA not low in %0d of %0d slots of disabled branches or invalid samples",
+                     input_gate_open, input_checked));
+    if (input_loaded != 0)
+      fail($sformatf("u_bulk input register loaded in %0d of %0d slots of disabled branches or invalid samples",
+                     input_loaded, input_checked));
+    if (copies_differ != 0)
+      fail($sformatf("u_bulk copies differ from release 2.0's in %0d of %0d cycles", copies_differ, copies_checked));
+    if (input_checked == 0 || input_after_reset == 0)
+      fail($sformatf("input register checked in %0d slots, %0d of them after a core reset, expected some of each",
+                     input_checked, input_after_reset));
+    if (branch_off_one == 0 || branch_off_two == 0 || every_branch_off == 0 || set_switches == 0)
+      fail($sformatf("copies seen with a branch off for one cycle %0d times, for two cycles %0d times, every branch off %0d times and %0d set switches, expected some of each",
+                     branch_off_one, branch_off_two, every_branch_off, set_switches));
+    if (errors == faults) begin
+      $display("input register: held in %0d slots of disabled branches or invalid samples, %0d of them within %0d cycles after a core reset, loaded in %0d such slots after a strobe",
+               input_checked, input_after_reset, AFTER_RESET, input_strobe_load);
+      $display("input copies: equal to release 2.0's in %0d cycles, a branch off for one cycle %0d times and for two cycles %0d times, every branch off %0d times, %0d set switches",
+               copies_checked, branch_off_one, branch_off_two, every_branch_off, set_switches);
+    end
+`endif
+  endtask
+
+  // ------------------------------------------------------------------
   // Core stimulus
   // ------------------------------------------------------------------
 
@@ -865,6 +1032,148 @@
     rx_in_valid = 1'b0;
   endtask
 
+  // Traffic of the input register check: the interleave with an invalid
+  // sample in every fifth cycle, and TX data that changes in every cycle,
+  // valid or not, so that any load of the input register shows. Strobes
+  // come only on request. An armed pair puts the first strobe in the cycle
+  // in which the register file takes an ENABLE write, so that it applies the
+  // value staged before, and the second one gap cycles later, so that it
+  // applies the new value.
+  bit input_traffic  = 1'b0;
+  bit input_running  = 1'b0;
+  bit landing_armed  = 1'b0;
+  int landing_gap    = 1;
+  bit reset_request  = 1'b0;
+  bit reset_done     = 1'b0;
+
+  task automatic input_stimulus;
+    int cycle;
+    int second;
+    int reset_left;
+    bit reset_held;
+    bit reset_strobe;
+
+    cycle        = 0;
+    second       = -1;
+    reset_left   = 0;
+    reset_held   = 1'b0;
+    reset_strobe = 1'b0;
+    while (input_traffic) begin
+      @(negedge clk_core);
+      slot_strobe = 1'b0;
+
+      // Strobe pair around an ENABLE write
+      if (landing_armed && setting_enable[0] === 1'b1 && core_reset === 1'b0) begin
+        slot_strobe   = 1'b1;
+        second        = cycle + landing_gap;
+        landing_armed = 1'b0;
+      end else if (cycle == second) begin
+        slot_strobe = 1'b1;
+      end
+
+      if (strobe_request) begin
+        slot_strobe    = 1'b1;
+        strobe_request = 1'b0;
+      end
+
+      // Core reset of the minimum length from the cycle after a strobe, and
+      // a strobe in its first cycle after
+      if (reset_strobe && core_reset === 1'b0) begin
+        slot_strobe  = 1'b1;
+        reset_strobe = 1'b0;
+        reset_done   = 1'b1;
+      end
+      if (reset_left > 0) begin
+        rst_core_n = 1'b0;
+        reset_left--;
+      end else if (reset_held) begin
+        rst_core_n   = 1'b1;
+        reset_held   = 1'b0;
+        reset_strobe = 1'b1;
+      end
+      if (reset_request) begin
+        slot_strobe   = 1'b1;
+        reset_left    = RESET_CYCLES;
+        reset_held    = 1'b1;
+        reset_request = 1'b0;
+      end
+
+      tx_valid     = (cycle % 5 != 4);
+      tx_branch    = 2'(cycle);
+      tx_data      = {16'(cycle * 31 + 7), 16'(cycle * 113)};
+      rx_in_valid  = (cycle % 16 != 15);
+      rx_in_branch = 2'(cycle + 1);
+      rx_in_data   = {16'(cycle * 13), 16'(cycle * 7)};
+      cycle++;
+    end
+    @(negedge clk_core);
+    slot_strobe = 1'b0;
+    tx_valid    = 1'b0;
+    rx_in_valid = 1'b0;
+  endtask
+
+  initial begin : input_driver
+    forever begin
+      wait (input_traffic);
+      input_running = 1'b1;
+      input_stimulus();
+      input_running = 1'b0;
+    end
+  end
+
+  // ENABLE written between the two strobes of a pair
+  task automatic enable_across_strobes(input logic [3:0] enable, input int gap);
+    landing_gap   = gap;
+    landing_armed = 1'b1;
+    write_register(12'h001, {28'd0, enable});
+    repeat (gap + 4) @(negedge clk_core);
+    if (landing_armed) begin
+      fail($sformatf("ENABLE write of %h not seen at the register file", enable));
+      landing_armed = 1'b0;
+    end
+  endtask
+
+  task automatic strobe_once;
+    strobe_request = 1'b1;
+    repeat (8) @(negedge clk_core);
+  endtask
+
+  // Branches off for one and for two cycles between strobes, every branch
+  // off, set switches, and a core reset right after a strobe, all in traffic
+  // with invalid samples
+  task automatic input_sequence;
+    input_traffic = 1'b1;
+    write_register(12'h001, 32'h0000_0001);
+    enable_across_strobes(4'b0011, 1);
+    write_register(12'h001, 32'h0000_0001);
+    enable_across_strobes(4'b0011, 2);
+
+    write_register(12'h001, 32'h0000_0000);
+    enable_across_strobes(4'b1100, 1);
+    write_register(12'h001, 32'h0000_0000);
+    enable_across_strobes(4'b0101, 2);
+
+    // Sets of branches 0 and 2 switched by the first strobe of a pair
+    write_register(12'h00C, 32'h0000_0005);
+    enable_across_strobes(4'b0111, 1);
+
+    // Every branch off, then on again from idle
+    write_register(12'h001, 32'h0000_0000);
+    strobe_once();
+    repeat (16) @(negedge clk_core);
+    write_register(12'h001, 32'h0000_000A);
+    strobe_once();
+
+    reset_done    = 1'b0;
+    reset_request = 1'b1;
+    wait (reset_done);
+    read_after_reset(32'h0000_0000);
+    enable_across_strobes(4'b0110, 1);
+    repeat (64) @(negedge clk_core);
+    input_traffic = 1'b0;
+    wait (!input_running);
+  endtask
+
   // ------------------------------------------------------------------
   // Sequence
   // ------------------------------------------------------------------
@@ -1045,7 +1354,12 @@
       if ($isunknown(status) || status[31] !== 1'b0 || status[29:27] != 3'd4)
         fail($sformatf("capture of branch 2 not void after the disable, status %08h", status));
     end
+
+    // TX input register and its copies
+    input_sequence();
+
     capture_gates_summary();
+    input_summary();
 
     if (responses.size() != 0)
       fail($sformatf("%0d response beats not expected", responses.size()));
