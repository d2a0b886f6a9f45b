// ===========================================================================
// cfg_stress_tb.sv    Random reset stress of the configuration unit
// ===========================================================================

`timescale 1ns/1fs

module cfg_stress_tb;

  localparam real         CORE_PERIOD   = 0.678168;
  localparam real         FABRIC_PERIOD = 4.06901;
  localparam logic [31:0] CLOSE_BEAT    = 32'hF600_0000;
  localparam logic [31:0] FLOOR_RESET   = 32'd256;
  localparam int          FALL_EDGES    = 3;
  localparam int          QUIET_CYCLES  = 400;
  localparam int          MAX_ERRORS    = 20;

  // Reset kinds
  localparam int CORE_ALONE       = 0;
  localparam int FABRIC_ALONE     = 1;
  localparam int CORE_THEN_FABRIC = 2;
  localparam int FABRIC_THEN_CORE = 3;
  localparam int CORE_TWICE       = 4;
  localparam int FABRIC_AFTER     = 5;
  localparam int KINDS            = 6;

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    #0.1;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  // The clocks are asynchronous. Each round stretches one low phase of the
  // fabric clock by a random amount, so that every phase between them occurs.
  real stretch = 0.0;

  initial begin
    #0.1;
    forever begin
      #(FABRIC_PERIOD / 2) clk_fabric = 1'b1;
      #(FABRIC_PERIOD / 2) clk_fabric = 1'b0;
      if (stretch > 0.0) begin
        #(stretch);
        stretch = 0.0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pin reset synchronizers
  // ------------------------------------------------------------------

  logic [1:0] core_stages;
  logic [1:0] fabric_stages;
  logic       core_reset;
  logic       fabric_reset;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_stages <= 2'b00;
    else             core_stages <= {core_stages[0], 1'b1};
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) fabric_stages <= 2'b00;
    else               fabric_stages <= {fabric_stages[0], 1'b1};
  end

  assign core_reset   = !core_stages[1];
  assign fabric_reset = !fabric_stages[1];

  // ------------------------------------------------------------------
  // Configuration unit
  // ------------------------------------------------------------------

  logic [31:0]  cfg_in_tdata;
  logic         cfg_in_tvalid  = 1'b0;
  logic         cfg_in_tlast;
  logic         cfg_in_tready;
  logic [31:0]  cfg_out_tdata;
  logic         cfg_out_tvalid;
  logic         cfg_out_tlast;
  logic         cfg_out_tready = 1'b0;
  logic [31:0]  corr_floor;
  logic [31:0]  norm_floor;

  pimc_cfg #(
    .LANES (3)
  ) dut (
    .clk_core             (clk_core),
    .clk_fabric           (clk_fabric),
    .core_reset           (core_reset),
    .fabric_reset         (fabric_reset),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .slot_strobe          (1'b0),
    .clip_valid           (1'b0),
    .clip_flag            (1'b0),
    .clip_branch          (2'd0),
    .cfg_in_tdata         (cfg_in_tdata),
    .cfg_in_tvalid        (cfg_in_tvalid),
    .cfg_in_tlast         (cfg_in_tlast),
    .cfg_in_tready        (cfg_in_tready),
    .cfg_out_tdata        (cfg_out_tdata),
    .cfg_out_tvalid       (cfg_out_tvalid),
    .cfg_out_tlast        (cfg_out_tlast),
    .cfg_out_tready       (cfg_out_tready),
    .active_enable        (),
    .active_step          (),
    .active_sel           (),
    .delay_bank0          (),
    .delay_bank1          (),
    .strobe_seen          (),
    .set_wr_en            (),
    .set_wr_lane          (),
    .set_wr_branch        (),
    .set_wr_bank          (),
    .set_wr_field         (),
    .set_wr_data          (),
    .set_copy             (),
    .set_rd_lane          (),
    .set_rd_branch        (),
    .set_rd_bank          (),
    .set_rd_field         (),
    .lane_rd_data         ('0),
    .solve_start          (),
    .solve_branch         (),
    .solve_base           (),
    .solve_terms          (),
    .corr_floor           (corr_floor),
    .norm_floor           (norm_floor),
    .active_delay         (),
    .solver_busy          (1'b0),
    .solver_armed         (1'b0),
    .solver_status        (32'd0),
    .solver_commit        (1'b0),
    .solver_commit_branch (2'd0),
    .solver_wr_en         (1'b0),
    .solver_wr_lane       (4'd0),
    .solver_wr_field      (1'b0),
    .solver_wr_data       (32'd0),
    .solver_wr_delay_en   (1'b0),
    .solver_wr_delay      (9'd0)
  );

  // ------------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Both resets have ended in the current round (both_out) and once since
  // power-up (both_seen)
  bit both_out  = 1'b0;
  bit both_seen = 1'b0;

  // ------------------------------------------------------------------
  // Host
  // ------------------------------------------------------------------

  logic [32:0] host_queue[$];
  logic [32:0] taken[$];
  bit          take_random  = 1'b1;
  int          take_percent = 60;

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      cfg_in_tvalid  <= 1'b0;
      cfg_out_tready <= 1'b0;
      host_queue.delete();
    end else begin
      if (cfg_in_tvalid && cfg_in_tready) void'(host_queue.pop_front());

      if (host_queue.size() > 0) begin
        cfg_in_tvalid <= 1'b1;
        {cfg_in_tlast, cfg_in_tdata} <= host_queue[0];
      end else begin
        cfg_in_tvalid <= 1'b0;
        cfg_in_tdata  <= $urandom;
      end

      cfg_out_tready <= take_random ? ($urandom_range(99) < take_percent) : 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Command FIFO: every pop is a pushed word, in order, at most once
  // ------------------------------------------------------------------

  logic [33:0] pushed_commands[$];
  int          command_position = 0;

  always @(posedge clk_fabric) begin
    if (dut.command_push === 1'b1) begin
      if (!(cfg_in_tvalid && cfg_in_tready)) fail("command push without a port transfer");
      pushed_commands.push_back(dut.command_write_data);
    end
    if ($isunknown(dut.command_push) && rst_fabric_n) fail("command_push unknown");
  end

  always @(posedge clk_core) begin
    if (dut.command_pop === 1'b1) begin
      int index;
      for (index = command_position; index < pushed_commands.size(); index++)
        if (pushed_commands[index] === dut.command_read_data) break;
      if (index >= pushed_commands.size())
        fail($sformatf("parser popped %09h, not a pushed word after position %0d", dut.command_read_data,
                       command_position));
      else
        command_position = index + 1;
    end
    if ($isunknown(dut.command_pop) && rst_core_n && rst_fabric_n && both_out) fail("command_pop unknown");
  end

  // ------------------------------------------------------------------
  // Register writes: sent values only, in the order sent
  // ------------------------------------------------------------------

  int corr_sent[int];
  int norm_sent[int];
  int last_corr = -1;
  int last_norm = -1;

  always @(corr_floor) begin
    if (corr_floor !== FLOOR_RESET && !$isunknown(corr_floor)) begin
      if (!corr_sent.exists(corr_floor))
        fail($sformatf("CORR_FLOOR took %08h, never sent", corr_floor));
      else if (int'(corr_floor[23:0]) <= last_corr)
        fail($sformatf("CORR_FLOOR took %08h again or out of order", corr_floor));
      last_corr = corr_floor[23:0];
    end
  end

  always @(norm_floor) begin
    if (norm_floor !== FLOOR_RESET && !$isunknown(norm_floor)) begin
      if (!norm_sent.exists(norm_floor))
        fail($sformatf("NORM_FLOOR took %08h, never sent", norm_floor));
      else if (int'(norm_floor[23:0]) <= last_norm)
        fail($sformatf("NORM_FLOOR took %08h again or out of order", norm_floor));
      last_norm = norm_floor[23:0];
    end
  end

  // ------------------------------------------------------------------
  // Response stream
  // ------------------------------------------------------------------

  // Every beat that the host takes is a pushed response word, in order and
  // at most once, or the closing beat of an open packet. A word pushed while
  // the core half of the response FIFO is in reset is never taken.
  logic [32:0] pushed_responses[$];
  bit          pushed_in_reset[$];
  int          response_position = 0;
  bit          packet_open = 1'b0;
  logic [32:0] offered_beat;
  bit          offered = 1'b0;

  always @(posedge clk_core) begin
    if (dut.response_push === 1'b1) begin
      pushed_responses.push_back(dut.response_write_data);
      pushed_in_reset.push_back(dut.response_write_reset === 1'b1);
    end
  end

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      offered     = 1'b0;
      packet_open = 1'b0;
    end else begin
      logic [32:0] beat;
      beat = {cfg_out_tlast, cfg_out_tdata};

      if (both_out && $isunknown({cfg_in_tready, cfg_out_tvalid}))
        fail($sformatf("cfg_in_tready %b cfg_out_tvalid %b", cfg_in_tready, cfg_out_tvalid));

      // Stream rule: an offered beat stays until it is taken
      if (offered && !(cfg_out_tvalid === 1'b1 && beat === offered_beat))
        fail($sformatf("offered beat %09h withdrawn or changed to %b %09h", offered_beat, cfg_out_tvalid, beat));
      offered = 1'b0;

      if (cfg_out_tvalid === 1'b1) begin
        if ($isunknown(beat)) fail("cfg_out beat unknown");

        if (!cfg_out_tready) begin
          offered      = 1'b1;
          offered_beat = beat;
        end else begin
          taken.push_back(beat);
          if (beat === {1'b1, CLOSE_BEAT}) begin
            if (!packet_open) fail("closing beat outside a packet");
            packet_open = 1'b0;
          end else begin
            int index;
            for (index = response_position; index < pushed_responses.size(); index++)
              if (pushed_responses[index] === beat && !pushed_in_reset[index]) break;
            if (index >= pushed_responses.size())
              fail($sformatf("host took %09h, not a pushed response word after position %0d", beat,
                             response_position));
            else
              response_position = index + 1;
            packet_open = !beat[32];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // cfg_in_tready timing
  // ------------------------------------------------------------------

  // Changes only at fabric edges or with the fabric reset
  realtime last_fabric_edge = -1.0;
  realtime last_fabric_fall = -1.0;

  always @(posedge clk_fabric) last_fabric_edge = $realtime;
  always @(negedge rst_fabric_n) last_fabric_fall = $realtime;

  always @(cfg_in_tready) begin
    if (both_seen && $realtime != last_fabric_edge && $realtime != last_fabric_fall)
      fail($sformatf("cfg_in_tready went to %b between fabric edges", cfg_in_tready));
  end

  // Low within FALL_EDGES fabric edges after rst_core_n falls, unless a
  // later core reset has started since
  int core_pulses = 0;

  task automatic watch_fall(input int pulse, input realtime fell);
    repeat (FALL_EDGES) @(posedge clk_fabric);
    #0.05;
    if (cfg_in_tready !== 1'b0 && core_pulses == pulse)
      fail($sformatf("cfg_in_tready %b %0d fabric edges after rst_core_n fell at %0.3f ns", cfg_in_tready,
                     FALL_EDGES, fell));
  endtask

  // ------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------

  int  sequence_number = 1;
  bit  traffic_on      = 1'b0;

  function automatic logic [31:0] header(input int opcode, input int count, input int address);
    return {4'(opcode), 4'd0, 8'(count), 4'd0, 12'(address)};
  endfunction

  // CORR_FLOOR (0x00A), NORM_FLOOR (0x00B) or both. Each value carries a
  // rising number in its low bits, so that the order of writes shows.
  function automatic void queue_write_floor(input int which, input int count);
    int address;
    address = (count == 2 || which == 0) ? 12'h00A : 12'h00B;
    host_queue.push_back({1'b0, header(1, count, address)});
    for (int word = 0; word < count; word++) begin
      logic [31:0] value;
      value = {8'hC0 + 8'(address + word - 10), 24'(sequence_number)};
      sequence_number++;
      if (address + word == 12'h00A) corr_sent[value] = 1;
      else                           norm_sent[value] = 1;
      host_queue.push_back({word == count - 1, value});
    end
  endfunction

  function automatic void queue_read(input int address, input int count);
    host_queue.push_back({1'b1, header(2, count, address)});
  endfunction

  function automatic void queue_random;
    case ($urandom_range(5))
      0, 1: queue_write_floor($urandom_range(1), $urandom_range(1, 2));
      2:    queue_read(12'h00A, 2);
      3:    queue_read(12'h000, 13);
      4:    queue_read(12'h00A, 1);
      5:    begin
              queue_write_floor(0, 1);
              queue_read(12'h00A, 1);
            end
    endcase
  endfunction

  // Drop every queued packet after the current one
  function automatic void cut_after_packet;
    int index;
    for (index = 0; index < host_queue.size(); index++)
      if (host_queue[index][32]) break;
    while (host_queue.size() > index + 1) void'(host_queue.pop_back());
  endfunction

  always @(posedge clk_fabric) begin
    if (traffic_on && rst_fabric_n && host_queue.size() < 8) queue_random();
  end

  // ------------------------------------------------------------------
  // Quiet check
  // ------------------------------------------------------------------

  // With +first_cycle the host starts in the first cycle after both
  // synchronized resets have ended, else three cycles of each clock later.
  task automatic wait_released;
    wait (rst_core_n === 1'b1 && rst_fabric_n === 1'b1);
    if ($test$plusargs("first_cycle")) begin
      wait (core_reset === 1'b0 && fabric_reset === 1'b0);
    end else begin
      repeat (3) @(posedge clk_core);
      repeat (3) @(posedge clk_fabric);
    end
  endtask

  // A write of CORR_FLOOR and its read, queued at once, must be answered
  // exactly
  task automatic quiet_check(input string what);
    logic [31:0] value;
    int          start;
    bit          answered;

    value = {8'hC0, 24'(sequence_number)};
    sequence_number++;
    corr_sent[value] = 1;
    host_queue.push_back({1'b0, header(1, 1, 12'h00A)});
    host_queue.push_back({1'b1, value});
    host_queue.push_back({1'b1, header(2, 1, 12'h00A)});
    start       = taken.size();
    take_random = 1'b0;

    for (int cycle = 0; cycle < QUIET_CYCLES; cycle++) begin
      @(posedge clk_fabric);
      if (taken.size() >= start + 3 && taken[$] === {1'b1, value}) break;
    end
    #0.01;

    answered = taken.size() >= start + 3 && taken[$] === {1'b1, value} &&
               taken[$-1] === {1'b0, header(2, 1, 12'h00A)} && taken[$-2] === {1'b1, header(1, 1, 12'h00A)};
    if (!answered)
      fail($sformatf("%s: quiet write and read not answered (%0d beats, last %09h)", what, taken.size() - start,
                     taken.size() > 0 ? taken[$] : 33'h0));
    if (corr_floor !== value)
      fail($sformatf("%s: CORR_FLOOR %08h after the quiet write of %08h", what, corr_floor, value));
    take_random = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Reset pulses
  // ------------------------------------------------------------------

  task automatic core_pulse(input real length);
    rst_core_n = 1'b0;
    core_pulses++;
    cut_after_packet();
    fork
      watch_fall(core_pulses, $realtime);
    join_none
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_pulse(input real length);
    rst_fabric_n = 1'b0;
    #(length);
    rst_fabric_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Rounds
  // ------------------------------------------------------------------

  int kind_count[KINDS];

  initial begin
    int rounds;
    int only_kind;
    int errors_before;

    if (!$value$plusargs("rounds=%d", rounds)) rounds = 200;
    if (!$value$plusargs("only_kind=%d", only_kind)) only_kind = -1;

    // Power-up, both resets low from time zero
    #(3 * FABRIC_PERIOD + 0.5);
    rst_fabric_n = 1'b1;
    #1.3;
    rst_core_n = 1'b1;
    wait_released();
    both_out  = 1'b1;
    both_seen = 1'b1;
    quiet_check("power-up");
    errors_before = errors;

    for (int round = 0; round < rounds; round++) begin
      int    kind;
      real   core_length;
      real   fabric_length;
      real   gap;
      string what;

      kind = only_kind >= 0 ? only_kind : $urandom_range(KINDS - 1);
      kind_count[kind]++;

      // Traffic fills the FIFOs, then the reset comes at a random instant
      traffic_on   = 1'b1;
      stretch      = $urandom_range(1, 4068) / 1000.0;
      take_percent = $urandom_range(10, 100);
      repeat ($urandom_range(5, 60)) @(posedge clk_fabric);
      #($urandom_range(0, 4068) / 1000.0);
      traffic_on = 1'b0;

      // Three to six, or three to 21, core cycles; a short core reset is
      // the three-cycle minimum plus up to a cycle
      core_length = CORE_PERIOD * (3 + $urandom_range(0, 3) * ($urandom_range(1) ? 1 : 6)) +
                    $urandom_range(0, 677) / 1000.0;
      if ($test$plusargs("short_core")) core_length = CORE_PERIOD * 3 + $urandom_range(0, 677) / 1000.0;
      fabric_length = FABRIC_PERIOD * (3 + $urandom_range(0, 3)) + $urandom_range(0, 4068) / 1000.0;
      gap           = $urandom_range(0, 20000) / 1000.0;

      both_out = 1'b0;
      case (kind)
        CORE_ALONE: begin
          what = $sformatf("core alone %0.3f ns", core_length);
          core_pulse(core_length);
        end
        FABRIC_ALONE: begin
          what = $sformatf("fabric alone %0.3f ns", fabric_length);
          fabric_pulse(fabric_length);
        end
        CORE_THEN_FABRIC: begin
          what = $sformatf("core %0.3f ns, fabric %0.3f ns after it for %0.3f ns", core_length, gap, fabric_length);
          fork
            core_pulse(core_length);
            begin
              #(gap);
              fabric_pulse(fabric_length);
            end
          join
        end
        FABRIC_THEN_CORE: begin
          what = $sformatf("fabric %0.3f ns, core %0.3f ns after it for %0.3f ns", fabric_length, gap, core_length);
          fork
            fabric_pulse(fabric_length);
            begin
              #(gap);
              core_pulse(core_length);
            end
          join
        end
        CORE_TWICE: begin
          what = $sformatf("core %0.3f ns, again %0.3f ns after its end", core_length, gap);
          core_pulse(core_length);
          #(gap);
          core_pulse(core_length);
        end
        FABRIC_AFTER: begin
          what = $sformatf("fabric %0.3f ns, core %0.3f ns after its end", fabric_length, gap);
          fabric_pulse(fabric_length);
          #(gap);
          core_pulse(core_length);
        end
      endcase

      wait_released();
      both_out = 1'b1;
      quiet_check($sformatf("round %0d, %s", round, what));

      if (errors != errors_before) $display("round %0d with errors: %s", round, what);
      errors_before = errors;
      if (errors > MAX_ERRORS) break;
    end

    #100;
    $display("rounds %0d, kinds %0d %0d %0d %0d %0d %0d, command words pushed %0d and matched %0d,",
             rounds, kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5],
             pushed_commands.size(), command_position);
    $display("response words pushed %0d, beats taken %0d, errors %0d", pushed_responses.size(), taken.size(), errors);
    if (errors == 0) $display("STRESS PASS");
    else             $display("STRESS FAIL");
    $finish;
  end

endmodule
