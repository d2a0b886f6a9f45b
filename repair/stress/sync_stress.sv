// ===========================================================================
// sync_stress.sv    Synchronizer models with crossing delay and metastability
// ===========================================================================

`timescale 1ns/1fs

// Each input bit reaches the first stage through its own delay of up to
// +max_delay ns (0.678 ns, the bound of the crossing constraints), random
// or, with +fixed_delay, the bound itself. A first stage that samples
// within +window ns of a change takes the old or the new value at random,
// or the old one with +resolve_old.

// ------------------------------------------------------------------
// Random sequences
// ------------------------------------------------------------------

package pimc_sync_stress_pkg;

  // Every instance draws from a sequence of its own, seeded from the run's
  // seed and its path. Instances of a module would otherwise draw alike.
  function automatic int name_hash(input string name);
    int hash = 32'h811C_9DC5;
    foreach (name[i]) hash = (hash ^ name[i]) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic int draw(inout int state, input int range);
    return $unsigned($random(state)) % (range + 1);
  endfunction

endpackage

// ------------------------------------------------------------------
// Two-stage synchronizer
// ------------------------------------------------------------------

module pimc_sync
  import pimc_sync_stress_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;
  logic [WIDTH-1:0] late;
  realtime          changed [WIDTH];
  real              delay   [WIDTH];
  real              max_delay;
  real              window;
  bit               resolve_old;
  int               state;

  // The core reset indication into u_core_held_sync already comes from a
  // clk_fabric synchronizer, so it takes no crossing delay.
  initial begin
    if (!$value$plusargs("max_delay=%f", max_delay)) max_delay = 0.678;
    if (!$value$plusargs("window=%f", window)) window = 0.05;
    resolve_old = $test$plusargs("resolve_old");
    state       = $urandom ^ name_hash($sformatf("%m"));
    for (int i = 0; i < WIDTH; i++) begin
      changed[i] = -100.0;
      delay[i]   = $test$plusargs("fixed_delay") ? max_delay : max_delay * draw(state, 1000) / 1000.0;
      if ($sformatf("%m") == "cfg_stress_tb.dut.u_core_held_sync") delay[i] = 0.0;
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    initial begin
      #0.001;
      late[i] = d[i];
    end

    always @(d[i]) late[i] <= #(delay[i]) d[i];
    always @(late[i]) changed[i] = $realtime;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] sampled;
    for (int i = 0; i < WIDTH; i++)
      sampled[i] = ($realtime - changed[i] < window && (resolve_old || draw(state, 1))) ? !late[i] : late[i];
    stage_1 <= sampled;
    stage_2 <= stage_1;
  end

  assign q = stage_2;

endmodule

// ------------------------------------------------------------------
// Reset synchronizer
// ------------------------------------------------------------------

module pimc_reset_sync
  import pimc_sync_stress_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic    stage_1;
  logic    stage_2;
  logic    rst_late;
  realtime released = -100.0;
  real     delay;
  real     max_delay;
  real     window;
  bit      resolve_old;
  int      state;

  initial begin
    if (!$value$plusargs("max_delay=%f", max_delay)) max_delay = 0.678;
    if (!$value$plusargs("window=%f", window)) window = 0.05;
    resolve_old = $test$plusargs("resolve_old");
    state       = $urandom ^ name_hash($sformatf("%m"));
    delay       = $test$plusargs("fixed_delay") ? max_delay : max_delay * draw(state, 1000) / 1000.0;
  end

  initial begin
    #0.001;
    rst_late = rst_n;
  end

  always @(rst_n) rst_late <= #(delay) rst_n;
  always @(posedge rst_late) released = $realtime;

  always @(posedge clk or negedge rst_late) begin
    if (!rst_late) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= !($realtime - released < window && (resolve_old || draw(state, 1)));
      stage_2 <= stage_1;
    end
  end

  assign reset = test_mode ? !rst_n : !stage_2;

endmodule
