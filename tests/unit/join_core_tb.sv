// Join core unit bench

module join_core_tb;

  import kmb_pkg::*;
  import kmb_join_pkg::*;

  localparam int LANES = JOIN_LANES;
  localparam int INFINITY = 1 << 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] part_index = 2'd0;
  logic bcast_valid = 1'b0;
  logic bcast_last = 1'b0;
  logic [LENGTH_BITS-1:0] bcast_length = '0;
  logic [ROW_BITS-1:0] bcast_row = '0;
  logic cp_hold = 1'b0;

  logic stream_ce;
  logic [7:0] stream_address;
  logic [ROW_BITS-1:0] stream_rdata;
  logic list_ce;
  logic [7:0] list_address;
  logic [ROW_BITS-1:0] list_rdata;
  logic chunk_ready;
  logic [LENGTH_BITS-1:0] chunk_length;
  logic clear;
  logic run;
  logic [CODE_BITS-1:0] code;
  logic [OFFSET_BITS-1:0] delta;
  logic [1:0] dx;
  logic [1:0] dy;
  logic [1:0] dz;
  logic join_done;
  logic stream_room;
  logic stream_row_valid;
  logic [ROW_ENTRIES*STREAM_BITS-1:0] stream_row;
  logic list_room;
  logic list_row_valid;
  logic [ROW_ENTRIES*LIST_BITS-1:0] list_row;
  logic [LANES*STREAM_BITS-1:0] stream_window;
  logic [LANES*LIST_BITS-1:0] list_window;
  logic state_valid;
  logic finished;
  logic mt_valid;
  logic [LANES-1:0] mt_hit;
  logic [LANES*INDEX_BITS-1:0] mt_out_index;
  logic [LANES*INDEX_BITS-1:0] mt_in_index;
  logic [CODE_BITS-1:0] mt_code;
  logic mt_end;

  always #5 clk = ~clk;

  // Units under test, wired as in the partition
  kmb_join_list u_list (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .bcast_valid (bcast_valid), .bcast_last (bcast_last), .bcast_length (bcast_length), .bcast_row (bcast_row),
    .stream_ce (stream_ce), .stream_address (stream_address), .stream_rdata (stream_rdata),
    .list_ce (list_ce), .list_address (list_address), .list_rdata (list_rdata),
    .chunk_ready (chunk_ready), .chunk_length (chunk_length)
  );

  kmb_join_ctrl u_ctrl (
    .clk (clk), .rst_n (rst_n), .part_index (part_index),
    .chunk_ready (chunk_ready), .chunk_length (chunk_length), .finished (finished), .cp_hold (cp_hold),
    .clear (clear), .run (run), .code (code), .delta (delta), .dx (dx), .dy (dy), .dz (dz),
    .join_done (join_done)
  );

  kmb_join_stream #(.SHIFT (1'b1)) u_stream (
    .clk (clk), .rst_n (rst_n), .clear (clear), .run (run), .length (chunk_length),
    .delta (delta), .dx (dx), .dy (dy), .dz (dz), .room (stream_room),
    .ce (stream_ce), .address (stream_address), .rdata (stream_rdata),
    .row_valid (stream_row_valid), .row (stream_row)
  );

  kmb_join_stream #(.SHIFT (1'b0)) u_list_reader (
    .clk (clk), .rst_n (rst_n), .clear (clear), .run (run), .length (chunk_length),
    .delta ('0), .dx ('0), .dy ('0), .dz ('0), .room (list_room),
    .ce (list_ce), .address (list_address), .rdata (list_rdata),
    .row_valid (list_row_valid), .row (list_row)
  );

  kmb_join_window #(.LANES (LANES)) u_window (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .clear (clear), .run (run), .cp_hold (cp_hold),
    .stream_row_valid (stream_row_valid), .stream_row (stream_row), .stream_room (stream_room),
    .list_row_valid (list_row_valid), .list_row (list_row), .list_room (list_room),
    .stream_window (stream_window), .list_window (list_window),
    .state_valid (state_valid), .finished (finished)
  );

  kmb_join_match #(.LANES (LANES)) u_match (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .stream_window (stream_window), .list_window (list_window), .state_valid (state_valid),
    .code (code), .chunk_end (join_done),
    .mt_valid (mt_valid), .mt_hit (mt_hit), .mt_out_index (mt_out_index), .mt_in_index (mt_in_index),
    .mt_code (mt_code), .mt_end (mt_end)
  );

  // Chunk under test, sorted by key then index
  int count;
  int keys [$];
  int indexes [$];
  bit revision_b;
  int errors = 0;
  int hold_percent;
  int expected [$];
  int received [$];
  int end_pulses = 0;
  int done_pulses = 0;
  int total_pairs = 0;
  int total_states = 0;
  longint join_cycles = 0;
  longint bound_cycles = 0;

  `include "join_model.svh"

  // Broadcast the chunk as rows of twelve, filling unused places with stale data
  task automatic broadcast();
    int rows;
    rows = (count == 0) ? 1 : (count + ROW_ENTRIES - 1) / ROW_ENTRIES;
    for (int r = 0; r < rows; r++) begin
      while ($urandom_range(0, 7) == 0) begin
        @(negedge clk);
        bcast_valid <= 1'b0;
        bcast_row <= {ROW_BITS/32{$urandom()}};
      end
      @(negedge clk);
      bcast_valid <= 1'b1;
      bcast_last <= (r == rows - 1);
      bcast_length <= LENGTH_BITS'(count);
      for (int e = 0; e < ROW_ENTRIES; e++) begin
        int k;
        k = r * ROW_ENTRIES + e;
        if (k < count) begin
          bcast_row[32*e +: 32] <= (keys[k] << 12) | indexes[k];
        end else begin
          bcast_row[32*e +: 32] <= $urandom();
        end
      end
    end
    @(negedge clk);
    bcast_valid <= 1'b0;
    bcast_last <= 1'b0;
    bcast_row <= {ROW_BITS/32{$urandom()}};
  endtask

  // Collect results and hold the window at random, away from the rising edge
  always @(negedge clk) begin
    if (rst_n) begin
      cp_hold <= ($urandom_range(0, 99) < hold_percent);
      if ($isunknown({mt_valid, mt_hit, mt_end, join_done})) begin
        $error("unknown match or done output");
        errors++;
      end
      if (mt_valid && $isunknown({mt_code, mt_in_index, mt_out_index})) begin
        $error("unknown match result");
        errors++;
      end
      if (mt_valid) begin
        for (int i = 0; i < LANES; i++) begin
          if (mt_hit[i]) begin
            received.push_back(pair_word(mt_code, mt_in_index[INDEX_BITS*i +: INDEX_BITS], mt_out_index[INDEX_BITS*i +: INDEX_BITS]));
          end
        end
      end
      if (mt_end) begin
        end_pulses++;
      end
      if (join_done) begin
        done_pulses++;
      end
      if (state_valid) begin
        total_states++;
      end
    end
  end

  // Flag a state that is matched twice: a held window must not present a new state
  logic hold_at_edge = 1'b0;

  always @(posedge clk) begin
    hold_at_edge <= cp_hold;
  end

  always @(negedge clk) begin
    if (rst_n && state_valid && hold_at_edge) begin
      $error("state matched while the window was held");
      errors++;
    end
  end

  // Run one chunk and compare the pairs with the walk
  task automatic run_chunk(int number, int shape, int length, bit repeats, int part);
    int first_code;
    int last_code;
    int codes;
    int done_before;
    int end_before;
    longint start_cycle;
    longint cycle;
    part_index <= 2'(part);
    make_chunk(shape, length, repeats);
    expected.delete();
    received.delete();
    first_code = (part == 0) ? 14 : ((part == 1) ? 18 : ((part == 2) ? 21 : 24));
    codes = (part == 0) ? 4 : 3;
    for (int c = first_code; c < first_code + codes; c++) begin
      if (count > 0) begin
        walk(c);
      end
    end
    done_before = done_pulses;
    end_before = end_pulses;
    broadcast();
    start_cycle = $time / 10;
    cycle = 0;
    while (done_pulses == done_before && cycle < 40000) begin
      @(negedge clk);
      cycle++;
    end
    repeat (4) @(negedge clk);
    join_cycles += cycle;
    bound_cycles += codes * (2 * count / LANES + 8);
    expected.sort();
    received.sort();
    if (done_pulses != done_before + 1 || end_pulses != end_before + 1) begin
      $error("chunk %0d: %0d done and %0d end pulses, expected one each", number, done_pulses - done_before, end_pulses - end_before);
      errors++;
    end
    if (expected != received) begin
      $error("chunk %0d (shape %0d, %0d voxels, part %0d, repeats %0d): %0d pairs expected, %0d received",
             number, shape, count, part, repeats, expected.size(), received.size());
      errors++;
      foreach (expected[k]) begin
        if (!(expected[k] inside {received})) begin
          $display("  missing pair code %0d in %0d out %0d", expected[k] >> 24, (expected[k] >> 12) & 4095, expected[k] & 4095);
        end
      end
      foreach (received[k]) begin
        if (!(received[k] inside {expected})) begin
          $display("  extra pair code %0d in %0d out %0d", received[k] >> 24, (received[k] >> 12) & 4095, received[k] & 4095);
        end
      end
    end
    for (int k = 1; k < received.size(); k++) begin
      if (received[k] == received[k-1] && !repeats) begin
        $error("chunk %0d: pair %h received twice", number, received[k]);
        errors++;
        break;
      end
    end
    // Without holds, each offset must finish within 2n/W steps plus its start and end
    if (hold_percent == 0 && cycle > codes * (2 * count / ((LANES < ROW_ENTRIES) ? LANES : ROW_ENTRIES) + 12)) begin
      $error("chunk %0d: %0d cycles exceed the step bound", number, cycle);
      errors++;
    end
    total_pairs += received.size();
    $display("chunk %0d: shape %0d, %0d voxels, part %0d, repeats %0d, hold %0d%%, %0d pairs, %0d cycles",
             number, shape, count, part, repeats, hold_percent, received.size(), cycle);
  endtask

  initial begin
    int chunks;
    int seed_shape;
    if (!$value$plusargs("chunks=%d", chunks)) begin
      chunks = 40;
    end
    revision_b = 1'b0;
    if ($test$plusargs("revision_b")) begin
      revision_b = 1'b1;
    end
    hold_percent = 0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // Fixed cases: empty, one voxel, short chunks right after a full one
    run_chunk(0, 0, 0, 1'b0, 0);
    run_chunk(1, 1, 1, 1'b0, 1);
    run_chunk(2, 2, 3072, 1'b0, 2);
    run_chunk(3, 1, 5, 1'b0, 3);
    run_chunk(4, 2, 3072, 1'b0, 0);
    run_chunk(5, 1, 13, 1'b0, 1);
    run_chunk(6, 1, 3071, 1'b0, 2);
    run_chunk(7, 3, 700, 1'b0, 0);
    run_chunk(8, 4, 1500, 1'b0, 1);
    run_chunk(9, 3, 700, 1'b0, 3);
    run_chunk(10, 4, 1500, 1'b0, 2);

    // Random chunks, with and without repeats, under random holds
    for (int n = 11; n < chunks; n++) begin
      int length;
      seed_shape = $urandom_range(0, 5);
      length = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 40) : $urandom_range(1, 3072);
      hold_percent = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(10, 70);
      run_chunk(n, seed_shape, length, ($urandom_range(0, 3) == 0), n % 4);
    end

    $display("%0d pairs, %0d states, %0d join cycles against a bound of %0d", total_pairs, total_states, join_cycles, bound_cycles);
    if (errors == 0) begin
      $display("PASS join_core_tb lanes %0d revision %s", LANES, revision_b ? "B" : "A");
    end else begin
      $display("FAIL join_core_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
