// ===========================================================================
// pimc_eco.sv    Saturation counter logic added by the release 1.1 ECO
// ===========================================================================

// Every tap on a release register comes from its QN pin, so the register
// values enter inverted (suffix _n). The *_next inputs are the release
// nets at the D pins of the edited registers, the *_eco outputs replace them.
module pimc_eco (
  input  logic        clk,
  input  logic        difference_clk,
  input  logic        reset,
  input  logic        scan_en,

  // RX pair and difference stages
  input  logic [31:0] pair_sample_n,
  input  logic [31:0] pair_estimate_n,
  input  logic        difference_valid_n,
  input  logic [1:0]  res_branch_n,

  // Parser
  input  logic [12:2] address_n,
  input  logic [12:2] header_end_n,
  input  logic [2:0]  state_n,
  input  logic [3:0]  opcode_n,
  input  logic [7:0]  count_n,
  input  logic        header_last_n,
  input  logic        status_next,
  output logic        status_eco,

  // Register file
  input  logic [4:0]  request_kind_n,
  input  logic [1:0]  request_address_n,
  input  logic [4:0]  read_kind_n,
  input  logic [1:0]  read_index_n,
  input  logic        bus_valid_next,
  input  logic [1:0]  request_kind_next,
  output logic [1:0]  request_kind_eco,
  input  logic [1:0]  read_kind_next,
  output logic [1:0]  read_kind_eco,
  input  logic [15:0] local_value_next,
  output logic [15:0] local_value_eco
);

  localparam logic [4:0] KIND_SAT_COUNT = 5'd17;
  localparam logic [2:0] STATE_DECODE   = 3'd1;
  localparam logic [3:0] OPCODE_READ    = 4'd2;
  localparam int         MAX_COUNT      = 64;

  // ------------------------------------------------------------------------
  // Overflow flag beside the difference register
  // ------------------------------------------------------------------------

  logic [31:0]        pair_sample;
  logic [31:0]        pair_estimate;
  logic signed [16:0] difference_I;
  logic signed [16:0] difference_Q;
  logic               clipped;
  logic               res_clipped;

  assign pair_sample   = ~pair_sample_n;
  assign pair_estimate = ~pair_estimate_n;
  assign difference_I  = 17'(signed'(pair_sample[31:16])) - 17'(signed'(pair_estimate[31:16]));
  assign difference_Q  = 17'(signed'(pair_sample[15:0])) - 17'(signed'(pair_estimate[15:0]));
  assign clipped       = (difference_I[16] != difference_I[15]) || (difference_Q[16] != difference_Q[15]);

  always_ff @(posedge difference_clk) begin
    res_clipped <= clipped;
  end

  // ------------------------------------------------------------------------
  // Parser read range: the region from 0x010 ends at 0x01B
  // ------------------------------------------------------------------------

  logic [12:2] address;
  logic [12:2] header_end;
  logic [7:0]  count;
  logic        range_checked;
  logic        address_in;
  logic        header_end_in;
  logic        widened;

  assign address       = ~address_n;
  assign header_end    = ~header_end_n;
  assign address_in    = address[12:5] == 8'd0 && address[4] && !(address[3] && address[2]);
  assign header_end_in = header_end[12:5] == 8'd0 && header_end[4] && !(header_end[3] && header_end[2]);
  assign count         = ~count_n;

  // The header check that ends in the read range check, as the parser has it
  assign range_checked = ~state_n == STATE_DECODE && ~opcode_n == OPCODE_READ && count != 8'd0
                      && count <= 8'(MAX_COUNT) && !header_last_n;
  assign widened       = range_checked && address_in && header_end_in;

  // There the status is OK or ADDRESS, which is bit 1
  assign status_eco = status_next && !widened;

  // ------------------------------------------------------------------------
  // Register decode, clear strobes and read value
  // ------------------------------------------------------------------------

  logic       sat_word;
  logic       sat_read;
  logic [3:0] sat_clear;
  logic [15:0] sat_value;

  // SAT_COUNT is kind 17, bits 0 and 4, and the release decodes its
  // addresses as UNMAPPED, kind 0
  assign sat_word         = address[12:2] == 11'h006 && !reset;
  assign request_kind_eco = request_kind_next | {2{sat_word}};
  assign read_kind_eco    = read_kind_next | {2{sat_word}};

  always_ff @(posedge clk) begin
    sat_clear <= {4{bus_valid_next && ~request_kind_n == KIND_SAT_COUNT}} & (4'b0001 << ~request_address_n);
  end

  assign sat_read        = ~read_kind_n == KIND_SAT_COUNT && !reset;
  assign local_value_eco = local_value_next | ({16{sat_read}} & sat_value);

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  pimc_sat_counters u_sat_counters (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .clip_valid  (~difference_valid_n),
    .clip_flag   (res_clipped),
    .clip_branch (~res_branch_n),
    .clear       (sat_clear),
    .read_index  (~read_index_n),
    .read_count  (sat_value)
  );

endmodule
