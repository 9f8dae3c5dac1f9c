// Egress unit testbench

`timescale 1ns / 1ps

module egress_tb;

  import kmb_pkg::*;

  localparam int SLOT_BITS = 32;

  logic                            clk;
  logic                            rst_n;
  logic [3:0]                      pair_valid;
  logic [3:0]                      pair_ready;
  logic [3:0][BEAT_BITS-1:0]       pair_data;
  logic [3:0][BACKLOG_BITS-1:0]    stat_backlog;
  logic                            egress_tvalid;
  logic                            egress_tready;
  logic [BEAT_BITS-1:0]            egress_tdata;
  logic [BEAT_BITS/8-1:0]          egress_tkeep;
  logic                            egress_tlast;
  logic                            chunk_done;

  kmb_egress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_data     (pair_data),
    .stat_backlog  (stat_backlog),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .chunk_done    (chunk_done)
  );

  // Partition queues and the scoreboard
  logic [BEAT_BITS-1:0] queue [4][$];
  int                   expected_chunk [int];
  int                   expected_part [int];
  int                   remaining [int];
  int                   chunks_made;
  int                   chunk_base;
  int                   current_chunk;
  int                   chunks_taken;
  int                   pair_serial;
  int                   errors;
  int                   cycle;
  int                   valid_percent;
  int                   ready_mode;
  int                   dones_seen;
  int                   lasts_taken;

  // Check state from the previous cycle
  logic                 held_valid;
  logic [BEAT_BITS+BEAT_BITS/8:0] held_beat;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Build one partition beat with n pairs of the given chunk
  function automatic logic [BEAT_BITS-1:0] make_beat(int part, int chunk, int pairs, bit end_record);
    logic [BEAT_BITS-1:0] beat;
    for (int s = 0; s < BEAT_PAIRS; s++) begin
      logic [31:0] slot;
      if (s < pairs) begin
        slot[28:0] = {5'($urandom_range(0, 26)), 24'(pair_serial)};
        pair_serial++;
        slot[29] = 1'b1;
        slot[30] = (s == 0) ? end_record : 1'($urandom);
        slot[31] = 1'($urandom);
        expected_chunk[int'(slot[28:0])] = chunk;
        expected_part[int'(slot[28:0])] = part;
        remaining[chunk]++;
      end else begin
        slot = $urandom;
        slot[29] = 1'b0;
        slot[30] = (s == 0) ? end_record : 1'($urandom);
      end
      beat[SLOT_BITS*s +: SLOT_BITS] = slot;
    end
    return beat;
  endfunction

  // Queue one chunk: beats_max[p] bounds partition p's pair beats
  task automatic make_chunk(int beats_max [4]);
    int chunk;
    chunk = chunks_made;
    chunks_made++;
    remaining[chunk] = 0;
    for (int p = 0; p < 4; p++) begin
      int beats;
      beats = (beats_max[p] == 0) ? 0 : $urandom_range(0, beats_max[p]);
      if (beats > 0 && $urandom_range(0, 1) == 1) begin
        for (int b = 0; b < beats; b++) begin
          queue[p].push_back(make_beat(p, chunk, $urandom_range(1, 8), b == beats - 1));
        end
      end else begin
        for (int b = 0; b < beats; b++) begin
          queue[p].push_back(make_beat(p, chunk, $urandom_range(1, 8), 1'b0));
        end
        queue[p].push_back(make_beat(p, chunk, 0, 1'b1));
      end
    end
  endtask

  // Drive the partitions
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        pair_valid[p] <= 1'b0;
      end else begin
        logic sent;
        sent = pair_valid[p] & pair_ready[p];
        if (sent) begin
          void'(queue[p].pop_front());
        end
        if (pair_valid[p] && !sent) begin
          pair_valid[p] <= 1'b1;
        end else if (queue[p].size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
          pair_valid[p] <= 1'b1;
          pair_data[p] <= queue[p][0];
        end else begin
          pair_valid[p] <= 1'b0;
        end
      end
      stat_backlog[p] <= BACKLOG_BITS'((queue[p].size() > 1023) ? 1023 : queue[p].size());
    end
  end

  // Drive the consumer ready
  always @(posedge clk) begin
    case (ready_mode)
      0: egress_tready <= 1'($urandom);
      1: egress_tready <= 1'b1;
      2: egress_tready <= cycle[0];
      3: egress_tready <= ~cycle[0];
      default: egress_tready <= ($urandom_range(1, 10) <= 9);
    endcase
  end

  // Check every egress beat
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (egress_tvalid) begin
        $error("egress_tvalid high in reset at cycle %0d", cycle);
        errors++;
      end
      held_valid <= 1'b0;
    end else begin
      if ($isunknown({egress_tvalid, pair_ready, chunk_done}) || (egress_tvalid && $isunknown({egress_tlast, egress_tkeep, egress_tdata}))) begin
        $error("unknown control or beat at cycle %0d", cycle);
        errors++;
      end
      if (held_valid && !(egress_tvalid && {egress_tlast, egress_tkeep, egress_tdata} == held_beat)) begin
        $error("beat changed or withdrawn before it was taken at cycle %0d", cycle);
        errors++;
      end
      held_valid <= egress_tvalid & ~egress_tready;
      held_beat <= {egress_tlast, egress_tkeep, egress_tdata};
      if (chunk_done) begin
        dones_seen++;
      end
      if (egress_tvalid && egress_tready) begin
        int pairs;
        logic prefix_ok;
        pairs = 0;
        prefix_ok = 1'b1;
        for (int s = 0; s < BEAT_PAIRS; s++) begin
          logic [31:0] slot;
          slot = egress_tdata[SLOT_BITS*s +: SLOT_BITS];
          if (egress_tkeep[4*s +: 4] == 4'b1111) begin
            if (pairs != s) begin
              prefix_ok = 1'b0;
            end
            pairs++;
            if (slot[31:29] != 3'b000) begin
              $error("slot %0d bits 31:29 not clear at cycle %0d", s, cycle);
              errors++;
            end
            if (!expected_chunk.exists(int'(slot[28:0]))) begin
              $error("unknown or repeated pair %h at cycle %0d", slot, cycle);
              errors++;
            end else begin
              if (expected_chunk[int'(slot[28:0])] != current_chunk) begin
                $error("pair of chunk %0d sent during chunk %0d at cycle %0d", expected_chunk[int'(slot[28:0])], current_chunk, cycle);
                errors++;
              end
              remaining[expected_chunk[int'(slot[28:0])]]--;
              expected_chunk.delete(int'(slot[28:0]));
            end
          end else if (egress_tkeep[4*s +: 4] == 4'b0000) begin
            if (slot != 32'h0) begin
              $error("empty slot %0d not zero at cycle %0d", s, cycle);
              errors++;
            end
          end else begin
            $error("partial tkeep in slot %0d at cycle %0d", s, cycle);
            errors++;
          end
        end
        if (!prefix_ok) begin
          $error("pairs do not fill the first slots at cycle %0d", cycle);
          errors++;
        end
        if (!egress_tlast && pairs == 0) begin
          $error("empty beat without tlast at cycle %0d", cycle);
          errors++;
        end
        if (egress_tlast) begin
          lasts_taken++;
          if (remaining[current_chunk] != 0) begin
            $error("tlast of chunk %0d with %0d pairs still missing at cycle %0d", current_chunk, remaining[current_chunk], cycle);
            errors++;
          end
          current_chunk++;
          chunks_taken++;
        end
      end
    end
  end

  // Wait until every queued chunk has left, with a time-out
  task automatic drain(int limit);
    int start;
    start = cycle;
    while (current_chunk < chunks_made && cycle - start < limit) begin
      @(posedge clk);
    end
    if (current_chunk < chunks_made) begin
      $fatal(1, "time-out with chunk %0d of %0d outstanding", current_chunk, chunks_made);
    end
    repeat (4) @(posedge clk);
  endtask

  // Run random chunks in one consumer mode
  task automatic random_phase(int chunks, int mode, int percent);
    int limits [4];
    ready_mode = mode;
    valid_percent = percent;
    $display("phase: %0d chunks, ready mode %0d, partition valid %0d%%", chunks, mode, percent);
    for (int c = 0; c < chunks; c++) begin
      case ($urandom_range(0, 5))
        0: limits = '{0, 0, 0, 0};
        1: limits = '{0, 0, $urandom_range(1, 20), 0};
        2: limits = '{$urandom_range(1, 3), $urandom_range(1, 3), $urandom_range(1, 3), $urandom_range(1, 3)};
        default: limits = '{$urandom_range(0, 12), $urandom_range(0, 12), $urandom_range(0, 12), $urandom_range(0, 12)};
      endcase
      make_chunk(limits);
    end
    drain(200000);
  endtask

  // Measure the rate of one chunk with every partition always valid
  task automatic rate_phase(int beats_each [4], int slack);
    int first_cycle;
    int beat_count;
    int chunk;
    ready_mode = 1;
    valid_percent = 100;
    chunk = chunks_made;
    chunks_made++;
    remaining[chunk] = 0;
    beat_count = 0;
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < beats_each[p]; b++) begin
        queue[p].push_back(make_beat(p, chunk, 8, b == beats_each[p] - 1));
      end
      if (beats_each[p] == 0) begin
        queue[p].push_back(make_beat(p, chunk, 0, 1'b1));
      end
      beat_count += beats_each[p];
    end
    if (beat_count == 0) begin
      beat_count = 1;
    end
    while (!(egress_tvalid && egress_tready)) begin
      @(posedge clk);
    end
    first_cycle = cycle;
    while (!(egress_tvalid && egress_tready && egress_tlast)) begin
      @(posedge clk);
    end
    $display("rate: %0d beats in %0d cycles", beat_count, cycle - first_cycle + 1);
    if (cycle - first_cycle + 1 > beat_count + slack) begin
      $error("rate: %0d beats took %0d cycles, more than %0d", beat_count, cycle - first_cycle + 1, beat_count + slack);
      errors++;
    end
    drain(1000);
  endtask

  // Check that the partition with the most beats waiting goes first
  task automatic preference_phase();
    int chunk;
    int served [4];
    ready_mode = 1;
    valid_percent = 100;
    $display("phase: preference by backlog");
    chunk = chunks_made;
    chunks_made++;
    remaining[chunk] = 0;
    for (int b = 0; b < 3; b++) begin
      queue[0].push_back(make_beat(0, chunk, 8, b == 2));
    end
    for (int b = 0; b < 40; b++) begin
      queue[3].push_back(make_beat(3, chunk, 8, b == 39));
    end
    queue[1].push_back(make_beat(1, chunk, 0, 1'b1));
    queue[2].push_back(make_beat(2, chunk, 0, 1'b1));
    served = '{0, 0, 0, 0};
    while (served[3] < 30) begin
      @(posedge clk);
      if (egress_tvalid && egress_tready && egress_tkeep[0]) begin
        served[expected_part[int'(egress_tdata[28:0])]]++;
      end
    end
    $display("preference: %0d beats of partition 0 before 30 of partition 3", served[0]);
    // The ranking is registered twice, so one beat may go before it takes effect
    if (served[0] > 1) begin
      $error("partition 0 with 3 beats waiting went ahead of partition 3 with 40");
      errors++;
    end
    drain(1000);
  endtask

  // Reset in the middle of traffic and drop everything in flight
  task automatic reset_phase();
    int limits [4];
    ready_mode = 0;
    valid_percent = 70;
    $display("phase: reset in mid-traffic");
    for (int c = 0; c < 20; c++) begin
      limits = '{$urandom_range(0, 12), $urandom_range(0, 12), $urandom_range(0, 12), $urandom_range(0, 12)};
      make_chunk(limits);
    end
    repeat (150) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      queue[p].delete();
    end
    expected_chunk.delete();
    repeat (4) @(posedge clk);
    chunks_made = current_chunk;
    remaining[current_chunk] = 0;
    dones_seen = 0;
    lasts_taken = 0;
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    chunks_made = 0;
    current_chunk = 0;
    chunks_taken = 0;
    pair_serial = 0;
    dones_seen = 0;
    lasts_taken = 0;
    ready_mode = 1;
    valid_percent = 0;
    rst_n = 1'b0;
    pair_valid = '0;
    pair_data = '0;
    stat_backlog = '0;
    egress_tready = 1'b0;
    held_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    random_phase(150, 0, 60);
    random_phase(150, 1, 100);
    random_phase(150, 2, 100);
    random_phase(150, 3, 100);
    random_phase(150, 2, 50);
    random_phase(150, 4, 80);
    rate_phase('{50, 50, 50, 50}, 2);
    rate_phase('{0, 120, 0, 0}, 4);
    rate_phase('{0, 0, 0, 0}, 4);
    rate_phase('{30, 0, 90, 7}, 4);
    preference_phase();
    reset_phase();
    random_phase(100, 0, 70);
    random_phase(100, 1, 100);

    repeat (4) @(posedge clk);
    if (dones_seen != lasts_taken) begin
      $error("chunk_done pulsed %0d times for %0d tlast beats", dones_seen, lasts_taken);
      errors++;
    end
    if (expected_chunk.size() != 0) begin
      $error("%0d pairs never left", expected_chunk.size());
      errors++;
    end
    $display("chunks taken: %0d, pairs sent: %0d", chunks_taken, pair_serial);
    if (errors == 0) begin
      $display("PASS egress_tb");
    end else begin
      $display("FAIL egress_tb: %0d errors", errors);
      $fatal(1, "egress_tb failed");
    end
    $finish;
  end

endmodule
