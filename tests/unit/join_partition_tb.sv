// Join partition unit bench

module join_partition_tb;

  import kmb_pkg::*;

  localparam int LANES = JOIN_LANES;
  localparam int INFINITY = 1 << 24;
  localparam int MAX_CHUNKS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] part_index = 2'd0;
  logic bcast_valid = 1'b0;
  logic bcast_last = 1'b0;
  logic [LENGTH_BITS-1:0] bcast_length = '0;
  logic [ROW_BITS-1:0] bcast_row = '0;
  logic pair_valid;
  logic pair_ready = 1'b0;
  logic [BEAT_BITS-1:0] pair_data;
  logic stat_join_done;
  logic [BACKLOG_BITS-1:0] stat_backlog;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  kmb_join u_join (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .part_index     (part_index),
    .bcast_valid    (bcast_valid),
    .bcast_last     (bcast_last),
    .bcast_length   (bcast_length),
    .bcast_row      (bcast_row),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_data      (pair_data),
    .stat_join_done (stat_join_done),
    .stat_backlog   (stat_backlog),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int count;
  int keys [$];
  int indexes [$];
  bit revision_b = 1'b0;
  int expected [$];
  int chunk_pairs [MAX_CHUNKS][$];
  int chunk_sent = 0;
  int chunk_out = 0;
  int errors = 0;
  int ready_percent = 100;
  int done_pulses = 0;
  int beats = 0;
  int total_pairs = 0;

  `include "join_model.svh"

  // Broadcast the chunk as rows of twelve, filling unused places with stale data
  task automatic broadcast();
    int rows;
    rows = (count == 0) ? 1 : (count + ROW_ENTRIES - 1) / ROW_ENTRIES;
    for (int r = 0; r < rows; r++) begin
      @(negedge clk);
      bcast_valid <= 1'b1;
      bcast_last <= (r == rows - 1);
      bcast_length <= LENGTH_BITS'(count);
      for (int e = 0; e < ROW_ENTRIES; e++) begin
        int k;
        k = r * ROW_ENTRIES + e;
        bcast_row[32*e +: 32] <= (k < count) ? ((keys[k] << 12) | indexes[k]) : $urandom();
      end
    end
    @(negedge clk);
    bcast_valid <= 1'b0;
    bcast_last <= 1'b0;
  endtask

  // Take beats and check them against the chunk they belong to; the ready
  // set here is the one that the next rising edge sees
  always @(negedge clk) begin
    logic ready;
    ready = ($urandom_range(0, 99) < ready_percent);
    pair_ready <= ready;
    if (rst_n) begin
      if ($isunknown({pair_valid, stat_join_done})) begin
        $error("unknown control output");
        errors++;
      end
      if (stat_join_done) begin
        done_pulses++;
      end
      if (pair_valid && ready) begin
        beats++;
        for (int s = 0; s < BEAT_PAIRS; s++) begin
          logic [31:0] slot;
          slot = pair_data[32*s +: 32];
          if (slot[29]) begin
            int found;
            found = -1;
            foreach (chunk_pairs[chunk_out][k]) begin
              if (chunk_pairs[chunk_out][k] == int'(slot[28:0])) begin
                found = k;
                break;
              end
            end
            if (found < 0) begin
              $error("chunk %0d: unexpected pair code %0d in %0d out %0d", chunk_out, slot[28:24], slot[23:12], slot[11:0]);
              errors++;
            end else begin
              chunk_pairs[chunk_out].delete(found);
              total_pairs++;
            end
          end
        end
        if (pair_data[30]) begin
          if (chunk_pairs[chunk_out].size() != 0) begin
            $error("chunk %0d: end record with %0d pairs missing", chunk_out, chunk_pairs[chunk_out].size());
            errors++;
          end
          chunk_out++;
        end
      end
    end
  end

  // Broadcast one chunk once the partition is free, with the pairs of both signs expected
  task automatic send_chunk(int shape, int length, int part);
    int first_code;
    int codes;
    int done_before;
    part_index <= 2'(part);
    make_chunk(shape, length, 1'b0);
    expected.delete();
    first_code = (part == 0) ? 14 : ((part == 1) ? 18 : ((part == 2) ? 21 : 24));
    codes = (part == 0) ? 4 : 3;
    for (int c = first_code; c < first_code + codes; c++) begin
      if (count > 0) begin
        walk(c);
      end
    end
    foreach (expected[k]) begin
      int c;
      int in_index;
      int out_index;
      c = expected[k] >> 24;
      in_index = (expected[k] >> 12) & 4095;
      out_index = expected[k] & 4095;
      chunk_pairs[chunk_sent].push_back(expected[k]);
      chunk_pairs[chunk_sent].push_back(pair_word(26 - c, out_index, in_index));
    end
    $display("chunk %0d: shape %0d, %0d voxels, part %0d, %0d pairs expected, ready %0d%%",
             chunk_sent, shape, count, part, chunk_pairs[chunk_sent].size(), ready_percent);
    chunk_sent++;
    done_before = done_pulses;
    broadcast();
    while (done_pulses == done_before) begin
      @(negedge clk);
    end
  endtask

  initial begin
    int chunks;
    int cycle;
    if (!$value$plusargs("chunks=%d", chunks)) begin
      chunks = 16;
    end
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // Empty, dense and short chunks back to back, under random back-pressure
    send_chunk(0, 0, 0);
    send_chunk(1, 1024, 0);
    send_chunk(1, 5, 1);
    send_chunk(3, 700, 2);
    send_chunk(0, 0, 3);
    for (int n = 5; n < chunks; n++) begin
      ready_percent = ($urandom_range(0, 2) == 0) ? 100 : $urandom_range(20, 90);
      send_chunk($urandom_range(0, 5), $urandom_range(0, 3072), n % 4);
    end

    // Drain
    cycle = 0;
    while (chunk_out < chunk_sent && cycle < 200000) begin
      @(negedge clk);
      cycle++;
    end
    if (chunk_out != chunk_sent) begin
      $error("%0d of %0d end records received", chunk_out, chunk_sent);
      errors++;
    end
    $display("%0d chunks, %0d beats, %0d pairs", chunk_out, beats, total_pairs);
    if (errors == 0) begin
      $display("PASS join_partition_tb lanes %0d", LANES);
    end else begin
      $display("FAIL join_partition_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
