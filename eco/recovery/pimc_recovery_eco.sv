// ===========================================================================
// pimc_recovery_eco.sv    Tap and operand logic of the release 1.2 ECO
// ===========================================================================

// Every tap on a release register comes from its QN pin, so the register
// values enter inverted (suffix _n). tap_open is the true value of the
// release register, at the output of the inverter behind its QN pin.
module pimc_recovery_eco (
  // Solver state and captured branch
  input  logic [4:0]  state_n,
  input  logic [1:0]  branch_n,

  // RX input register and tap
  input  logic [1:0]  sample_branch_n,
  input  logic        tap_open,
  output logic        capture_n,
  output logic        tap_hit,

  // Difference register and the de-rotator's operands
  input  logic [31:0] res_data_n,
  input  logic        res_valid_n,
  output logic [31:0] operand_n
);

  localparam logic [4:0] STATE_CAPTURE = 5'd2;

  // ------------------------------------------------------------------------
  // Residual tap
  // ------------------------------------------------------------------------

  assign capture_n = ~state_n != STATE_CAPTURE;
  assign tap_hit   = tap_open && (sample_branch_n == branch_n);

  // ------------------------------------------------------------------------
  // Operands held at zero between tapped samples
  // ------------------------------------------------------------------------

  assign operand_n = res_data_n | {32{res_valid_n}};

endmodule
