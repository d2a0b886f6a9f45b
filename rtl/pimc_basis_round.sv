// ===========================================================================
// pimc_basis_round.sv    Rounding and clip of a basis product
// ===========================================================================

module pimc_basis_round (
  input  logic signed [23:0] product,
  output logic signed [11:0] basis
);

  // (x * env + 512) >>> 10, clipped to 12 bits
  logic signed [13:0] rounded;
  assign rounded = 14'((product + 24'sd512) >>> 10);

  always_comb begin
    if (rounded > 14'sd2047) begin
      basis = 12'sd2047;
    end else if (rounded < -14'sd2048) begin
      basis = -12'sd2048;
    end else begin
      basis = rounded[11:0];
    end
  end

endmodule
