// Reference model self-check

module kmb_model_check;

  import kmb_model_pkg::*;

  int passed;
  int failed;
  int unsigned random_state;

  // Lane counts to walk
  int min_lanes = 8;
  int max_lanes = 14;

  // Draw from a 32-bit xorshift generator
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_below(int limit);
    return int'(draw() % $unsigned(limit));
  endfunction

  // Random distinct voxels in a box, in random arrival order
  function automatic void box_chunk(int x0, int y0, int z0, int sx, int sy, int sz, int count,
                                    output int unsigned lanes[$]);
    int unsigned cells[$];
    bit taken[int unsigned];
    lanes = {};

    // Draw sparse boxes directly
    if (sx * sy * sz > 4 * count) begin
      while (lanes.size() < count) begin
        int unsigned lane;
        lane = lane_word(x0 + draw_below(sx), y0 + draw_below(sy), z0 + draw_below(sz));
        if (!taken.exists(lane)) begin
          taken[lane] = 1'b1;
          lanes.push_back(lane | (draw() & 32'hffc0_8080));
        end
      end
      return;
    end

    for (int x = 0; x < sx; x++)
      for (int y = 0; y < sy; y++)
        for (int z = 0; z < sz; z++)
          cells.push_back(lane_word(x0 + x, y0 + y, z0 + z));
    for (int k = 0; k < count && k < cells.size(); k++) begin
      int pick;
      int unsigned swap;
      pick = k + draw_below(cells.size() - k);
      swap = cells[k];
      cells[k] = cells[pick];
      cells[pick] = swap;
      lanes.push_back(cells[k] | (draw() & 32'hffc0_8080));
    end
  endfunction

  // Check walk against brute force at every lane count and revision
  task automatic check_distinct(string name, int unsigned lanes_in[$]);
    int unsigned entries[$];
    int unsigned reference[$];
    kmb_map::sorted_list(lanes_in, entries);
    kmb_map::brute_pairs(entries, reference);
    kmb_map::sort_words(reference);
    for (int lanes = min_lanes; lanes <= max_lanes; lanes++) begin
      for (int revision = 0; revision < 2; revision++) begin
        int unsigned walked[$];
        string label;
        int differences;
        kmb_map::join_pairs(entries, lanes, revision[0], walked);
        kmb_map::sort_words(walked);
        label = $sformatf("%s W=%0d rev %s", name, lanes, revision != 0 ? "B" : "A");
        differences = kmb_map::compare_pairs(reference, walked, label, 4);
        if (differences == 0) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL %s: %0d differences, %0d expected pairs", label, differences, reference.size());
        end
      end
    end
    $display("chunk %s: %0d voxels, %0d pairs", name, entries.size(), reference.size());
  endtask

  // Check that a walk over repeated coordinates stays within brute force without repeats
  task automatic check_repeated(string name, int unsigned lanes_in[$]);
    int unsigned entries[$];
    int unsigned reference[$];
    kmb_map::sorted_list(lanes_in, entries);
    kmb_map::brute_pairs(entries, reference);
    kmb_map::sort_words(reference);
    for (int lanes = min_lanes; lanes <= max_lanes; lanes++) begin
      for (int revision = 0; revision < 2; revision++) begin
        int unsigned walked[$];
        int extra;
        int repeated;
        int r;
        kmb_map::join_pairs(entries, lanes, revision[0], walked);
        kmb_map::sort_words(walked);
        extra = 0;
        repeated = 0;
        r = 0;
        foreach (walked[w]) begin
          if (w > 0 && walked[w] == walked[w - 1]) repeated++;
          while (r < reference.size() && reference[r] < walked[w]) r++;
          if (r >= reference.size() || reference[r] != walked[w]) extra++;
        end
        if (extra == 0 && repeated == 0) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL %s W=%0d rev %s: %0d extra, %0d repeated", name, lanes, revision != 0 ? "B" : "A", extra,
                   repeated);
        end
      end
    end
    $display("chunk %s: %0d voxels with repeats, %0d relations by brute force", name, entries.size(),
             reference.size());
  endtask

  initial begin
    int unsigned lanes[$];
    int seed;
    // Wait one step first: Verilator builds an initial block that never waits without optimization
    #1;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9e37_79b9 ^ $unsigned(seed);
    if (random_state == 0) random_state = 1;

    // Check the small cases
    lanes = {};
    check_distinct("empty", lanes);
    lanes = {lane_word(5, 6, 7)};
    check_distinct("single", lanes);
    lanes = {lane_word(127, 127, 63), lane_word(126, 126, 62), lane_word(0, 0, 0), lane_word(1, 1, 1)};
    check_distinct("corners", lanes);
    lanes = {};
    for (int x = 0; x < 10; x += 2) lanes.push_back(lane_word(x, 0, 0));
    check_distinct("isolated", lanes);

    // Check full boxes, walls and slabs
    box_chunk(40, 40, 20, 18, 18, 22, 3072, lanes);
    check_distinct("box_18x18x22", lanes);
    lanes = {};
    for (int y = 0; y < 64; y++)
      for (int z = 0; z < 48; z++)
        lanes.push_back(lane_word(50, y, z));
    check_distinct("wall_x", lanes);
    lanes = {};
    for (int x = 0; x < 64; x++)
      for (int z = 0; z < 48; z++)
        lanes.push_back(lane_word(x, 50, z));
    check_distinct("wall_y", lanes);
    lanes = {};
    for (int slab = 0; slab < 8; slab++)
      for (int y = 0; y < 24; y++)
        for (int z = 0; z < 16; z++)
          lanes.push_back(lane_word(20 + 2 * slab, y, z));
    check_distinct("slabs", lanes);
    lanes = {};
    for (int x = 0; x < 128; x += 127)
      for (int y = 0; y < 128; y += 1)
        for (int z = 0; z < 64; z += 63)
          lanes.push_back(lane_word(x, y, z));
    check_distinct("tile_edges", lanes);
    box_chunk(0, 0, 0, 128, 128, 64, 3072, lanes);
    check_distinct("sparse_tile", lanes);
    box_chunk(125, 125, 61, 3, 3, 3, 27, lanes);
    check_distinct("far_corner_cube", lanes);

    // Check random chunks of random size and density
    for (int trial = 0; trial < 40; trial++) begin
      int sx;
      int sy;
      int sz;
      int count;
      sx = 1 + draw_below(40);
      sy = 1 + draw_below(40);
      sz = 1 + draw_below(40);
      count = draw_below(sx * sy * sz + 1);
      if (count > 3072) count = draw_below(3073);
      box_chunk(draw_below(129 - sx), draw_below(129 - sy), draw_below(65 - sz), sx, sy, sz, count, lanes);
      check_distinct($sformatf("random_%0d", trial), lanes);
    end

    // Check that a longer chunk keeps its first voxels only
    box_chunk(10, 10, 10, 20, 20, 10, 4000, lanes);
    check_distinct("overlong", lanes);

    // Check repeated coordinates
    lanes = {lane_word(3, 3, 3), lane_word(3, 3, 4), lane_word(3, 3, 4)};
    check_repeated("repeat_small", lanes);
    for (int trial = 0; trial < 10; trial++) begin
      box_chunk(30, 30, 30, 6, 6, 6, 216, lanes);
      for (int k = 0; k < 200; k++) lanes.push_back(lanes[draw_below(lanes.size())]);
      check_repeated($sformatf("repeat_%0d", trial), lanes);
    end

    // Feed a repeated coordinate to the distinct check when asked, to show that it fails
    if ($test$plusargs("wrong_input")) begin
      lanes = {lane_word(3, 3, 3), lane_word(3, 3, 4), lane_word(3, 3, 4)};
      check_distinct("wrong_input", lanes);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model check failed");
    $finish;
  end

endmodule
