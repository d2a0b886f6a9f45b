// ===========================================================================
// pimc_cfg_core.sv    Parser and register file, as in the configuration unit
// ===========================================================================

module pimc_cfg_core #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  fabric_reset,
  input  logic                  scan_en,
  input  logic [LANES*32+124:0] stimulus,
  output logic [412:0]          observed
);

  // Inputs
  logic                  command_empty;
  logic [32:0]           command_data;
  logic                  response_full;
  logic                  slot_strobe;
  logic                  clip_valid;
  logic                  clip_flag;
  logic [1:0]            clip_branch;
  logic [LANES*32-1:0]   lane_rd_data;
  logic                  solver_busy;
  logic                  solver_armed;
  logic [31:0]           solver_status;
  logic                  solver_commit;
  logic [1:0]            solver_commit_branch;
  logic                  solver_wr_en;
  logic [3:0]            solver_wr_lane;
  logic                  solver_wr_field;
  logic [31:0]           solver_wr_data;
  logic                  solver_wr_delay_en;
  logic [8:0]            solver_wr_delay;

  assign {command_empty, command_data, response_full, slot_strobe, clip_valid, clip_flag, clip_branch,
          lane_rd_data, solver_busy, solver_armed, solver_status, solver_commit, solver_commit_branch,
          solver_wr_en, solver_wr_lane, solver_wr_field, solver_wr_data, solver_wr_delay_en,
          solver_wr_delay} = stimulus;

  // Handshake between parser and register file
  logic [12:0] word_address;
  logic [31:0] word_data;
  logic        write_answer;
  logic [3:0]  write_status;
  logic        write_idle;
  logic        write_request;
  logic        read_request;
  logic        read_valid;
  logic [31:0] read_data;

  // Outputs of the pair
  logic         command_pop;
  logic         response_valid;
  logic [32:0]  response_data;
  logic [3:0]   active_enable;
  logic [127:0] active_step;
  logic [3:0]   active_sel;
  logic [35:0]  delay_bank0;
  logic [35:0]  delay_bank1;
  logic         strobe_seen;
  logic         set_wr_en;
  logic [3:0]   set_wr_lane;
  logic [1:0]   set_wr_branch;
  logic         set_wr_bank;
  logic         set_wr_field;
  logic [31:0]  set_wr_data;
  logic [3:0]   set_copy;
  logic [3:0]   set_rd_lane;
  logic [1:0]   set_rd_branch;
  logic         set_rd_bank;
  logic         set_rd_field;
  logic         solve_start;
  logic [1:0]   solve_branch;
  logic [8:0]   solve_base;
  logic [3:0]   solve_terms;
  logic [31:0]  corr_floor;
  logic [31:0]  norm_floor;
  logic [35:0]  active_delay;

  assign observed = {command_pop, response_valid, response_data, active_enable, active_step, active_sel,
                     delay_bank0, delay_bank1, strobe_seen, set_wr_en, set_wr_lane, set_wr_branch, set_wr_bank,
                     set_wr_field, set_wr_data, set_copy, set_rd_lane, set_rd_branch, set_rd_bank, set_rd_field,
                     solve_start, solve_branch, solve_base, solve_terms, corr_floor, norm_floor, active_delay};

  // The parser's reset is the registered OR of the core reset and the
  // fabric side's reset terms, which stand here as one free input.
  logic parser_reset;

  always_ff @(posedge clk) begin
    parser_reset <= core_reset || fabric_reset;
  end

  pimc_cfg_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk            (clk),
    .reset          (parser_reset),
    .scan_en        (scan_en),
    .command_empty  (command_empty),
    .command_data   (command_data),
    .command_pop    (command_pop),
    .response_full  (response_full),
    .response_valid (response_valid),
    .response_data  (response_data),
    .word_address   (word_address),
    .word_data      (word_data),
    .write_answer   (write_answer),
    .write_status   (write_status),
    .write_idle     (write_idle),
    .write_request  (write_request),
    .read_request   (read_request),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  pimc_cfg_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .slot_strobe          (slot_strobe),
    .clip_valid           (clip_valid),
    .clip_flag            (clip_flag),
    .clip_branch          (clip_branch),
    .word_address         (word_address),
    .word_data            (word_data),
    .write_answer         (write_answer),
    .write_status         (write_status),
    .write_idle           (write_idle),
    .write_request        (write_request),
    .read_request         (read_request),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .active_enable        (active_enable),
    .active_step          (active_step),
    .active_sel           (active_sel),
    .delay_bank0          (delay_bank0),
    .delay_bank1          (delay_bank1),
    .strobe_seen          (strobe_seen),
    .set_wr_en            (set_wr_en),
    .set_wr_lane          (set_wr_lane),
    .set_wr_branch        (set_wr_branch),
    .set_wr_bank          (set_wr_bank),
    .set_wr_field         (set_wr_field),
    .set_wr_data          (set_wr_data),
    .set_copy             (set_copy),
    .set_rd_lane          (set_rd_lane),
    .set_rd_branch        (set_rd_branch),
    .set_rd_bank          (set_rd_bank),
    .set_rd_field         (set_rd_field),
    .lane_rd_data         (lane_rd_data),
    .solve_start          (solve_start),
    .solve_branch         (solve_branch),
    .solve_base           (solve_base),
    .solve_terms          (solve_terms),
    .corr_floor           (corr_floor),
    .norm_floor           (norm_floor),
    .active_delay         (active_delay),
    .solver_busy          (solver_busy),
    .solver_armed         (solver_armed),
    .solver_status        (solver_status),
    .solver_commit        (solver_commit),
    .solver_commit_branch (solver_commit_branch),
    .solver_wr_en         (solver_wr_en),
    .solver_wr_lane       (solver_wr_lane),
    .solver_wr_field      (solver_wr_field),
    .solver_wr_data       (solver_wr_data),
    .solver_wr_delay_en   (solver_wr_delay_en),
    .solver_wr_delay      (solver_wr_delay)
  );

endmodule
