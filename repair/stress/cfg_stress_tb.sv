// ===========================================================================
// cfg_stress_tb.sv    Random reset stress of the configuration unit
// ===========================================================================

`timescale 1ns/1fs

module cfg_stress_tb;

  localparam real         CORE_PERIOD   = 0.678168;
  localparam real         FABRIC_PERIOD = 4.06901;
  localparam logic [31:0] CLOSE_BEAT    = 32'hF600_0000;
  localparam logic [31:0] FLOOR_RESET   = 32'd256;
  localparam logic [31:0] ID_VALUE      = 32'h5049_4D03;
  localparam int          FALL_EDGES    = 3;
  localparam int          QUIET_CYCLES  = 400;
  localparam int          MAX_ERRORS    = 20;
  localparam int          FIFO_DEPTH    = 16;
  localparam int          FILL_CYCLES   = 1000;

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

  // Armed from a core reset with packets waiting until its check has ended.
  // Every value numbered below stale_below was sent before the reset.
  bit stale_armed = 1'b0;
  int stale_below = 0;

  // ------------------------------------------------------------------
  // Host
  // ------------------------------------------------------------------

  logic [32:0] host_queue[$];
  logic [32:0] taken[$];
  bit          take_random    = 1'b1;
  int          take_percent   = 60;
  bit          hold_responses = 1'b0;
  bit          host_in_packet = 1'b0;
  bit          held_seen      = 1'b0;
  int          early_starts   = 0;

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      cfg_in_tvalid  <= 1'b0;
      cfg_out_tready <= 1'b0;
      host_queue.delete();
      host_in_packet = 1'b0;
    end else begin
      // In a queued round no packet start may be taken while rst_core_n is
      // low. Starts taken after it rises, before the fabric side has seen
      // the reset, are counted.
      if (cfg_in_tvalid && cfg_in_tready) begin
        if (stale_armed && !host_in_packet && !rst_core_n) fail("a packet start was taken while rst_core_n was low");
        if (stale_armed && !host_in_packet && rst_core_n && !held_seen) early_starts++;
        host_in_packet = !cfg_in_tlast;
        void'(host_queue.pop_front());
      end
      if (dut.core_held === 1'b1) held_seen = 1'b1;

      if (host_queue.size() > 0) begin
        cfg_in_tvalid <= 1'b1;
        {cfg_in_tlast, cfg_in_tdata} <= host_queue[0];
      end else begin
        cfg_in_tvalid <= 1'b0;
        cfg_in_tdata  <= $urandom;
      end

      cfg_out_tready <= !hold_responses && (take_random ? ($urandom_range(99) < take_percent) : 1'b1);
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
      else if (stale_armed && int'(corr_floor[23:0]) < stale_below)
        fail($sformatf("CORR_FLOOR took %08h, sent before the core reset", corr_floor));
      else if (int'(corr_floor[23:0]) <= last_corr)
        fail($sformatf("CORR_FLOOR took %08h again or out of order", corr_floor));
      last_corr = corr_floor[23:0];
    end
  end

  always @(norm_floor) begin
    if (norm_floor !== FLOOR_RESET && !$isunknown(norm_floor)) begin
      if (!norm_sent.exists(norm_floor))
        fail($sformatf("NORM_FLOOR took %08h, never sent", norm_floor));
      else if (stale_armed && int'(norm_floor[23:0]) < stale_below)
        fail($sformatf("NORM_FLOOR took %08h, sent before the core reset", norm_floor));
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
  int      fabric_edges     = 0;

  always @(posedge clk_fabric) begin
    last_fabric_edge = $realtime;
    fabric_edges++;
  end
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

  // With first_cycle the host starts in the first cycle after both
  // synchronized resets have ended, else three cycles of each clock later.
  task automatic wait_released(input bit first_cycle);
    wait (rst_core_n === 1'b1 && rst_fabric_n === 1'b1);
    if (first_cycle) begin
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
  // Packets waiting at a core reset
  // ------------------------------------------------------------------

  // Packet mix by choice: a write of one floor, a write of both, and four
  // reads of one word
  function automatic int packet_words(input int choice);
    return choice == 0 ? 2 : choice == 1 ? 3 : 1;
  endfunction

  function automatic void queue_choice(input int choice);
    case (choice)
      0:       queue_write_floor($urandom_range(1), 1);
      1:       queue_write_floor(0, 2);
      2:       queue_read(12'h00A, 2);
      3:       queue_read(12'h000, 13);
      4:       queue_read(12'h00A, 1);
      default: queue_read(12'h00B, 1);
    endcase
  endfunction

  // Words in the command FIFO, which are the last ones pushed
  function automatic int command_words;
    return 5'(dut.u_command_fifo.write_binary - dut.u_command_fifo.read_binary);
  endfunction

  // Packet starts not yet taken from the host
  function automatic int host_starts;
    int starts = host_in_packet ? -1 : 0;
    foreach (host_queue[index]) starts += host_queue[index][32];
    return starts;
  endfunction

  // The host holds cfg_out_tready low and sends packets of the mix until
  // the response FIFO is full and the command FIFO holds at least target
  // words. With overflow the host sends one packet at a time until one does
  // not fit, and then waits inside it. It sends nothing else until the
  // reset has ended, so no first beat is taken while rst_core_n is low. A
  // packet that starts in the last three core cycles of the reset, which
  // the interface lets be executed, therefore never occurs, and every
  // packet sent before the reset must vanish.
  task automatic fill_behind_responses(input int target, input bit overflow);
    int cycle;

    take_random    = 1'b0;
    hold_responses = 1'b1;
    for (cycle = 0; cycle < FILL_CYCLES; cycle++) begin
      int held;
      int choice;

      @(posedge clk_fabric);
      #0.01;
      held = command_words() + host_queue.size();
      if (dut.response_full === 1'b1 && host_starts() == 0 &&
          (host_queue.size() > 0 ? cfg_in_tready === 1'b0 : held >= target))
        break;
      if (held >= (overflow ? FIFO_DEPTH : target) || (overflow && host_queue.size() > 0)) continue;

      choice = $urandom_range(5);
      if (!overflow && packet_words(choice) > FIFO_DEPTH - held) choice = 4 + $urandom_range(1);
      queue_choice(choice);
    end

    if (cycle >= FILL_CYCLES)
      fail($sformatf("no full response FIFO with %0d command words after %0d fabric cycles", target, FILL_CYCLES));
  endtask

  int  queued_rounds   = 0;
  int  full_rounds     = 0;
  int  waiting_total   = 0;
  int  waiting_most    = 0;
  int  inside_rounds   = 0;
  int  after_total     = 0;
  real shortest_reset  = 1.0e9;
  real longest_reset   = 0.0;
  int  fall_edges      = 0;

  // Called just before rst_core_n falls
  function automatic void note_waiting(input real length);
    int whole = 0;
    bit open  = 1'b0;

    for (int index = pushed_commands.size() - command_words(); index < pushed_commands.size(); index++) begin
      if (pushed_commands[index][33]) open = 1'b1;
      if (open && pushed_commands[index][32]) begin
        whole++;
        open = 1'b0;
      end
    end

    if (host_starts() != 0) fail("a packet start waits at the host as the core reset comes");
    queued_rounds++;
    full_rounds    += dut.response_full === 1'b1;
    waiting_total  += whole;
    waiting_most    = whole > waiting_most ? whole : waiting_most;
    inside_rounds  += host_queue.size() > 0;
    shortest_reset  = length < shortest_reset ? length : shortest_reset;
    longest_reset   = length > longest_reset ? length : longest_reset;
    stale_below     = sequence_number;
    stale_armed     = 1'b1;
    held_seen       = 1'b0;
    fall_edges      = fabric_edges;
  endfunction

  // Reference of the registers that the mix reads, from the core reset on
  logic [31:0] corr_model;
  logic [31:0] norm_model;
  logic [32:0] expected[$];

  function automatic logic [31:0] model_read(input int address);
    case (address)
      12'h000: return ID_VALUE;
      12'h00A: return corr_model;
      12'h00B: return norm_model;
      default: return 32'd0;
    endcase
  endfunction

  // A packet of the mix, with its response from the reference
  function automatic void queue_expected(input int choice);
    int          first;
    logic [31:0] word;
    int          count;
    int          address;

    first = host_queue.size();
    queue_choice(choice);
    word    = host_queue[first][31:0];
    count   = word[23:16];
    address = word[11:0];

    if (word[31:28] == 4'd1) begin
      for (int index = 0; index < count; index++) begin
        if (address + index == 12'h00A) corr_model = host_queue[first + 1 + index][31:0];
        else                            norm_model = host_queue[first + 1 + index][31:0];
      end
      expected.push_back({1'b1, word});
    end else begin
      expected.push_back({1'b0, word});
      for (int index = 0; index < count; index++)
        expected.push_back({index == count - 1, model_read(address + index)});
    end
    after_total++;
  endfunction

  // After the reset the host takes the beat that it was offered and the
  // closing beat of its packet, if open. Every further beat must answer a
  // packet sent after the reset, exactly as the reference gives.
  task automatic queued_check(input string what);
    int start;
    int beats;

    #0.01;
    expected.delete();
    corr_model = FLOOR_RESET;
    norm_model = FLOOR_RESET;
    repeat ($urandom_range(1, 6)) queue_expected($urandom_range(5));
    queue_expected(1);
    queue_expected(2);

    // Responses held until the fabric side has seen the reset. Words from
    // the response FIFO can still be loaded in the first FALL_EDGES cycles
    // after the fall, and a host that takes beats then gets more of them.
    while (fabric_edges < fall_edges + FALL_EDGES) @(posedge clk_fabric);
    #0.01;
    if (offered ? !offered_beat[32] : packet_open) expected.push_front({1'b1, CLOSE_BEAT});
    if (offered) expected.push_front(offered_beat);

    start          = taken.size();
    hold_responses = 1'b0;
    for (int cycle = 0; cycle < QUIET_CYCLES; cycle++) begin
      @(posedge clk_fabric);
      if (taken.size() >= start + expected.size()) break;
    end
    repeat (QUIET_CYCLES / 8) @(posedge clk_fabric);
    #0.01;

    beats = taken.size() - start;
    for (int index = 0; index < expected.size() && index < beats; index++) begin
      if (taken[start + index] !== expected[index]) begin
        fail($sformatf("%s: beat %0d after the reset was %09h, the reference gives %09h", what, index,
                       taken[start + index], expected[index]));
        break;
      end
    end
    if (beats != expected.size())
      fail($sformatf("%s: %0d beats after the reset, the reference gives %0d", what, beats, expected.size()));
    if (corr_floor !== corr_model || norm_floor !== norm_model)
      fail($sformatf("%s: floors %08h %08h after the reset, the reference gives %08h %08h", what, corr_floor,
                     norm_floor, corr_model, norm_model));

    stale_armed = 1'b0;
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
    bit queued;

    if (!$value$plusargs("rounds=%d", rounds)) rounds = 200;
    if (!$value$plusargs("only_kind=%d", only_kind)) only_kind = -1;
    queued = $test$plusargs("queued");

    // Power-up, both resets low from time zero
    #(3 * FABRIC_PERIOD + 0.5);
    rst_fabric_n = 1'b1;
    #1.3;
    rst_core_n = 1'b1;
    wait_released($test$plusargs("first_cycle"));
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
      bit    queued_round;
      bit    overflow;

      kind = only_kind >= 0 ? only_kind : $urandom_range(KINDS - 1);
      kind_count[kind]++;
      queued_round = queued && kind == CORE_ALONE;

      // Traffic fills the FIFOs, then the reset comes at a random instant.
      // With +queued a core reset alone finds whole packets waiting.
      if (queued_round) begin
        stretch  = $urandom_range(1, 4068) / 1000.0;
        overflow = $urandom_range(2) == 0;
        fill_behind_responses(overflow ? FIFO_DEPTH : $urandom_range(6, FIFO_DEPTH), overflow);
        repeat ($urandom_range(0, 20)) @(posedge clk_fabric);
        #($urandom_range(0, 4068) / 1000.0);
      end else begin
        traffic_on   = 1'b1;
        stretch      = $urandom_range(1, 4068) / 1000.0;
        take_percent = $urandom_range(10, 100);
        repeat ($urandom_range(5, 60)) @(posedge clk_fabric);
        #($urandom_range(0, 4068) / 1000.0);
        traffic_on = 1'b0;
      end

      // Three to six, or three to 21, core cycles; a short core reset is
      // the three-cycle minimum plus up to a cycle
      core_length = CORE_PERIOD * (3 + $urandom_range(0, 3) * ($urandom_range(1) ? 1 : 6)) +
                    $urandom_range(0, 677) / 1000.0;
      if ($test$plusargs("short_core")) core_length = CORE_PERIOD * 3 + $urandom_range(0, 677) / 1000.0;
      if (queued_round) core_length = CORE_PERIOD * (3 + $urandom_range(0, 4)) + $urandom_range(0, 677) / 1000.0;
      fabric_length = FABRIC_PERIOD * (3 + $urandom_range(0, 3)) + $urandom_range(0, 4068) / 1000.0;
      gap           = $urandom_range(0, 20000) / 1000.0;

      both_out = 1'b0;
      case (kind)
        CORE_ALONE: begin
          what = $sformatf("core alone %0.3f ns%s", core_length, queued_round ? ", packets waiting" : "");
          if (queued_round) note_waiting(core_length / CORE_PERIOD);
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

      // A queued round starts the host in the first cycle at random too
      wait_released($test$plusargs("first_cycle") || (queued_round && $urandom_range(1)));
      both_out = 1'b1;
      if (queued_round) queued_check($sformatf("round %0d, %s", round, what));
      else              quiet_check($sformatf("round %0d, %s", round, what));

      if (errors != errors_before) $display("round %0d with errors: %s", round, what);
      errors_before = errors;
      if (errors > MAX_ERRORS) break;
    end

    #100;
    $display("rounds %0d, kinds %0d %0d %0d %0d %0d %0d, command words pushed %0d and matched %0d,",
             rounds, kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5],
             pushed_commands.size(), command_position);
    $display("response words pushed %0d, beats taken %0d, errors %0d", pushed_responses.size(), taken.size(), errors);
    if (queued) begin
      $display("queued rounds %0d, response FIFO full in %0d, whole packets waiting %0d and at most %0d,",
               queued_rounds, full_rounds, waiting_total, waiting_most);
      $display("host inside a packet in %0d, packets after the resets %0d, %0d before cfg_in_tready fell,",
               inside_rounds, after_total, early_starts);
      $display("core resets of %0.2f to %0.2f cycles", shortest_reset, longest_reset);
    end
    if (errors == 0) $display("STRESS PASS");
    else             $display("STRESS FAIL");
    $finish;
  end

endmodule
