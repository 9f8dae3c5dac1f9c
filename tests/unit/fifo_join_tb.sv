// Pair compaction and queue testbench

`timescale 1ns / 1ps

module fifo_join_tb
  import kmb_pkg::JOIN_LANES;
#(
  parameter int LANES = JOIN_LANES
);

  localparam int INDEX = 12;
  localparam int STAGE_BEATS = 3;
  localparam int DEPTH = 256;

  typedef struct packed {
    logic                   valid;
    logic [LANES-1:0]       hit;
    logic [LANES*INDEX-1:0] out_index;
    logic [LANES*INDEX-1:0] in_index;
    logic [4:0]             code;
    logic                   last;
  } state_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_TOGGLE,
    READY_HALF,
    READY_MOST,
    READY_BURST
  } ready_mode_t;

  typedef enum int {
    CHUNK_EMPTY,
    CHUNK_QUIET,
    CHUNK_SINGLE,
    CHUNK_SPARSE,
    CHUNK_RANDOM,
    CHUNK_DENSE,
    CHUNK_BURSTS
  } chunk_mode_t;

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic                   mt_valid;
  logic [LANES-1:0]       mt_hit;
  logic [LANES*INDEX-1:0] mt_out_index;
  logic [LANES*INDEX-1:0] mt_in_index;
  logic [4:0]             mt_code;
  logic                   mt_end;
  logic                   cp_hold;
  logic                   beat_valid;
  logic [255:0]           beat_data;
  logic                   fifo_hold;
  logic                   pair_valid;
  logic [255:0]           pair_data;
  logic                   pair_ready;
  logic [9:0]             stat_backlog;

  // Devices under test
  kmb_join_compact #(
    .LANES (LANES)
  ) u_compact (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mt_valid     (mt_valid),
    .mt_hit       (mt_hit),
    .mt_out_index (mt_out_index),
    .mt_in_index  (mt_in_index),
    .mt_code      (mt_code),
    .mt_end       (mt_end),
    .cp_hold      (cp_hold),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .fifo_hold    (fifo_hold)
  );

  kmb_join_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .fifo_hold    (fifo_hold),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_ready   (pair_ready),
    .stat_backlog (stat_backlog)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // Bench state
  int          errors;
  int          pipe_depth;
  ready_mode_t ready_mode;
  int          ready_run;
  state_t      states [$];
  state_t      pipe [6];
  logic        hold_seen;
  logic        window_run;
  int          chunks_made;
  int          chunks_done;
  int          remaining [int];
  int          expected [longint];
  longint      pairs_made;
  longint      pairs_seen;
  longint      beats_seen;
  logic        held_valid;
  logic [255:0] held_data;
  int          high_run;
  int          starved;
  int          starved_behind_end;
  logic [2:0]  recent_writes;
  int          max_compact;
  int          max_sram;
  int          max_backlog;
  int          hold_cycles;
  int          fifo_hold_cycles;
  int          ends_by_bypass;
  int          ends_by_sram;
  int          watch_chunk;
  logic        watch_open;
  int          watch_gaps;
  int          watch_beats;
  longint      cycle;
  int          resets;
  int          slots;

  function automatic longint pair_key(int chunk, logic [28:0] pair);
    return (longint'(chunk) << 32) | longint'(pair);
  endfunction

  function automatic void expect_pair(int chunk, logic [28:0] pair);
    longint key;
    key = pair_key(chunk, pair);
    if (expected.exists(key)) begin
      expected[key] = expected[key] + 1;
    end else begin
      expected[key] = 1;
    end
    remaining[chunk] = remaining[chunk] + 1;
    pairs_made++;
  endfunction

  // Build the window states of one chunk and the pairs they must give
  task automatic make_chunk(chunk_mode_t mode, int count, int gap);
    state_t     state;
    int         chunk;
    int         segment;
    logic [4:0] code;
    logic [3:0] tag;
    logic [11:0] out_index;
    logic [11:0] in_index;
    chunk = chunks_made;
    chunks_made++;
    remaining[chunk] = 0;
    tag = 4'(chunk);
    segment = 0;
    code = 5'(14 + $urandom_range(12));
    for (int g = 0; g < gap; g++) begin
      state = '0;
      states.push_back(state);
    end
    for (int n = 0; n < count; n++) begin
      // Change the offset every quarter of the chunk
      if (count >= 4 && n == (segment + 1) * count / 4) begin
        segment++;
        code = 5'($urandom_range(26));
        if (code == 5'd13) begin
          code = 5'd12;
        end
      end
      state = '0;
      state.valid = 1'b1;
      state.code = code;
      for (int i = 0; i < LANES; i++) begin
        case (mode)
          CHUNK_QUIET: state.hit[i] = 1'b0;
          CHUNK_SINGLE: state.hit[i] = (n == count / 2) && (i == int'($urandom_range(LANES - 1)));
          CHUNK_SPARSE: state.hit[i] = $urandom_range(9) == 0;
          CHUNK_RANDOM: state.hit[i] = $urandom_range(1) == 1;
          CHUNK_DENSE: state.hit[i] = 1'b1;
          default: state.hit[i] = ((n / 17) % 2 == 0) ? 1'b1 : ($urandom_range(3) == 0);
        endcase
        out_index = {tag, 8'($urandom)};
        in_index = {tag, 8'($urandom)};
        state.out_index[INDEX*i +: INDEX] = out_index;
        state.in_index[INDEX*i +: INDEX] = in_index;
        if (state.hit[i]) begin
          expect_pair(chunk, {code, in_index, out_index});
          expect_pair(chunk, {5'(26 - code), out_index, in_index});
        end
      end
      states.push_back(state);
      // Leave the window idle now and then
      if ((mode == CHUNK_SPARSE || mode == CHUNK_RANDOM) && $urandom_range(7) == 0) begin
        state = '0;
        states.push_back(state);
      end
    end
    // End with the last state or one cycle after it
    if (count > 0 && $urandom_range(1) == 1) begin
      states[states.size() - 1].last = 1'b1;
    end else begin
      state = '0;
      state.last = 1'b1;
      states.push_back(state);
    end
  endtask

  // Window and match model: stops one cycle after it sees cp_hold
  assign mt_valid = pipe[pipe_depth-1].valid;
  assign mt_hit = pipe[pipe_depth-1].hit;
  assign mt_out_index = pipe[pipe_depth-1].out_index;
  assign mt_in_index = pipe[pipe_depth-1].in_index;
  assign mt_code = pipe[pipe_depth-1].code;
  assign mt_end = pipe[pipe_depth-1].last;

  always @(posedge clk) begin
    state_t next_state;
    next_state = '0;
    hold_seen <= rst_n & cp_hold;
    if (!rst_n && !window_run) begin
      for (int i = 0; i < 6; i++) begin
        pipe[i] <= '0;
      end
    end else begin
      for (int i = 1; i < 6; i++) begin
        pipe[i] <= pipe[i-1];
      end
      if (!hold_seen && states.size() > 0) begin
        next_state = states.pop_front();
      end
      pipe[0] <= next_state;
    end
  end

  // Top side ready
  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: pair_ready <= 1'b1;
      READY_LOW: pair_ready <= 1'b0;
      READY_TOGGLE: pair_ready <= ~pair_ready;
      READY_HALF: pair_ready <= $urandom_range(1) == 1;
      READY_MOST: pair_ready <= $urandom_range(9) != 0;
      default: begin
        if (ready_run == 0) begin
          pair_ready <= ~pair_ready;
          ready_run <= $urandom_range(40);
        end else begin
          ready_run <= ready_run - 1;
        end
      end
    endcase
  end

  // Check one beat taken by the top
  task automatic take_beat(logic [255:0] beat);
    int          present;
    logic        end_flag;
    logic        gap_seen;
    logic [28:0] pair;
    longint      key;
    present = 0;
    gap_seen = 1'b0;
    end_flag = beat[30];
    beats_seen++;
    for (int s = 0; s < 8; s++) begin
      if (beat[32*s + 31]) begin
        $error("cycle %0d: slot %0d bit 31 set", cycle, s);
        errors++;
      end
      if (s > 0 && beat[32*s + 30]) begin
        $error("cycle %0d: slot %0d bit 30 set", cycle, s);
        errors++;
      end
      if (beat[32*s + 29]) begin
        if (gap_seen) begin
          $error("cycle %0d: slot %0d holds a pair after an empty slot", cycle, s);
          errors++;
        end
        present++;
        pair = beat[32*s +: 29];
        key = pair_key(chunks_done, pair);
        if (!expected.exists(key) || expected[key] == 0) begin
          $error("cycle %0d: pair %h is not owed by chunk %0d", cycle, pair, chunks_done);
          errors++;
        end else begin
          expected[key] = expected[key] - 1;
          remaining[chunks_done] = remaining[chunks_done] - 1;
          pairs_seen++;
        end
      end else begin
        gap_seen = 1'b1;
        if (beat[32*s +: 29] !== '0 || (s > 0 && beat[32*s + 30] !== 1'b0)) begin
          $error("cycle %0d: empty slot %0d is not zero", cycle, s);
          errors++;
        end
      end
    end
    if (!end_flag && present != 8) begin
      $error("cycle %0d: beat with %0d pairs is not an end record", cycle, present);
      errors++;
    end
    if (watch_open && chunks_done == watch_chunk) begin
      watch_beats++;
    end
    if (end_flag) begin
      if (chunks_done >= chunks_made) begin
        $error("cycle %0d: end record for a chunk never sent", cycle);
        errors++;
      end else if (remaining[chunks_done] != 0) begin
        $error("cycle %0d: end record of chunk %0d with %0d pairs still owed", cycle, chunks_done, remaining[chunks_done]);
        errors++;
      end
      if (watch_open && chunks_done == watch_chunk) begin
        watch_open = 1'b0;
      end
      chunks_done++;
    end
  endtask

  // Monitor the egress side and the internal limits
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (held_valid && !pair_valid) begin
        $error("cycle %0d: pair_valid dropped before the beat was taken", cycle);
        errors++;
      end
      if (held_valid && pair_data != held_data) begin
        $error("cycle %0d: pair_data changed before the beat was taken", cycle);
        errors++;
      end
      if (pair_valid && $isunknown(pair_data)) begin
        $error("cycle %0d: pair_data unknown while pair_valid is high", cycle);
        errors++;
      end
      if (pair_valid && pair_ready) begin
        take_beat(pair_data);
      end
      held_valid = pair_valid && !pair_ready;
      held_data = pair_data;

      // Rate: with pair_ready high, a waiting beat must be offered every cycle.
      // Writes take the SRAM port first, so a beat held back behind an end
      // record costs one read, and that gap is counted apart.
      high_run = pair_ready ? high_run + 1 : 0;
      recent_writes = {recent_writes[1:0], u_fifo.write};
      if (high_run > 4 && !pair_valid && u_fifo.sram_count != 0) begin
        if (recent_writes != '0) begin
          starved_behind_end++;
        end else begin
          $error("cycle %0d: SRAM holds %0d beats but none is offered", cycle, u_fifo.sram_count);
          errors++;
          starved++;
        end
      end
      if (watch_open && chunks_done == watch_chunk && watch_beats > 0 && !pair_valid) begin
        watch_gaps++;
      end

      // Limits of the compaction buffer and the queue
      if (4 * int'(u_compact.full_beats) + int'(u_compact.write_slot[1:0]) > slots) begin
        $error("cycle %0d: compaction buffer overrun", cycle);
        errors++;
      end
      if (int'(u_fifo.stage_count) > STAGE_BEATS || int'(u_fifo.sram_count) > DEPTH) begin
        $error("cycle %0d: queue overrun", cycle);
        errors++;
      end
      if (int'(stat_backlog) != int'(u_fifo.sram_count) + int'(u_fifo.read_pending) + int'(u_fifo.stage_count)) begin
        $error("cycle %0d: stat_backlog %0d does not match the queue", cycle, stat_backlog);
        errors++;
      end
      if (beat_valid && u_fifo.bypass && beat_data[30]) begin
        ends_by_bypass++;
      end
      if (beat_valid && u_fifo.write && beat_data[30]) begin
        ends_by_sram++;
      end
      max_compact = (4 * int'(u_compact.full_beats) > max_compact) ? 4 * int'(u_compact.full_beats) : max_compact;
      max_sram = (int'(u_fifo.sram_count) > max_sram) ? int'(u_fifo.sram_count) : max_sram;
      max_backlog = (int'(stat_backlog) > max_backlog) ? int'(stat_backlog) : max_backlog;
      hold_cycles += int'(cp_hold);
      fifo_hold_cycles += int'(fifo_hold);
    end
  end

  // Wait until every chunk made so far has left
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((chunks_done < chunks_made || states.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (chunks_done < chunks_made) begin
      $error("timeout: %0d of %0d chunks left after %0d cycles", chunks_done, chunks_made, waited);
      errors++;
    end
  endtask

  // Check the outputs while the logic is in reset
  task automatic check_in_reset(string name);
    if ($isunknown({cp_hold, beat_valid, fifo_hold, pair_valid, stat_backlog})) begin
      $error("%s: control output unknown in reset", name);
      errors++;
    end
    if (cp_hold || beat_valid || fifo_hold || pair_valid || stat_backlog != 0) begin
      $error("%s: control output not cleared by reset", name);
      errors++;
    end
  endtask

  // Reset in mid-traffic, then start a chunk whose first state meets the
  // first cycle after the reset
  task automatic core_reset(int cycles, chunk_mode_t mode, int count);
    @(negedge clk);
    rst_n = 1'b0;
    window_run = 1'b0;
    states.delete();
    repeat (cycles) @(negedge clk);
    check_in_reset("reset in mid-traffic");
    chunks_done = chunks_made;
    held_valid = 1'b0;
    window_run = 1'b1;
    make_chunk(mode, count, 0);
    repeat (pipe_depth) @(negedge clk);
    rst_n = 1'b1;
    resets++;
  endtask

  task automatic report(string name);
    $display("%s: cycle %0d, %0d chunks, %0d pairs out of %0d, %0d beats, errors %0d", name, cycle, chunks_done, pairs_seen, pairs_made, beats_seen, errors);
  endtask

  initial begin
    chunk_mode_t mode;
    int          seed_runs;
    errors = 0;
    cycle = 0;
    chunks_made = 0;
    chunks_done = 0;
    pairs_made = 0;
    pairs_seen = 0;
    beats_seen = 0;
    held_valid = 1'b0;
    high_run = 0;
    starved = 0;
    starved_behind_end = 0;
    recent_writes = '0;
    max_compact = 0;
    max_sram = 0;
    max_backlog = 0;
    hold_cycles = 0;
    fifo_hold_cycles = 0;
    ends_by_bypass = 0;
    ends_by_sram = 0;
    watch_open = 1'b0;
    watch_gaps = 0;
    watch_beats = 0;
    watch_chunk = -1;
    ready_run = 0;
    resets = 0;
    slots = 4 * $bits(u_compact.read_select);
    window_run = 1'b0;
    pair_ready = 1'b0;
    scan_en = 1'b0;
    if (!$value$plusargs("pipe=%d", pipe_depth)) begin
      pipe_depth = 3;
    end
    if (pipe_depth < 1 || pipe_depth > 6) begin
      $fatal(1, "pipe must be 1 to 6");
    end
    if (!$value$plusargs("runs=%d", seed_runs)) begin
      seed_runs = 60;
    end
    $display("fifo_join_tb: %0d lanes, window to mt_* in %0d registers", LANES, pipe_depth);
    ready_mode = READY_HIGH;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    check_in_reset("first reset");
    rst_n = 1'b1;
    @(posedge clk);

    // Chunks without pairs
    make_chunk(CHUNK_EMPTY, 0, 0);
    make_chunk(CHUNK_QUIET, 20, 3);
    make_chunk(CHUNK_QUIET, 1, 0);
    make_chunk(CHUNK_SINGLE, 9, 2);
    make_chunk(CHUNK_EMPTY, 0, 0);
    drain(2000);
    report("chunks without pairs");

    // Full rate: 24 pairs every cycle, pair_ready held high
    watch_chunk = chunks_made;
    watch_open = 1'b1;
    make_chunk(CHUNK_DENSE, 300, 0);
    drain(5000);
    $display("full rate: %0d beats of one chunk, %0d cycles without a beat between its first beat and its end record", watch_beats, watch_gaps);
    if (watch_gaps != 0 || watch_beats != 300 * 2 * LANES / 8 + 1) begin
      $error("full rate not reached");
      errors++;
    end
    report("full rate");

    // Fill the SRAM with pair_ready low, then drain at full rate
    ready_mode = READY_LOW;
    make_chunk(CHUNK_DENSE, 150, 0);
    make_chunk(CHUNK_RANDOM, 40, 5);
    repeat (900) @(posedge clk);
    if (max_sram < DEPTH - 1) begin
      $error("SRAM never filled: %0d beats", max_sram);
      errors++;
    end
    ready_mode = READY_HIGH;
    drain(5000);
    report("SRAM filled and drained");

    // pair_ready toggling every cycle, in both phases
    ready_mode = READY_TOGGLE;
    for (int k = 0; k < 6; k++) begin
      make_chunk(chunk_mode_t'($urandom_range(CHUNK_BURSTS)), $urandom_range(200), $urandom_range(30));
    end
    drain(20000);
    @(posedge clk);
    for (int k = 0; k < 6; k++) begin
      make_chunk(chunk_mode_t'($urandom_range(CHUNK_BURSTS)), $urandom_range(200), $urandom_range(30));
    end
    drain(20000);
    report("pair_ready toggling");

    // Back-to-back chunks without a gap
    ready_mode = READY_MOST;
    for (int k = 0; k < 10; k++) begin
      make_chunk(chunk_mode_t'($urandom_range(CHUNK_BURSTS)), $urandom_range(60), 0);
    end
    drain(20000);
    report("back-to-back chunks");

    // Random chunks under random pair_ready
    for (int k = 0; k < seed_runs; k++) begin
      ready_mode = ready_mode_t'($urandom_range(READY_BURST));
      if (ready_mode == READY_LOW) begin
        ready_mode = READY_BURST;
      end
      mode = chunk_mode_t'($urandom_range(CHUNK_BURSTS));
      make_chunk(mode, $urandom_range(400), $urandom_range(40));
      if ($urandom_range(3) == 0) begin
        drain(40000);
      end
    end
    ready_mode = READY_HALF;
    drain(100000);
    report("random chunks");

    // Long stall with back-to-back chunks behind it
    ready_mode = READY_LOW;
    for (int k = 0; k < 8; k++) begin
      make_chunk(chunk_mode_t'($urandom_range(CHUNK_BURSTS)), $urandom_range(150), $urandom_range(3));
    end
    repeat (1500) @(posedge clk);
    ready_mode = READY_BURST;
    drain(60000);
    report("stall with chunks queued");

    // Reset in mid-traffic, once with the SRAM filling and once at full rate
    ready_mode = READY_LOW;
    make_chunk(CHUNK_DENSE, 120, 0);
    repeat (200) @(posedge clk);
    core_reset(3, CHUNK_RANDOM, 60);
    ready_mode = READY_HALF;
    drain(20000);
    ready_mode = READY_HIGH;
    make_chunk(CHUNK_BURSTS, 200, 0);
    repeat (40) @(posedge clk);
    core_reset(1, CHUNK_DENSE, 30);
    make_chunk(CHUNK_EMPTY, 0, 0);
    drain(20000);
    report("reset in mid-traffic");

    repeat (20) @(posedge clk);
    if (pair_valid || stat_backlog != 0 || beat_valid) begin
      $error("queue not empty at the end");
      errors++;
    end
    $display("coverage: compaction peak %0d couples of %0d, SRAM peak %0d beats, backlog peak %0d", max_compact, slots, max_sram, max_backlog);
    $display("coverage: cp_hold high %0d cycles, fifo_hold high %0d cycles", hold_cycles, fifo_hold_cycles);
    $display("coverage: end records %0d by bypass, %0d through the SRAM", ends_by_bypass, ends_by_sram);
    $display("rate: %0d starved cycles, %0d cycles without a beat after a write", starved, starved_behind_end);
    // An end record written to the SRAM costs at most a few reads, since
    // fifo_hold keeps the next chunk out while it waits there
    if (starved_behind_end > 3 * ends_by_sram) begin
      $error("%0d cycles without a beat after writes, for %0d end records through the SRAM", starved_behind_end, ends_by_sram);
      errors++;
    end
    if (ends_by_bypass == 0 || ends_by_sram == 0 || hold_cycles == 0 || resets != 2) begin
      $error("a case was not reached");
      errors++;
    end
    if (errors == 0 && chunks_done == chunks_made) begin
      $display("PASS fifo_join_tb: %0d chunks, %0d pairs, %0d beats", chunks_done, pairs_seen, beats_seen);
    end else begin
      $display("FAIL fifo_join_tb: %0d errors", errors);
      $fatal(1, "fifo_join_tb failed");
    end
    $finish;
  end

endmodule
