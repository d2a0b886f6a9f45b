// ===========================================================================
// pimc_cfg_miter.sv    Original and mutated configuration core, outputs equal
// ===========================================================================

module pimc_cfg_miter #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  fabric_reset,
  input  logic                  scan_en,
  input  logic [LANES*32+124:0] stimulus
);

  logic [412:0] observed_original;
  logic [412:0] observed_mutant;

  pimc_cfg_core #(
    .LANES (LANES)
  ) u_original (
    .clk          (clk),
    .core_reset   (core_reset),
    .fabric_reset (fabric_reset),
    .scan_en      (scan_en),
    .stimulus     (stimulus),
    .observed     (observed_original)
  );

  pimc_cfg_core_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk          (clk),
    .core_reset   (core_reset),
    .fabric_reset (fabric_reset),
    .scan_en      (scan_en),
    .stimulus     (stimulus),
    .observed     (observed_mutant)
  );

  // Core reset as sampled at the last two edges
  logic [1:0] reset_edges = 2'd0;
  logic       reset_last  = 1'b0;
  logic       reset_before = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
    reset_last   <= core_reset;
    reset_before <= reset_last;
  end

  // Functional mode only. The synchronizer holds the core reset for at
  // least two edges, and the block starts in reset.
  always_comb begin
    assume (!scan_en);
    if (reset_edges != 2'd2 || (reset_last && !reset_before)) begin
      assume (core_reset);
    end
  end

  always_comb begin
    if (reset_edges == 2'd2) begin
      assert (observed_original == observed_mutant);
    end
  end

endmodule
