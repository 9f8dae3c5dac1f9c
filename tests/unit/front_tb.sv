// Front-end unit testbench

`timescale 1ns / 1ps

module front_tb;

  import kmb_pkg::*;

  // Chunks past this many cycles apart at full rate fail the throughput check
  localparam int CHUNK_CYCLE_LIMIT = 3072 + 128;

  // Stop a run that hangs
  localparam longint WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic         ingest_tvalid = 1'b0;
  logic         ingest_tready;
  logic [127:0] ingest_tdata = '0;
  logic [15:0]  ingest_tkeep = '0;
  logic         ingest_tlast = 1'b0;
  logic         halt = 1'b0;
  logic         halted;
  logic         chunk_start;
  logic         overflow_event;
  logic [3:0]   join_done = '0;
  logic [3:0]   bcast_valid;
  logic [3:0]   bcast_last;
  logic [3:0][LENGTH_BITS-1:0] bcast_length;
  logic [3:0][ROW_BITS-1:0]    bcast_row;

  always #0.5 clk = ~clk;

  kmb_front dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ingest_tvalid  (ingest_tvalid),
    .ingest_tready  (ingest_tready),
    .ingest_tdata   (ingest_tdata),
    .ingest_tkeep   (ingest_tkeep),
    .ingest_tlast   (ingest_tlast),
    .halt           (halt),
    .halted         (halted),
    .chunk_start    (chunk_start),
    .overflow_event (overflow_event),
    .join_done      (join_done),
    .bcast_valid    (bcast_valid),
    .bcast_last     (bcast_last),
    .bcast_length   (bcast_length),
    .bcast_row      (bcast_row)
  );

  // Scoreboard
  typedef bit [31:0] entry_queue_t [$];

  int          errors = 0;
  longint      cycle = 0;
  entry_queue_t expected_list [$];
  int          expected_length [$];
  int          chunks_sent = 0;
  int          chunks_checked = 0;
  int          starts_seen = 0;
  int          overflows_seen = 0;
  int          overflows_expected = 0;
  bit          gaps = 1'b0;
  bit          empty_last = 1'b0;
  int          join_delay_max = 40;
  longint      last_row_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR at cycle %0d: watchdog, the run hangs", cycle);
      $display("FAIL front_tb");
      $error("front_tb failed");
      $finish;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 50) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit [19:0] lane_key(input bit [31:0] lane);
    return {lane[6:0], lane[14:8], lane[21:16]};
  endfunction

  // Expected sorted list: the first 3,072 voxels, by key then arrival index
  task automatic expect_chunk(input bit [31:0] coords [$]);
    entry_queue_t list;
    int kept;
    kept = (coords.size() > MAX_VOXELS) ? MAX_VOXELS : coords.size();
    for (int i = 0; i < kept; i++) begin
      list.push_back({lane_key(coords[i]), 12'(i)});
    end
    list.sort();
    expected_list.push_back(list);
    expected_length.push_back(kept);
  endtask

  // Send one chunk; lanes per beat vary when gaps are on
  task automatic send_chunk(input bit [31:0] coords [$]);
    int position;
    int lanes;
    bit [3:0] qualifiers;
    expect_chunk(coords);
    chunks_sent++;
    position = 0;
    do begin
      @(negedge clk);
      if (gaps) begin
        lanes = $urandom_range(0, 4);
        if ($urandom_range(0, 3) == 0) begin
          ingest_tvalid = 1'b0;
          repeat ($urandom_range(1, 4)) @(negedge clk);
        end
      end else begin
        lanes = 4;
      end
      if (lanes > coords.size() - position) begin
        lanes = coords.size() - position;
      end
      qualifiers = 4'b0000;
      for (int k = 0; k < lanes; k++) begin
        qualifiers[k] = 1'b1;
      end
      // Move the qualifiers off the prefix now and then, keeping their count
      if (gaps && lanes == 2 && $urandom_range(0, 1) == 1) begin
        qualifiers = 4'b1010;
      end
      for (int k = 0; k < 4; k++) begin
        ingest_tdata[32*k +: 32] = (k < lanes) ? coords[position+k] : $urandom();
        ingest_tkeep[4*k] = qualifiers[k];
        ingest_tkeep[4*k+1 +: 3] = 3'($urandom());
      end
      if (position + lanes > MAX_VOXELS && lanes > 0) begin
        overflows_expected++;
      end
      ingest_tlast = (position + lanes == coords.size()) && !(empty_last && coords.size() > 0);
      ingest_tvalid = 1'b1;
      // Ready is sampled between edges, where it is stable
      while (!ingest_tready) begin
        @(negedge clk);
      end
      @(posedge clk);
      position += lanes;
    end while (position < coords.size());

    // End the chunk on a beat of no lanes
    if (empty_last && coords.size() > 0) begin
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        ingest_tdata[32*k +: 32] = $urandom();
        ingest_tkeep[4*k] = 1'b0;
        ingest_tkeep[4*k+1 +: 3] = 3'($urandom());
      end
      ingest_tlast = 1'b1;
      ingest_tvalid = 1'b1;
      while (!ingest_tready) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    ingest_tvalid = 1'b0;
    ingest_tlast = 1'b0;
  endtask

  // Random coordinates, with junk in the ignored bits
  function automatic bit [31:0] random_coord();
    return $urandom();
  endfunction

  function automatic entry_queue_t make_chunk(input int count, input int distinct_keys);
    entry_queue_t coords;
    bit [31:0] pool [$];
    for (int i = 0; i < distinct_keys; i++) begin
      pool.push_back(random_coord());
    end
    for (int i = 0; i < count; i++) begin
      if (distinct_keys > 0) begin
        coords.push_back(pool[$urandom_range(0, distinct_keys - 1)] ^ {$urandom_range(0, 1), 7'd0, 1'b0, 7'd0, 1'b0, 7'd0, 8'd0});
      end else begin
        coords.push_back(random_coord());
      end
    end
    return coords;
  endfunction

  // Rows at each partition
  bit [31:0] row_entries [4][$];
  int        rows_seen [4];
  int        join_countdown [4];
  bit        join_pending [4];
  bit        join_owed [4];
  bit        owed_before;
  int        partition_chunks [4];

  // Sample the outputs and drive join_done between edges
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      join_done[p] = 1'b0;
      if (join_pending[p]) begin
        if (join_countdown[p] == 0) begin
          join_done[p] = 1'b1;
          join_pending[p] = 1'b0;
          join_owed[p] = 1'b0;
        end else begin
          join_countdown[p]--;
        end
      end
    end
    if (rst_n) begin
      if (chunk_start) begin
        starts_seen++;
      end
      if (overflow_event) begin
        overflows_seen++;
      end
      owed_before = join_owed[0] || join_owed[1] || join_owed[2] || join_owed[3];
      for (int p = 0; p < 4; p++) begin
        if (bcast_valid[p]) begin
          check_row(p);
        end
      end
    end
  end

  task automatic check_row(input int p);
    int index;
    int length;
    int rows;
    index = partition_chunks[p];
    if (index >= expected_list.size()) begin
      fail($sformatf("partition %0d: a row with no chunk outstanding", p));
      return;
    end
    length = expected_length[index];
    // A broadcast starts only after every partition has returned join_done
    if (rows_seen[p] == 0 && owed_before) begin
      fail($sformatf("partition %0d chunk %0d: broadcast started before every join_done", p, index));
    end
    if (int'(bcast_length[p]) != length) begin
      fail($sformatf("partition %0d chunk %0d: length %0d, expected %0d", p, index, bcast_length[p], length));
    end
    for (int e = 0; e < ROW_ENTRIES; e++) begin
      row_entries[p].push_back(bcast_row[p][32*e +: 32]);
    end
    rows_seen[p]++;
    if (bcast_last[p]) begin
      rows = (length == 0) ? 1 : (length + ROW_ENTRIES - 1) / ROW_ENTRIES;
      if (rows_seen[p] != rows) begin
        fail($sformatf("partition %0d chunk %0d: %0d rows, expected %0d", p, index, rows_seen[p], rows));
      end
      for (int i = 0; i < length; i++) begin
        if (i >= row_entries[p].size() || row_entries[p][i] != expected_list[index][i]) begin
          fail($sformatf("partition %0d chunk %0d: entry %0d is %08x, expected %08x", p, index, i,
                         (i < row_entries[p].size()) ? row_entries[p][i] : 32'hx, expected_list[index][i]));
          break;
        end
      end
      row_entries[p].delete();
      rows_seen[p] = 0;
      partition_chunks[p]++;
      if (p == 0) begin
        chunks_checked++;
        last_row_cycle.push_back(cycle);
      end
      join_pending[p] = 1'b1;
      join_owed[p] = 1'b1;
      join_countdown[p] = (join_delay_max == 0) ? 0 : $urandom_range(0, join_delay_max);
    end else if (rows_seen[p] * ROW_ENTRIES >= length && length > 0) begin
      fail($sformatf("partition %0d chunk %0d: row %0d not marked last", p, index, rows_seen[p]));
    end
  endtask

  // Tready falls with the reset, in the same cycle, and no control output is unknown after it
  bit reset_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst_n && ingest_tready) begin
      fail("ingest_tready high during reset");
    end
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
    if (rst_n && reset_seen && $isunknown({ingest_tready, halted, chunk_start, overflow_event, bcast_valid, bcast_last, bcast_length})) begin
      fail("a control output is unknown after reset");
    end
  end

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (partition_chunks[0] < chunks_sent || partition_chunks[1] < chunks_sent ||
           partition_chunks[2] < chunks_sent || partition_chunks[3] < chunks_sent) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("time-out: %0d of %0d chunks broadcast", partition_chunks[0], chunks_sent));
        return;
      end
    end
  endtask

  task automatic reset_scoreboard();
    expected_list.delete();
    expected_length.delete();
    chunks_sent = 0;
    for (int p = 0; p < 4; p++) begin
      row_entries[p].delete();
      rows_seen[p] = 0;
      partition_chunks[p] = 0;
      join_pending[p] = 1'b0;
      join_owed[p] = 1'b0;
    end
  endtask

  entry_queue_t chunk;
  entry_queue_t corner;
  int           empty_last_lengths [] = '{536, 4, 8, 12, 16, 17, 3068, 3072};

  initial begin
    reset_scoreboard();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Short chunks after full ones, corner lengths, repeats and overflow
    $display("phase 1: corner lengths with gaps and late join_done");
    gaps = 1'b1;
    join_delay_max = 40;
    send_chunk(make_chunk(3072, 0));
    send_chunk(make_chunk(1, 0));
    send_chunk(make_chunk(3072, 0));
    send_chunk(make_chunk(5, 0));
    send_chunk(make_chunk(3072, 0));
    corner = make_chunk(13, 0);
    corner[6] = {10'h3ff, 6'd63, 1'b1, 7'd127, 1'b1, 7'd127};
    send_chunk(corner);
    send_chunk(make_chunk(3072, 0));
    send_chunk(make_chunk(3071, 0));
    send_chunk(make_chunk(0, 0));
    send_chunk(make_chunk(16, 0));
    send_chunk(make_chunk(17, 0));
    send_chunk(make_chunk(0, 0));
    send_chunk(make_chunk(3100, 0));
    send_chunk(make_chunk(4000, 0));
    send_chunk(make_chunk(200, 7));
    send_chunk(make_chunk(3072, 50));
    for (int i = 0; i < 6; i++) begin
      send_chunk(make_chunk($urandom_range(1, 400), 0));
    end
    wait_drained(40000);
    $display("phase 1: %0d chunks checked, %0d errors", chunks_checked, errors);

    // Chunks that end on a beat of no lanes, so that the last run can be
    // partly filled when the end arrives without a word
    $display("phase 1a: chunks that end on a beat of no lanes");
    empty_last = 1'b1;
    foreach (empty_last_lengths[i]) begin
      send_chunk(make_chunk(3072, 0));
      send_chunk(make_chunk(empty_last_lengths[i], 0));
    end
    empty_last = 1'b0;
    wait_drained(60000);
    $display("phase 1a: %0d chunks checked, %0d errors", chunks_checked, errors);

    // Late join_done holds back the next broadcast
    $display("phase 1b: join_done up to 2,000 cycles late");
    join_delay_max = 2000;
    for (int i = 0; i < 8; i++) begin
      send_chunk(make_chunk($urandom_range(0, 40), 0));
    end
    wait_drained(40000);

    // Halt between chunks
    $display("phase 2: halt");
    @(negedge clk);
    halt = 1'b1;
    repeat (10) @(negedge clk);
    if (!halted) begin
      fail("halted low while halt is set between chunks");
    end
    begin
      int starts_before;
      starts_before = starts_seen;
      ingest_tvalid = 1'b1;
      ingest_tkeep = 16'h1111;
      ingest_tlast = 1'b1;
      repeat (50) @(negedge clk);
      if (ingest_tready || starts_seen != starts_before) begin
        fail("a chunk started while halted");
      end
      ingest_tvalid = 1'b0;
    end
    halt = 1'b0;
    repeat (3) @(negedge clk);
    if (halted) begin
      fail("halted still high after halt fell");
    end
    send_chunk(make_chunk(40, 0));
    wait_drained(10000);

    // Halt in mid-chunk takes the chunk to its end, then holds the port
    fork
      send_chunk(make_chunk(600, 0));
      begin
        repeat (60) @(negedge clk);
        halt = 1'b1;
        if (halted) begin
          fail("halted high in mid-chunk");
        end
      end
    join
    repeat (10) @(negedge clk);
    if (!halted || ingest_tready) begin
      fail("halt did not take effect after the chunk");
    end
    wait_drained(10000);
    halt = 1'b0;
    send_chunk(make_chunk(40, 0));
    wait_drained(10000);

    // Full rate with join_done at once
    $display("phase 3: full rate");
    gaps = 1'b0;
    join_delay_max = 0;
    last_row_cycle.delete();
    for (int i = 0; i < 6; i++) begin
      send_chunk(make_chunk(3072, 0));
    end
    wait_drained(40000);
    begin
      longint worst;
      worst = 0;
      for (int i = 2; i < last_row_cycle.size(); i++) begin
        if (last_row_cycle[i] - last_row_cycle[i-1] > worst) begin
          worst = last_row_cycle[i] - last_row_cycle[i-1];
        end
      end
      $display("FIGURE front_chunk_cycles %0d", worst);
      if (worst == 0 || worst > CHUNK_CYCLE_LIMIT) begin
        fail($sformatf("chunk period %0d cycles, limit %0d", worst, CHUNK_CYCLE_LIMIT));
      end
    end

    // Reset in mid-chunk, then a beat in the first cycle after it
    $display("phase 4: reset in mid-traffic");
    gaps = 1'b1;
    join_delay_max = 10;
    fork
      send_chunk(make_chunk(2000, 0));
    join_none
    repeat (300) @(negedge clk);
    disable fork;
    rst_n = 1'b0;
    ingest_tvalid = 1'b0;
    repeat (4) @(negedge clk);
    reset_scoreboard();
    corner = make_chunk(30, 0);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      send_chunk(corner);
    join
    send_chunk(make_chunk(3072, 0));
    wait_drained(20000);

    $display("front_tb: %0d chunks sent in all, %0d starts, %0d overflow events (expected %0d), %0d errors",
             chunks_checked, starts_seen, overflows_seen, overflows_expected, errors);
    if (overflows_seen != overflows_expected) begin
      fail("overflow event count");
    end
    if (errors == 0) begin
      $display("PASS front_tb");
    end else begin
      $display("FAIL front_tb");
      $error("front_tb failed");
    end
    $finish;
  end

endmodule
