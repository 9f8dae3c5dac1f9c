// Pair compaction testbench at its hold limit

`timescale 1ns / 1ps

module join_compact_tb;

  localparam int LANES = kmb_pkg::JOIN_LANES;
  localparam int INDEX = 12;

  // Hits reach compaction four registers after the window. The window stops
  // one cycle after cp_hold, so hits still arrive in the four cycles after
  // the first cycle of cp_hold, which is the most that compaction allows for.
  localparam int PIPE = 4;

  typedef struct packed {
    logic                   valid;
    logic [LANES-1:0]       hit;
    logic [LANES*INDEX-1:0] out_index;
    logic [LANES*INDEX-1:0] in_index;
    logic [4:0]             code;
    logic                   last;
  } state_t;

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic                   cp_hold;
  logic                   beat_valid;
  logic [255:0]           beat_data;
  logic                   fifo_hold;

  state_t                 pipe [PIPE];
  state_t                 states [$];
  logic                   hold_seen;

  kmb_join_compact #(
    .LANES (LANES)
  ) u_compact (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mt_valid     (pipe[PIPE-1].valid),
    .mt_hit       (pipe[PIPE-1].hit),
    .mt_out_index (pipe[PIPE-1].out_index),
    .mt_in_index  (pipe[PIPE-1].in_index),
    .mt_code      (pipe[PIPE-1].code),
    .mt_end       (pipe[PIPE-1].last),
    .cp_hold      (cp_hold),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .fifo_hold    (fifo_hold)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  int     errors;
  int     chunks_made;
  int     chunks_done;
  int     remaining [int];
  int     expected [longint];
  longint pairs_made;
  longint pairs_seen;
  int     slots;
  int     peak;
  logic   written [];
  int     unwritten;

  function automatic longint pair_key(int chunk, logic [28:0] pair);
    return (longint'(chunk) << 32) | longint'(pair);
  endfunction

  function automatic void expect_pair(int chunk, logic [28:0] pair);
    longint key;
    key = pair_key(chunk, pair);
    expected[key] = expected.exists(key) ? expected[key] + 1 : 1;
    remaining[chunk] = remaining[chunk] + 1;
    pairs_made++;
  endfunction

  // Queue the window states of one chunk, with hit_least to LANES hits a state
  task automatic make_chunk(int count, int hit_least);
    state_t      state;
    int          chunk;
    int          hits;
    logic [4:0]  code;
    logic [11:0] out_index;
    logic [11:0] in_index;
    chunk = chunks_made;
    chunks_made++;
    remaining[chunk] = 0;
    code = 5'(14 + $urandom_range(12));
    for (int n = 0; n < count; n++) begin
      state = '0;
      state.valid = 1'b1;
      state.code = code;
      hits = $urandom_range(LANES, hit_least);
      for (int i = 0; i < LANES; i++) begin
        state.hit[i] = i < hits;
        out_index = 12'($urandom);
        in_index = 12'($urandom);
        state.out_index[INDEX*i +: INDEX] = out_index;
        state.in_index[INDEX*i +: INDEX] = in_index;
        if (state.hit[i]) begin
          expect_pair(chunk, {code, in_index, out_index});
          expect_pair(chunk, {5'(26 - code), out_index, in_index});
        end
      end
      state.last = n == count - 1;
      states.push_back(state);
    end
    if (count == 0) begin
      state = '0;
      state.last = 1'b1;
      states.push_back(state);
    end
  endtask

  // Window and match model
  always @(posedge clk) begin
    hold_seen <= rst_n & cp_hold;
    if (!rst_n) begin
      for (int i = 0; i < PIPE; i++) begin
        pipe[i] <= '0;
      end
    end else begin
      for (int i = 1; i < PIPE; i++) begin
        pipe[i] <= pipe[i-1];
      end
      pipe[0] <= (!hold_seen && states.size() > 0) ? states.pop_front() : state_t'('0);
    end
  end

  // Check every beat that compaction sends
  always @(posedge clk) begin
    if (rst_n) begin
      if (4 * int'(u_compact.full_beats) + int'(u_compact.write_slot[1:0]) > slots) begin
        $error("compaction buffer overrun");
        errors++;
      end
      peak = (4 * int'(u_compact.full_beats) > peak) ? 4 * int'(u_compact.full_beats) : peak;

      // A beat that is sent must show only couples written since the reset
      if (u_compact.send) begin
        for (int b = 0; b < slots / 4; b++) begin
          for (int q = 0; q < 4; q++) begin
            if (u_compact.read_select[b] && 3'(q) < u_compact.read_count && !written[4*b + q]) begin
              $error("beat %0d sends slot %0d, which has not been written since the reset", b, 4*b + q);
              errors++;
              unwritten++;
            end
          end
        end
      end
      for (int f = 0; f < slots; f++) begin
        written[f] = written[f] | u_compact.slot_enable[f];
      end
      if (beat_valid) begin
        take_beat(beat_data);
      end
    end
  end

  task automatic take_beat(logic [255:0] beat);
    logic [28:0] pair;
    longint      key;
    for (int s = 0; s < 8; s++) begin
      if (beat[32*s + 29]) begin
        pair = beat[32*s +: 29];
        key = pair_key(chunks_done, pair);
        if (!expected.exists(key) || expected[key] == 0) begin
          $error("pair %h is not owed by chunk %0d", pair, chunks_done);
          errors++;
        end else begin
          expected[key] = expected[key] - 1;
          remaining[chunks_done] = remaining[chunks_done] - 1;
          pairs_seen++;
        end
      end
    end
    if (beat[30]) begin
      if (remaining[chunks_done] != 0) begin
        $error("end of chunk %0d with %0d pairs missing", chunks_done, remaining[chunks_done]);
        errors++;
      end
      chunks_done++;
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((chunks_done < chunks_made || states.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (chunks_done < chunks_made) begin
      $error("%0d of %0d chunks left after %0d cycles", chunks_made - chunks_done, chunks_made, waited);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    chunks_made = 0;
    chunks_done = 0;
    pairs_made = 0;
    pairs_seen = 0;
    peak = 0;
    slots = 4 * $bits(u_compact.read_select);
    written = new[slots];
    foreach (written[f]) begin
      written[f] = 1'b0;
    end
    scan_en = 1'b0;
    fifo_hold = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Fill the buffer to its hold while the queue holds every beat back,
    // from a new write position each round, then let it drain
    for (int round = 0; round < 150; round++) begin
      make_chunk(round % 11, 1);
      drain(400);
      fifo_hold = 1'b1;
      make_chunk(2 + round % 9, LANES);
      make_chunk(30, LANES);
      repeat (40) @(negedge clk);
      fifo_hold = 1'b0;
      drain(2000);
    end

    $display("join_compact_tb: %0d chunks, %0d of %0d pairs, buffer peak %0d of %0d slots, errors %0d",
             chunks_done, pairs_seen, pairs_made, peak, slots, errors);
    if (errors == 0 && pairs_seen == pairs_made) begin
      $display("PASS join_compact_tb");
    end else begin
      $display("FAIL join_compact_tb: %0d errors", errors);
      $fatal(1, "join_compact_tb failed");
    end
    $finish;
  end

endmodule
