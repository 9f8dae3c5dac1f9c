// Frostline-KMB top-level testbench

`timescale 1ns / 1ps

package kmb_tb_pkg;

  import kmb_model_pkg::*;

  int unsigned random_state = 32'h1234_5678;

  // Draw from a 32-bit xorshift generator
  function automatic void seed_random(int seed);
    random_state = 32'h9e37_79b9 ^ ($unsigned(seed) * 32'h0001_0003);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_below(int limit);
    if (limit <= 1) return 0;
    return int'(draw() % $unsigned(limit));
  endfunction

  function automatic bit chance(int percent);
    return draw_below(100) < percent;
  endfunction

  // Set the bits that the block ignores
  function automatic int unsigned with_noise(int unsigned lane);
    return lane | (draw() & 32'hffc0_8080);
  endfunction

  // One chunk as the source sends it and as egress must return it
  class tb_chunk;
    string name;
    string group;
    int unsigned lanes[$];
    int unsigned pairs[$];
    int gap_percent;
    bit random_lanes;
    bit empty_last_beat;
    bit plain_keep;
    int number;

    function new(string name, string group);
      this.name = name;
      this.group = group;
      this.lanes = {};
      this.pairs = {};
      this.gap_percent = 0;
      this.random_lanes = 1'b0;
      this.empty_last_beat = 1'b0;
      this.plain_keep = 1'b0;
      this.number = 0;
    endfunction
  endclass

  // Voxel shapes
  // Keep these as static methods with their sizes as arguments: Verilator inlines package
  // functions at every call site and unrolls loops with constant bounds there.
  class voxel_shapes;

    // Shuffle the arrival order
    static function automatic void shuffle(ref int unsigned lanes[$]);
      for (int k = lanes.size() - 1; k > 0; k--) begin
        int pick;
        int unsigned swap;
        pick = draw_below(k + 1);
        swap = lanes[k];
        lanes[k] = lanes[pick];
        lanes[pick] = swap;
      end
    endfunction

    // Distinct random voxels in a box, in random order
    static function automatic void box(int x0, int y0, int z0, int sx, int sy, int sz, int count,
                                       output int unsigned lanes[$]);
      int unsigned cells[$];
      bit taken[int unsigned];
      lanes = {};
      if (count > sx * sy * sz) count = sx * sy * sz;

      // Draw sparse boxes directly
      if (sx * sy * sz > 4 * count) begin
        while (lanes.size() < count) begin
          int unsigned lane;
          lane = lane_word(x0 + draw_below(sx), y0 + draw_below(sy), z0 + draw_below(sz));
          if (!taken.exists(lane)) begin
            taken[lane] = 1'b1;
            lanes.push_back(with_noise(lane));
          end
        end
        return;
      end

      // Pick from every cell of a dense box
      for (int x = 0; x < sx; x++)
        for (int y = 0; y < sy; y++)
          for (int z = 0; z < sz; z++)
            cells.push_back(lane_word(x0 + x, y0 + y, z0 + z));
      shuffle(cells);
      for (int k = 0; k < count; k++) lanes.push_back(with_noise(cells[k]));
    endfunction

    // Full wall of constant x or constant y, from the tile origin
    static function automatic void wall(bit constant_y, int position, int width, int depth,
                                        output int unsigned lanes[$]);
      lanes = {};
      for (int a = 0; a < width; a++)
        for (int z = 0; z < depth; z++)
          lanes.push_back(with_noise(constant_y ? lane_word(a, position, z) : lane_word(position, a, z)));
      shuffle(lanes);
    endfunction

    // Slabs of y by z at every other x, in x order
    static function automatic void slabs(int x0, int y0, int z0, int count, int height, int depth,
                                         output int unsigned lanes[$]);
      lanes = {};
      for (int slab = 0; slab < count; slab++)
        for (int y = 0; y < height; y++)
          for (int z = 0; z < depth; z++)
            lanes.push_back(with_noise(lane_word(x0 + 2 * slab, y0 + y, z0 + z)));
    endfunction

    // Isolated neighbour pairs: along the (1,1,0) diagonal, which only partition 3 joins,
    // and along z, which only partition 0 joins
    static function automatic void dimers(int diagonal, int vertical, output int unsigned lanes[$]);
      lanes = {};
      for (int k = 0; k < diagonal; k++) begin
        int x;
        int y;
        int z;
        x = 4 * ((k / 32) % 5);
        y = 4 * (k / 160);
        z = 2 * (k % 32);
        lanes.push_back(with_noise(lane_word(x, y, z)));
        lanes.push_back(with_noise(lane_word(x + 1, y + 1, z)));
      end
      for (int k = 0; k < vertical; k++) begin
        int x;
        int y;
        int z;
        x = 40 + 2 * ((k / 21) % 6);
        y = 2 * (k / 126);
        z = 3 * (k % 21);
        lanes.push_back(with_noise(lane_word(x, y, z)));
        lanes.push_back(with_noise(lane_word(x, y, z + 1)));
      end
      shuffle(lanes);
    endfunction

    // Eleven voxels in a z run just inside a far face of the tile, then a patch of the face itself.
    // The first stream window then holds the run and one entry whose shifted key has left the
    // tile, while the whole list window still lies below the run's shifted keys.
    static function automatic void face_run(bit y_face, output int unsigned lanes[$]);
      lanes = {};
      for (int z = 0; z < 11; z++)
        lanes.push_back(with_noise(y_face ? lane_word(127, 126, z) : lane_word(126, 20, z)));
      for (int a = 0; a < 5; a++)
        for (int z = 0; z < 16; z++)
          if (!y_face || a == 0) lanes.push_back(with_noise(y_face ? lane_word(127, 127, z) : lane_word(127, 18 + a, z)));
      shuffle(lanes);
    endfunction

    // Voxels at the tile's corners and edge midpoints, each with its neighbours or, past an
    // edge, the voxel that the raw key sum reaches; a random pass moves the midpoints
    static function automatic void edges(bit random_pass, output int unsigned lanes[$]);
      int positions[$] = '{0, 63, 127};
      int heights[$] = '{0, 63};
      bit taken[int unsigned];
      lanes = {};
      foreach (positions[a])
        foreach (positions[b])
          foreach (heights[c]) begin
            int x;
            int y;
            int z;
            x = positions[a];
            y = positions[b];
            z = heights[c];
            if (random_pass) begin
              x = (a == 1) ? 1 + draw_below(126) : x;
              y = (b == 1) ? 1 + draw_below(126) : y;
            end
            for (int code = 0; code < 27; code++) begin
              int key;
              int unsigned lane;
              lane = lane_word(x, y, z);
              if (!taken.exists(lane)) begin
                taken[lane] = 1'b1;
                lanes.push_back(with_noise(lane));
              end
              key = int'(coordinate_key(x, y, z)) + code_dx(code) * 8192 + code_dy(code) * 64 + code_dz(code);
              if (code != IDENTITY_CODE && key >= 0 && key < (1 << 20)) begin
                lane = lane_word(key_x(key), key_y(key), key_z(key));
                if (!taken.exists(lane) && (!random_pass || chance(70))) begin
                  taken[lane] = 1'b1;
                  lanes.push_back(with_noise(lane));
                end
              end
            end
          end
      shuffle(lanes);
    endfunction

  endclass

  // Partition that runs an offset code or its negation
  function automatic int code_partition(int code);
    int positive;
    positive = (code > IDENTITY_CODE) ? code : 26 - code;
    return (positive <= 17) ? 0 : (positive - 15) / 3;
  endfunction

  // Expected pairs of a chunk, sorted
  function automatic void expect_pairs(tb_chunk chunk, int lanes, bit revision_b);
    int unsigned entries[$];
    kmb_map::sorted_list(chunk.lanes, entries);
    kmb_map::join_pairs(entries, lanes, revision_b, chunk.pairs);
    kmb_map::sort_words(chunk.pairs);
  endfunction

endpackage

module kmb_tb;

  import kmb_model_pkg::*;
  import kmb_tb_pkg::*;

  localparam int LANES = kmb_pkg::JOIN_LANES;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] CHUNKS_ADDR = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4B4D_4201;
  localparam int CHUNK_CYCLES_GOAL = 4096;
  localparam int VOXEL_LIMIT = 3072;
  localparam int OVERFLOW_SET_CYCLES = 8;
  localparam int OVERFLOW_REQUEST_CYCLES = 12;

  // Clocks
  real core_period = 0.909;
  real fabric_period = 2.5;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports of the block
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ingest_tvalid = 1'b0;
  logic ingest_tready;
  logic [127:0] ingest_tdata = '0;
  logic [15:0] ingest_tkeep = '0;
  logic ingest_tlast = 1'b0;
  logic egress_tvalid;
  logic egress_tready = 1'b0;
  logic [255:0] egress_tdata;
  logic [31:0] egress_tkeep;
  logic egress_tlast;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kmb_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ingest_tvalid (ingest_tvalid),
    .ingest_tready (ingest_tready),
    .ingest_tdata  (ingest_tdata),
    .ingest_tkeep  (ingest_tkeep),
    .ingest_tlast  (ingest_tlast),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  bit revision_b = 1'b0;
  int errors = 0;
  int watchdog_cycles = 400000;
  int stall_cycles = 12000;
  int report_limit = 8;

  int core_cycle = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at core cycle %0d: %s", core_cycle, message);
  endtask

  // Core-side state
  int reset_fall_cycle = 0;
  int reset_rise_cycle = 1 << 30;
  int reset_entry = 2;
  int reset_exit = 4;
  int core_reset_length = 0;
  bit core_reset_request = 1'b0;
  int last_progress_cycle = 0;

  // Ingest state
  tb_chunk ingest_queue[$];
  // Mark the chunk in progress with a flag, not a null handle, because a coverage
  // build of Verilator 5.046 dropped the null test that guards the next pick
  tb_chunk sending = null;
  bit sending_active = 1'b0;
  int sending_sent = 0;
  bit sending_started = 1'b0;
  int beat_lanes = 0;
  int gap_left = 0;
  bit ingest_abandon = 1'b0;
  int ingest_beats = 0;
  int chunks_started = 0;
  int chunk_numbers = 0;
  int first_accept_after_reset = -1;

  // Egress state
  tb_chunk expected_queue[$];
  int unsigned received[$];
  int received_beats = 0;
  int ready_mode = 0;
  int ready_percent = 100;
  int toggle_phase = 0;
  int chunks_completed = 0;
  int chunks_since_fabric_reset = 0;
  int tlast_cycles[$];
  string tlast_groups[$];
  int last_tlast_edge = 0;
  int pairs_seen = 0;
  logic [288:0] held_beat = '0;
  bit holding = 1'b0;
  bit watch_partitions = 1'b0;
  int beat_partitions[$];

  // Beats past the voxel limit, counted in fabric edges
  int overlong_chunks = 0;
  int overlong_number = -1;
  int overlong_first_edge = 0;
  int overlong_last_edge = 0;
  int overlong_last_cycle = 0;
  bit overlong_open = 1'b0;
  bit overlong_unbroken = 1'b0;
  int overlong_unbroken_edge = 0;
  int reset_entry_edge = 0;
  int fabric_cycle = 0;
  realtime fabric_edge_time = 0.0;

  // Samples taken before each rising edge
  logic s_in_valid = 1'b0;
  logic s_in_ready = 1'b0;
  logic s_eg_valid = 1'b0;
  logic s_eg_ready = 1'b0;
  logic [255:0] s_eg_data = '0;
  logic [31:0] s_eg_keep = '0;
  logic s_eg_last = 1'b0;

  function automatic bit core_in_reset(int cycle);
    return cycle >= reset_fall_cycle + reset_entry + 1 && cycle <= reset_rise_cycle + reset_exit;
  endfunction

  // Count the fabric edges before a moment
  function automatic int fabric_edges_before(realtime moment);
    return (fabric_edge_time > moment - 0.001) ? fabric_cycle - 1 : fabric_cycle;
  endfunction

  // Build the next ingest beat
  task automatic drive_beat();
    int remaining;
    int count;
    logic [127:0] data;
    logic [15:0] keep;
    remaining = sending.lanes.size() - sending_sent;
    count = 4;
    if (sending.random_lanes) count = chance(10) ? 0 : 1 + draw_below(4);
    if (count > remaining) count = remaining;
    for (int k = 0; k < 4; k++) begin
      data[32 * k +: 32] = (k < count) ? sending.lanes[sending_sent + k] : draw();
      keep[4 * k +: 4] = {draw_below(8) == 0 ? 3'b111 : 3'($unsigned(draw_below(8))), k < count};
      if (sending.plain_keep) keep[4 * k +: 4] = {3'b000, k < count};
    end
    beat_lanes = count;
    ingest_tdata <= data;
    ingest_tkeep <= keep;
    ingest_tlast <= (remaining == count) && (count == 0 || !sending.empty_last_beat);
    ingest_tvalid <= 1'b1;
  endtask

  // Drop every chunk in flight when the core enters reset
  task automatic flush_core();
    if (expected_queue.size() > 0 || sending_active) begin
      $display("core reset at cycle %0d drops %0d chunks in flight", core_cycle, expected_queue.size());
    end
    expected_queue = {};
    received = {};
    received_beats = 0;
    if (sending_active && sending_started) begin
      sending_active = 1'b0;
      ingest_abandon = 1'b1;
    end
    overlong_open = 1'b0;
    holding = 1'b0;
  endtask

  // Check one egress beat and score its pairs
  task automatic take_beat(logic [255:0] data, logic [31:0] keep, logic last);
    int count;
    bit gap;
    tb_chunk head;
    count = 0;
    gap = 1'b0;
    for (int s = 0; s < 8; s++) begin
      logic [3:0] nibble;
      logic [31:0] slot;
      nibble = keep[4 * s +: 4];
      slot = data[32 * s +: 32];
      if (nibble == 4'hf) begin
        if (gap) fail($sformatf("slot %0d holds a pair after an empty slot", s));
        if (slot[31:29] != 3'b000) fail($sformatf("slot %0d has bits 31:29 set: %08h", s, slot));
        if (slot[28:24] == 5'd13 || slot[28:24] > 5'd26) fail($sformatf("slot %0d has offset code %0d", s, slot[28:24]));
        count++;
        received.push_back(slot);
      end else if (nibble == 4'h0) begin
        gap = 1'b1;
        if (slot != '0) fail($sformatf("empty slot %0d reads %08h", s, slot));
      end else begin
        fail($sformatf("slot %0d has tkeep %b", s, nibble));
      end
    end
    if (!last && count == 0) fail("a beat other than the last holds no pair");
    if (watch_partitions && count > 0) beat_partitions.push_back(code_partition(int'(data[28:24])));
    pairs_seen += count;
    received_beats++;
    last_progress_cycle = core_cycle;

    if (expected_queue.size() == 0) begin
      fail($sformatf("egress beat with %0d pairs while no chunk is outstanding", count));
      received = {};
      received_beats = 0;
      return;
    end

    // Compare the chunk at its last beat
    if (last) begin
      int differences;
      head = expected_queue.pop_front();
      if (head.pairs.size() == 0 && keep != '0)
        fail($sformatf("chunk %0d %s has no pairs but its tlast beat has tkeep %08h and slot 0 %08h", head.number,
                       head.name, keep, data[31:0]));
      kmb_map::sort_words(received);
      differences = kmb_map::compare_pairs(head.pairs, received, $sformatf("chunk %0d %s", head.number, head.name), report_limit);
      if (differences != 0) fail($sformatf("chunk %0d %s: %0d pair differences", head.number, head.name, differences));
      if (head.pairs.size() == 0 && received_beats != 1)
        fail($sformatf("chunk %0d %s has no pairs but took %0d beats", head.number, head.name, received_beats));
      chunks_completed++;
      chunks_since_fabric_reset++;
      $display("chunk %0d %s done at core cycle %0d: %0d pairs in %0d beats%s", head.number, head.name, core_cycle,
               received.size(), received_beats,
               tlast_cycles.size() > 0 ? $sformatf(", %0d cycles after the previous", core_cycle - tlast_cycles[$]) : "");
      tlast_cycles.push_back(core_cycle);
      tlast_groups.push_back(head.group);
      last_tlast_edge = fabric_edges_before($realtime - core_period * 0.2);
      received = {};
      received_beats = 0;
    end
  endtask

  // Core edge: judge the handshakes, then drive the next cycle
  task automatic core_edge();
    bit armed;
    bit accepted;
    bit free;
    armed = core_cycle >= 3;

    // Check the outputs in reset
    if (armed && (s_in_ready !== 1'b0 && s_in_ready !== 1'b1)) fail("ingest_tready is unknown");
    if (armed && (s_eg_valid !== 1'b0 && s_eg_valid !== 1'b1)) fail("egress_tvalid is unknown");
    if (armed && core_in_reset(core_cycle)) begin
      if (s_in_ready !== 1'b0) fail("ingest_tready is high while the core is in reset");
      if (s_eg_valid !== 1'b0) fail("egress_tvalid is high while the core is in reset");
    end

    // Ingest handshake
    accepted = armed && s_in_valid && s_in_ready === 1'b1;
    if (accepted) begin
      if (core_in_reset(core_cycle)) fail("an ingest beat was accepted while the core is in reset");
      if (first_accept_after_reset < 0 && core_cycle > reset_rise_cycle + reset_exit) begin
        first_accept_after_reset = core_cycle;
        $display("first ingest beat after reset accepted %0d cycles after the reset ended",
                 core_cycle - (reset_rise_cycle + reset_exit));
      end
      if (sending_active) begin
        if (!sending_started) begin
          expected_queue.push_back(sending);
          chunks_started++;
          sending_started = 1'b1;
        end

        // Note the beats that carry a voxel past the limit
        if (beat_lanes > 0 && sending_sent + beat_lanes > VOXEL_LIMIT) begin
          int edges;
          edges = fabric_edges_before($realtime - core_period * 0.2);
          if (sending_sent <= VOXEL_LIMIT) begin
            overlong_first_edge = edges;
            overlong_number = sending.number;
            overlong_unbroken = 1'b1;
            overlong_chunks++;
          end else if (core_cycle != overlong_last_cycle + 1) begin
            $display("overlong beats resume after a gap of %0d core cycles, %0d fabric cycles after the first",
                     core_cycle - overlong_last_cycle - 1, edges - overlong_first_edge);
            overlong_unbroken = 1'b0;
          end
          if (overlong_unbroken) overlong_unbroken_edge = edges;
          overlong_last_cycle = core_cycle;
          overlong_last_edge = edges;
          overlong_open = 1'b1;
        end

        sending_sent += beat_lanes;
        ingest_beats++;
        last_progress_cycle = core_cycle;
        if (ingest_tlast) begin
          sending_active = 1'b0;
          overlong_open = 1'b0;
        end else if (sending.gap_percent > 0 && chance(sending.gap_percent)) begin
          gap_left = 1 + draw_below(3);
        end
      end
      ingest_tvalid <= 1'b0;
    end

    // Egress hold rule
    if (armed && holding && core_rst_n && !core_in_reset(core_cycle)) begin
      if (s_eg_valid !== 1'b1) fail("egress_tvalid fell before the beat was taken");
      else if ({s_eg_last, s_eg_keep, s_eg_data} !== held_beat) fail("egress beat changed before it was taken");
    end
    holding = armed && s_eg_valid === 1'b1 && s_eg_ready === 1'b0;
    held_beat = {s_eg_last, s_eg_keep, s_eg_data};

    // Egress handshake
    if (armed && s_eg_valid === 1'b1 && s_eg_ready) take_beat(s_eg_data, s_eg_keep, s_eg_last);

    // Drop the chunks in flight at the reset edge
    if (core_cycle == reset_fall_cycle + reset_entry && core_cycle > 2) begin
      reset_entry_edge = fabric_edges_before($realtime - core_period * 0.2);
      flush_core();
    end

    // Drive the core reset
    if (core_reset_request) begin
      core_rst_n <= 1'b0;
      reset_fall_cycle = core_cycle;
      reset_rise_cycle = 1 << 30;
      core_reset_request = 1'b0;
      $display("core reset asserted after cycle %0d", core_cycle);
    end else if (!core_rst_n && core_cycle == reset_fall_cycle + core_reset_length && reset_fall_cycle > 0) begin
      core_rst_n <= 1'b1;
      reset_rise_cycle = core_cycle;
      first_accept_after_reset = -1;
      $display("core reset released after cycle %0d", core_cycle);
    end

    // Drive the next ingest beat
    if (!sending_active && ingest_queue.size() > 0) begin
      sending = ingest_queue.pop_front();
      sending_active = 1'b1;
      sending.number = chunk_numbers++;
      sending_sent = 0;
      sending_started = 1'b0;
    end
    free = !ingest_tvalid || accepted || ingest_abandon;
    ingest_abandon = 1'b0;
    if (free) begin
      if (gap_left > 0) begin
        gap_left--;
        ingest_tvalid <= 1'b0;
      end else if (sending_active) begin
        drive_beat();
      end else begin
        ingest_tvalid <= 1'b0;
      end
    end

    // Drive egress_tready
    case (ready_mode)
      0: egress_tready <= 1'b1;
      1: egress_tready <= chance(ready_percent);
      3: egress_tready <= 1'b0;
      default: egress_tready <= ((core_cycle + 1) % 2) == toggle_phase;
    endcase

    // Stop a stalled or runaway run
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));
      finish_run();
    end
    if ((expected_queue.size() > 0 || sending_active) && core_cycle - last_progress_cycle > stall_cycles) begin
      fail($sformatf("watchdog: no ingest or egress progress for %0d cycles, %0d chunks outstanding", stall_cycles,
                     expected_queue.size()));
      finish_run();
    end
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      s_in_valid = ingest_tvalid;
      s_in_ready = ingest_tready;
      s_eg_valid = egress_tvalid;
      s_eg_ready = egress_tready;
      s_eg_data = egress_tdata;
      s_eg_keep = egress_tkeep;
      s_eg_last = egress_tlast;
      @(posedge core_clk);
      core_cycle++;
      #(core_period * 0.2);
      core_edge();
    end
  end

  // Fabric-side checks
  int fabric_reset_cycles = 0;
  bit fabric_armed = 1'b0;

  initial begin
    forever begin
      @(negedge fabric_clk);
      if (fabric_armed) begin
        if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is not high");
        if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
        if (irq !== 1'b0 && irq !== 1'b1) fail("irq is unknown");
        if (fabric_reset_cycles > 0 && irq !== 1'b0) fail("irq is high in fabric reset");
      end
      @(posedge fabric_clk);
      fabric_cycle++;
      fabric_edge_time = $realtime;
      fabric_reset_cycles = fabric_rst_n ? 0 : fabric_reset_cycles + 1;
    end
  end

  // Wait for a drive slot just after a fabric edge
  task automatic fabric_step(int count = 1);
    repeat (count) @(posedge fabric_clk);
    #(fabric_period * 0.2);
  endtask

  task automatic core_step(int count = 1);
    repeat (count) @(posedge core_clk);
    #(core_period * 0.3);
  endtask

  // Run AHB-Lite transfers back to back from a drive slot
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    logic select;
    logic [1:0] trans;
    logic ready;
  } ahb_op_t;

  task automatic ahb_run(input ahb_op_t ops[$], output logic [31:0] results[$]);
    results = {};
    for (int k = 0; k <= ops.size(); k++) begin
      if (k < ops.size()) begin
        ahb_hsel <= ops[k].select;
        ahb_htrans <= ops[k].trans;
        ahb_hready <= ops[k].ready;
        ahb_haddr <= ops[k].address;
        ahb_hwrite <= ops[k].write;
        ahb_hsize <= ops[k].size;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hready <= 1'b1;
        ahb_hwrite <= 1'b0;
      end
      ahb_hwdata <= (k > 0 && ops[k - 1].write) ? ops[k - 1].data : draw();
      @(negedge fabric_clk);
      if (k > 0) results.push_back(ahb_hrdata);
      fabric_step();
    end
  endtask

  function automatic ahb_op_t op(bit write, logic [11:0] address, logic [31:0] data = 0, logic [2:0] size = 3'd2,
                                 logic [1:0] trans = 2'b10, logic select = 1'b1, logic ready = 1'b1);
    ahb_op_t result;
    result.write = write;
    result.address = address;
    result.data = data;
    result.size = size;
    result.select = select;
    result.trans = trans;
    result.ready = ready;
    return result;
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    logic [31:0] results[$];
    ahb_run({op(1'b1, address, data, size)}, results);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    logic [31:0] results[$];
    ahb_run({op(1'b0, address)}, results);
    data = results[0];
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff,
                             string what = "");
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %03h %s gave %08h, expected %08h under mask %08h", address, what, data, expected, mask));
  endtask

  // Chunk builders
  function automatic tb_chunk chunk_of(string name, string group, int unsigned lanes[$]);
    tb_chunk chunk;
    chunk = new(name, group);
    chunk.lanes = lanes;
    expect_pairs(chunk, LANES, revision_b);
    return chunk;
  endfunction

  task automatic send(tb_chunk chunk);
    if ($test$plusargs("verbose"))
      $display("queue %s: %0d voxels, %0d pairs, random lanes %0d, gaps %0d%%, empty last beat %0d", chunk.name,
               chunk.lanes.size(), chunk.pairs.size(), chunk.random_lanes, chunk.gap_percent, chunk.empty_last_beat);
    ingest_queue.push_back(chunk);
  endtask

  // Draw the corners before the call, in this order: a method call leaves the order of its arguments free
  function automatic tb_chunk spread_chunk(string name, int count = 3072);
    int unsigned lanes[$];
    int x0;
    int y0;
    int z0;
    x0 = 10 + draw_below(90);
    y0 = 10 + draw_below(90);
    z0 = draw_below(40);
    voxel_shapes::box(x0, y0, z0, 18, 18, 22, count, lanes);
    return chunk_of(name, "spread", lanes);
  endfunction

  function automatic tb_chunk wall_chunk(bit constant_y);
    int unsigned lanes[$];
    voxel_shapes::wall(constant_y, 50, 64, 48, lanes);
    return chunk_of(constant_y ? "wall_y" : "wall_x", constant_y ? "wall_y" : "wall_x", lanes);
  endfunction

  function automatic tb_chunk random_chunk(string name);
    int unsigned lanes[$];
    int x0;
    int y0;
    int z0;
    int sx;
    int sy;
    int sz;
    int count;
    sx = 1 + draw_below(32);
    sy = 1 + draw_below(32);
    sz = 1 + draw_below(32);
    count = draw_below(sx * sy * sz + 1);
    if (count > 400) count = draw_below(401);
    if (chance(20)) count = draw_below(64);
    x0 = draw_below(129 - sx);
    y0 = draw_below(129 - sy);
    z0 = draw_below(65 - sz);
    voxel_shapes::box(x0, y0, z0, sx, sy, sz, count, lanes);
    return chunk_of(name, "random", lanes);
  endfunction

  task automatic wait_idle();
    wait (ingest_queue.size() == 0 && !sending_active && expected_queue.size() == 0);
    core_step(100);
  endtask

  // Wait for every queued chunk to leave, or fail on a hang
  // A hang is a stretch with no ingest or egress beat. The core is then reset and the
  // source emptied, so that the run goes on to its next case.
  task automatic drain(string what, int quiet_limit = 1000);
    int outstanding;
    while (ingest_queue.size() > 0 || sending_active || expected_queue.size() > 0) begin
      if (core_cycle - last_progress_cycle > quiet_limit) begin
        outstanding = expected_queue.size() + ingest_queue.size() + (sending_active && !sending_started);
        fail($sformatf("%s: hang, no beat for %0d core cycles with %0d chunks outstanding (%0d in the core, %0d at the source)",
                       what, quiet_limit, outstanding, expected_queue.size(), outstanding - expected_queue.size()));
        recover_core();
        return;
      end
      core_step();
    end
  endtask

  // Reset the core and drop whatever the source still holds
  task automatic recover_core();
    ingest_queue = {};
    core_step();
    core_reset_length = 8;
    core_reset_request = 1'b1;
    while (core_reset_request || !core_rst_n) core_step();
    while (core_cycle < reset_rise_cycle + reset_exit + 2) core_step();
    if (sending_active && !sending_started) sending_active = 1'b0;
    ingest_tvalid <= 1'b0;
    last_progress_cycle = core_cycle;
    $display("core reset to recover at core cycle %0d", core_cycle);
  endtask

  // Wait until ingest has taken no beat for a number of core cycles
  task automatic wait_ingest_quiet(int cycles);
    int beats;
    int since;
    beats = ingest_beats;
    since = core_cycle;
    while (core_cycle - since < cycles) begin
      core_step();
      if (ingest_beats != beats) begin
        beats = ingest_beats;
        since = core_cycle;
      end
    end
  endtask

  task automatic fabric_step_to(int target);
    while (fabric_cycle < target) fabric_step();
  endtask

  // Queue chunks behind a stalled egress, then release it
  // Hold the stall past the last ingest beat, or past the moment the source was held off.
  task automatic stall_and_release(tb_chunk chunks[$], string what, int percent = 100, int hold = 500);
    int started;
    ready_mode = 3;
    started = chunks_started;
    foreach (chunks[k]) send(chunks[k]);
    wait_ingest_quiet(hold);
    $display("%s: %0d of %0d chunks taken with egress_tready low, %0d held at the source", what,
             chunks_started - started, chunks.size(), chunks.size() - (chunks_started - started));
    ready_mode = (percent >= 100) ? 0 : 1;
    ready_percent = percent;
    drain(what);
    ready_mode = 0;
  endtask

  // Chunk of no voxels, one voxel, or two neighbours along a direction that turns with the number,
  // sent with the ignored tkeep bits low
  function automatic tb_chunk small_chunk(string name, int voxels, int number);
    tb_chunk chunk;
    int unsigned lanes[$];
    int steps[4][3] = '{'{0, 0, 1}, '{0, 1, 0}, '{1, 0, 0}, '{1, 1, -1}};
    int x;
    int y;
    int z;
    int turn;
    x = 10 + 4 * (number % 25);
    y = 10 + 4 * ((number / 25) % 25);
    z = 10 + (number % 40);
    turn = number % 4;
    lanes = {};
    if (voxels > 0) lanes.push_back(with_noise(lane_word(x, y, z)));
    if (voxels > 1) lanes.push_back(with_noise(lane_word(x + steps[turn][0], y + steps[turn][1], z + steps[turn][2])));
    chunk = chunk_of(name, "small", lanes);
    chunk.plain_keep = 1'b1;
    return chunk;
  endfunction

  // Read CHUNKS, or STATUS, and compare it with an expected value
  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %0d (%08h) %s, expected %0d (%08h)", address == CHUNKS_ADDR ? "CHUNKS" : "STATUS",
                     value, value, what, expected, expected));
    else
      $display("%s reads %0d %s", address == CHUNKS_ADDR ? "CHUNKS" : "STATUS", value, what);
  endtask

  // Sparse chunk past the voxel limit, with few pairs
  function automatic tb_chunk overlong_chunk(string name, int count);
    int unsigned lanes[$];
    voxel_shapes::box(30, 30, 16, 64, 64, 32, count, lanes);
    return chunk_of(name, "overlong", lanes);
  endfunction

  function automatic bit chunk_outstanding(int number);
    foreach (expected_queue[k])
      if (expected_queue[k].number == number) return 1'b1;
    return 1'b0;
  endfunction

  // Check STATUS.overflow and irq while CTRL.done_irq_en is clear
  task automatic expect_overflow(bit set, string what);
    logic [31:0] status;
    logic expected;
    expected = revision_b && set;
    ahb_read(STATUS_ADDR, status);
    if (status[3] !== expected) fail($sformatf("STATUS reads %08h %s, overflow expected %0d", status, what, expected));
    if (irq !== expected) fail($sformatf("irq is %b %s, expected %0d", irq, what, expected));
  endtask

  // Read STATUS every fabric cycle across the next first overlong beat
  // Call it with CTRL.done_irq_en clear, so that irq follows STATUS.overflow alone. Read data may show
  // the register one cycle late, so each read is compared with the irq samples of both cycles.
  task automatic watch_overflow_rise(string what);
    logic [31:0] reads[int];
    logic irq_at[int];
    int count_before;
    int cycle;
    int first;
    int first_set;
    bit issuing;
    count_before = overlong_chunks;
    wait ((sending_active && sending_sent >= VOXEL_LIMIT - 48) || overlong_chunks != count_before);
    if (overlong_chunks != count_before) begin
      fail($sformatf("%s: the STATUS watch began after the first overlong beat", what));
      return;
    end
    fabric_step();

    // Poll until ten cycles past the beat
    first = fabric_cycle;
    cycle = first;
    issuing = 1'b1;
    while (issuing) begin
      issuing = overlong_chunks == count_before || cycle < overlong_first_edge + OVERFLOW_SET_CYCLES + 2;
      ahb_hsel <= issuing;
      ahb_htrans <= issuing ? 2'b10 : 2'b00;
      ahb_haddr <= STATUS_ADDR;
      ahb_hwrite <= 1'b0;
      ahb_hsize <= 3'd2;
      ahb_hready <= 1'b1;
      @(negedge fabric_clk);
      irq_at[cycle] = irq;
      if (cycle > first) reads[cycle - 1] = ahb_hrdata;
      fabric_step();
      cycle = fabric_cycle;
    end

    // Judge each read and irq sample against the beat
    first_set = -1;
    foreach (reads[e]) begin
      logic flag;
      flag = reads[e][3];
      if (flag === 1'b1 && first_set < 0) first_set = e;
      if (flag !== 1'b0 && (e < overlong_first_edge || !revision_b))
        fail($sformatf("%s: STATUS reads %08h %0d fabric cycles after the first overlong beat", what, reads[e],
                       e - overlong_first_edge));
      if (revision_b && flag !== 1'b1 && e >= overlong_first_edge + OVERFLOW_SET_CYCLES)
        fail($sformatf("%s: STATUS.overflow is clear %0d fabric cycles after the first overlong beat", what,
                       e - overlong_first_edge));
      if (irq_at.exists(e + 1) && flag !== irq_at[e] && flag !== irq_at[e + 1])
        fail($sformatf("%s: irq is %b while STATUS.overflow reads %b", what, irq_at[e + 1], flag));
    end
    foreach (irq_at[e]) begin
      if (irq_at[e] !== 1'b0 && (e <= overlong_first_edge || !revision_b))
        fail($sformatf("%s: irq is %b %0d fabric cycles after the first overlong beat", what, irq_at[e],
                       e - overlong_first_edge));
      if (revision_b && irq_at[e] !== 1'b1 && e >= overlong_first_edge + OVERFLOW_SET_CYCLES)
        fail($sformatf("%s: irq is low %0d fabric cycles after the first overlong beat", what, e - overlong_first_edge));
    end
    if (first_set >= 0)
      $display("%s: STATUS.overflow reads set from the read issued %0d fabric cycles after the first overlong beat",
               what, first_set - overlong_first_edge);
    else
      $display("%s: STATUS.overflow stayed clear up to %0d fabric cycles after the first overlong beat", what,
               cycle - 2 - overlong_first_edge);
  endtask

  // Sustained workload and the chunk period
  task automatic test_workload();
    string groups[$];
    int longest;
    int worst;
    string worst_group;
    ready_mode = 0;
    for (int k = 0; k < 4; k++) send(spread_chunk("spread"));
    for (int k = 0; k < 2; k++) send(wall_chunk(1'b0));
    for (int k = 0; k < 2; k++) send(wall_chunk(1'b1));
    for (int k = 0; k < 3; k++) begin
      tb_chunk chunk;
      case (k)
        0: chunk = wall_chunk(1'b0);
        1: chunk = spread_chunk("spread");
        default: chunk = wall_chunk(1'b1);
      endcase
      chunk.group = "alternating";
      send(chunk);
    end
    wait_idle();

    // Average the tlast intervals over each stretch of one group
    longest = 0;
    worst = 0;
    worst_group = "";
    for (int first = 1; first < tlast_cycles.size();) begin
      int last;
      int average;
      last = first;
      while (last + 1 < tlast_cycles.size() && tlast_groups[last + 1] == tlast_groups[first]) last++;
      average = (tlast_cycles[last] - tlast_cycles[first - 1]) / (last - first + 1);
      $display("stretch %s: %0d chunks, average interval %0d cycles", tlast_groups[first], last - first + 1, average);
      if (average > worst) begin
        worst = average;
        worst_group = tlast_groups[first];
      end
      first = last + 1;
    end
    for (int k = 1; k < tlast_cycles.size(); k++)
      if (tlast_cycles[k] - tlast_cycles[k - 1] > longest) longest = tlast_cycles[k] - tlast_cycles[k - 1];
    $display("longest single interval between chunk ends: %0d cycles", longest);
    $display("largest stretch average is %s", worst_group);
    $display("FIGURE chunk_cycles %0d", worst);
    if (worst > CHUNK_CYCLES_GOAL) fail($sformatf("chunk_cycles %0d is over the goal of %0d", worst, CHUNK_CYCLES_GOAL));
  endtask

  // Random chunks, beats and backpressure
  task automatic test_random();
    ready_mode = 1;
    for (int k = 0; k < 12; k++) begin
      tb_chunk chunk;
      chunk = random_chunk($sformatf("random_%0d", k));
      chunk.random_lanes = chance(50);
      chunk.gap_percent = chance(50) ? draw_below(40) : 0;
      chunk.empty_last_beat = chance(20);
      ready_percent = 30 + draw_below(71);
      send(chunk);
      wait (ingest_queue.size() == 0);
    end
    wait_idle();
  endtask

  // egress_tready toggling every cycle in both phases
  task automatic test_toggle();
    ready_mode = 2;
    for (int phase = 0; phase < 2; phase++) begin
      toggle_phase = phase;
      send(spread_chunk($sformatf("toggle_phase%0d_a", phase), 400));
      send(spread_chunk($sformatf("toggle_phase%0d_b", phase), 400));
      wait_idle();
    end
  endtask

  // Short chunks right after full ones
  // Send one sparse full chunk, then the chunk one voxel short of full, then the small ones right behind
  // it while both are in flight. A full chunk ahead of each short one would cost a sorter period each.
  task automatic test_short();
    int sizes[4] = '{3071, 1, 5, 13};
    int unsigned lanes[$];
    ready_mode = 0;
    voxel_shapes::box(20, 20, 10, 48, 48, 24, 3072, lanes);
    send(chunk_of("full", "full", lanes));
    for (int k = 0; k < 4; k++) begin
      voxel_shapes::box(100, 100, 40, 28, 28, 24, sizes[k], lanes);
      if (sizes[k] == 5) begin
        lanes[2] = with_noise(lane_word(127, 127, 63));
        lanes[3] = with_noise(lane_word(127, 127, 62));
      end
      send(chunk_of($sformatf("short_%0d", sizes[k]), "short", lanes));
    end
    wait_idle();

    // Check that a full chunk is no overflow
    fabric_step(20);
    expect_overflow(1'b0, "after a chunk of 3,072 voxels");
  endtask

  // Voxels at every tile edge, with keys that would match if an edge were ignored
  task automatic test_edges();
    int unsigned lanes[$];
    ready_mode = 1;
    ready_percent = 70;
    for (int pass = 0; pass < 2; pass++) begin
      voxel_shapes::edges(pass == 1, lanes);
      send(chunk_of($sformatf("edges_%0d", pass), "edges", lanes));
    end
    for (int face = 0; face < 2; face++) begin
      voxel_shapes::face_run(face == 1, lanes);
      send(chunk_of(face == 1 ? "face_run_y" : "face_run_x", "edges", lanes));
    end
    wait_idle();
  endtask

  // No pairs, an empty chunk and pairs in one partition
  task automatic test_sparse();
    int unsigned lanes[$];
    int unsigned empty_lanes[$];
    tb_chunk chunk;
    ready_mode = 0;
    lanes = {};
    for (int x = 0; x <= 8; x += 2) lanes.push_back(with_noise(lane_word(x, 0, 0)));
    send(chunk_of("isolated", "sparse", lanes));
    lanes = {};
    send(chunk_of("empty", "sparse", lanes));
    chunk = chunk_of("empty_random_lanes", "sparse", lanes);
    chunk.random_lanes = 1'b1;
    send(chunk);

    for (int part = 0; part < 4; part++) begin
      lanes = {};
      for (int k = 0; k < 60; k++) begin
        case (part)
          0: lanes.push_back(with_noise(lane_word(9, 9, k)));
          1: lanes.push_back(with_noise(lane_word(k, 70 - k, 5)));
          2: lanes.push_back(with_noise(lane_word(k, 9, 9)));
          default: lanes.push_back(with_noise(lane_word(k, k, 5)));
        endcase
      end
      voxel_shapes::shuffle(lanes);
      send(chunk_of($sformatf("partition_%0d_only", part), "sparse", lanes));
      send(chunk_of("empty", "sparse", empty_lanes));
    end

    // Queue 201 beats in partition 3 and 151 in partition 0 behind a stalled egress, then
    // check that partition 3, with the most beats waiting, is drained first. The stall lasts
    // 6,000 cycles after the last ingest beat, which covers the sort, the broadcast and the
    // join of both partitions (about 4,300 cycles). Beats 0 to 3 may have been taken into the
    // egress slices before the stall, so the count starts at beat 4.
    wait_idle();
    voxel_shapes::dimers(800, 600, lanes);
    chunk = chunk_of("backlog_order", "sparse", lanes);
    ready_mode = 3;
    send(chunk);
    wait (ingest_queue.size() == 0 && !sending_active);
    core_step(6000);
    beat_partitions = {};
    watch_partitions = 1'b1;
    ready_mode = 0;
    wait (expected_queue.size() == 0);
    watch_partitions = 1'b0;
    begin
      int from_larger;
      from_larger = 0;
      for (int k = 4; k < 44 && k < beat_partitions.size(); k++) from_larger += (beat_partitions[k] == 3);
      $display("backlog order: %0d of beats 4 to 43 from partition 3, %0d beats in all", from_larger,
               beat_partitions.size());
      if (from_larger < 36) fail("egress did not drain the partition with the most beats waiting first");
    end

    // End chunks on a beat with no lanes
    for (int size = 40; size <= 41; size++) begin
      voxel_shapes::box(70, 70, 30, 4, 4, 4, size, lanes);
      chunk = chunk_of($sformatf("empty_tlast_beat_%0d", size), "sparse", lanes);
      chunk.empty_last_beat = 1'b1;
      send(chunk);
    end
    wait_idle();
  endtask

  // Repeated coordinates and overlong chunks
  task automatic test_repeat();
    int unsigned lanes[$];
    logic [31:0] results[$];
    int commit;
    ready_mode = 1;
    ready_percent = 60;
    lanes = {lane_word(3, 3, 3), lane_word(3, 3, 4), lane_word(3, 3, 4), lane_word(3, 4, 4), lane_word(3, 3, 3)};
    send(chunk_of("repeat_small", "repeat", lanes));
    voxel_shapes::box(30, 30, 30, 8, 8, 8, 300, lanes);
    for (int r = 0; r < 200; r++) lanes.push_back(lanes[draw_below(lanes.size())]);
    voxel_shapes::shuffle(lanes);
    send(chunk_of("repeat_0", "repeat", lanes));

    // Keep the overlong chunk sparse, so that its few pairs leave quickly. Its 82 beats past the
    // limit leave room for a write of one among them.
    voxel_shapes::box(40, 40, 10, 40, 40, 16, 3400, lanes);
    send(chunk_of("overlong_3400", "overlong", lanes));
    send(spread_chunk("after_overlong", 300));
    watch_overflow_rise("overlong_3400");

    // Write one while overlong beats arrive in consecutive cycles
    commit = fabric_cycle + 2;
    ahb_run({op(1'b1, STATUS_ADDR, 32'h8), op(1'b0, STATUS_ADDR), op(1'b0, STATUS_ADDR)}, results);
    if (results[1][3] !== revision_b || results[2][3] !== revision_b)
      fail($sformatf("STATUS reads %08h and %08h after a write of one among the overlong beats", results[1],
                     results[2]));
    if (irq !== revision_b) fail($sformatf("irq is %b after a write of one among the overlong beats", irq));
    if (commit < overlong_first_edge + OVERFLOW_SET_CYCLES || overlong_unbroken_edge < commit)
      fail("the write of one did not fall among overlong beats in consecutive cycles, so it tested nothing");
    else
      $display("write of one took effect %0d fabric cycles after the first overlong beat, among consecutive beats",
               commit - overlong_first_edge);

    // Clear done alone, then overflow once the request has ended
    // Time the overflow write for the first fabric edge past the request's limit, 13 cycles after
    // the last overlong beat, so that the clear is tested at the limit while the chunk's pairs still leave.
    wait (!overlong_open);
    $display("overlong beats ran for %0d fabric cycles, in consecutive core cycles for the first %0d",
             overlong_last_edge - overlong_first_edge, overlong_unbroken_edge - overlong_first_edge);
    fabric_step();
    while (fabric_cycle < overlong_last_edge + OVERFLOW_REQUEST_CYCLES - 3) fabric_step();
    commit = fabric_cycle + 4;
    ahb_run({op(1'b1, STATUS_ADDR, 32'h4), op(1'b0, STATUS_ADDR), op(1'b1, STATUS_ADDR, 32'h8), op(1'b0, STATUS_ADDR),
              op(1'b0, STATUS_ADDR)}, results);
    if (results[1][3] !== revision_b) fail($sformatf("STATUS reads %08h after clearing done alone", results[1]));
    if (results[3][3] !== 1'b0 || results[4][3] !== 1'b0)
      fail($sformatf("STATUS reads %08h and %08h after a write of one once the request has ended", results[3],
                     results[4]));
    if (irq !== 1'b0) fail($sformatf("irq is %b after clearing STATUS.overflow", irq));
    $display("write of one took effect %0d fabric cycles after the last overlong beat, %0d after the first",
             commit - overlong_last_edge, commit - overlong_first_edge);
    if (commit <= overlong_last_edge + OVERFLOW_REQUEST_CYCLES)
      fail("the clearing write came before the request's limit");
    if (!chunk_outstanding(overlong_number)) fail("the overlong chunk completed before the clearing write");

    // Check that nothing sets it again as the chunk completes
    wait_idle();
    fabric_step(20);
    ahb_run({op(1'b0, CTRL_ADDR), op(1'b0, STATUS_ADDR), op(1'b1, STATUS_ADDR, 32'h4), op(1'b0, STATUS_ADDR)}, results);
    if (results[0] !== 32'h0) fail($sformatf("CTRL reads %08h, expected done_irq_en clear", results[0]));
    if (results[1] !== 32'h4) fail($sformatf("STATUS reads %08h after the overlong chunk", results[1]));
    if (results[3] !== 32'h0) fail($sformatf("STATUS reads %08h after clearing done", results[3]));
    if (irq !== 1'b0) fail($sformatf("irq is %b after the overlong chunk", irq));
    $display(revision_b ? "STATUS.overflow stayed clear as the overlong chunk completed"
                        : "STATUS bit 3 stayed clear through the overlong chunk");

    // Run a normal chunk after the clear
    send(spread_chunk("after_clear", 200));
    wait_idle();
    fabric_step(20);
    expect_overflow(1'b0, "after a normal chunk");
  endtask

  // Eight slabs at alternating x
  task automatic test_slab();
    int unsigned lanes[$];
    ready_mode = 0;
    for (int pass = 0; pass < 2; pass++) begin
      voxel_shapes::slabs(20, 40, 10, 8, 16, 8, lanes);
      if (pass == 1) voxel_shapes::shuffle(lanes);
      send(chunk_of($sformatf("slabs_%0d", pass), "slab", lanes));
    end
    wait_idle();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] chunks_before;
    int fall;
    ready_mode = 1;
    ready_percent = 80;

    // Reset the core among overlong beats, with STATUS.overflow set
    send(overlong_chunk("overlong_reset", 3400));
    watch_overflow_rise("overlong_reset");
    @(posedge core_clk);
    core_reset_length = 60;
    core_reset_request = 1'b1;
    wait (core_reset_request == 1'b0);
    fall = reset_fall_cycle;
    $display("core reset with %0d of 3,400 voxels sent", sending_sent);

    // Check that the bit stays through the reset
    wait (core_cycle >= fall + 2 + 12);
    fabric_step();
    expect_overflow(1'b1, "in a core reset");
    wait (core_cycle >= reset_rise_cycle + 4);
    fabric_step(20);
    expect_overflow(1'b1, "after a core reset");

    // Clear it, though the dropped chunk never completes
    if (fabric_cycle + 2 <= overlong_last_edge + OVERFLOW_REQUEST_CYCLES ||
        fabric_cycle + 2 <= reset_entry_edge + OVERFLOW_REQUEST_CYCLES)
      fail("the clear of STATUS.overflow came before the request's limit");
    ahb_write(STATUS_ADDR, 32'h8);
    expect_overflow(1'b0, "after clearing it past a core reset");
    if (revision_b)
      $display("STATUS.overflow held through the core reset and cleared %0d fabric cycles after the core entered it",
               fabric_cycle - reset_entry_edge);
    else
      $display("STATUS bit 3 stayed clear through the overlong beats and the core reset");

    // Reset in mid-traffic, and check that no reset sets the bit again
    ahb_write(CTRL_ADDR, 32'h2);
    for (int k = 0; k < 4; k++) send(spread_chunk($sformatf("before_reset_%0d", k), 700));
    send(spread_chunk("after_reset", 700));
    wait (chunks_completed >= 1 && received_beats > 100);
    fabric_step(20);
    ahb_read(CHUNKS_ADDR, chunks_before);
    wait (received_beats > 100);
    @(posedge core_clk);
    core_reset_length = 60;
    core_reset_request = 1'b1;
    wait (core_reset_request == 1'b0);
    fall = reset_fall_cycle;

    // Check the register file in reset and after it
    wait (core_cycle >= fall + 2 + 12);
    fabric_step();
    ahb_read(STATUS_ADDR, value);
    if (value[1:0] != 2'b00) fail($sformatf("STATUS.busy or halted is set in core reset: %08h", value));
    if (value[3] !== 1'b0) fail($sformatf("STATUS.overflow is set in a core reset: %08h", value));
    wait (core_cycle >= reset_rise_cycle + 4);
    fabric_step();
    begin
      logic [31:0] results[$];
      ahb_run({op(1'b0, CTRL_ADDR), op(1'b1, CTRL_ADDR, 32'h2), op(1'b0, CTRL_ADDR), op(1'b0, CHUNKS_ADDR),
                op(1'b0, STATUS_ADDR)}, results);
      if (results[0] !== 32'h2) fail($sformatf("CTRL lost its value in a core reset: %08h", results[0]));
      if (results[2] !== 32'h2) fail($sformatf("CTRL reads %08h after a write in the first cycle", results[2]));
      if (results[3] < chunks_before) fail($sformatf("CHUNKS went from %0d to %0d", chunks_before, results[3]));
      if (!results[4][2]) fail("STATUS.done was cleared by a core reset");
      if (results[4][3] !== 1'b0) fail("STATUS.overflow was set by a core reset");
    end
    wait_idle();
    if (first_accept_after_reset < 0) fail("no ingest beat was accepted after the core reset");

    // Reset again in mid-traffic with test_mode high, which makes core_rst_n a synchronous reset
    for (int k = 0; k < 2; k++) send(spread_chunk($sformatf("test_mode_%0d", k), 400));
    wait (received_beats > 10);
    core_step();
    test_mode <= 1'b1;
    reset_entry = 1;
    reset_exit = 1;
    core_step(2);
    core_reset_length = 8;
    core_reset_request = 1'b1;
    wait (core_reset_request == 1'b0);
    wait (core_cycle >= reset_rise_cycle + 6);

    // Then a reset of one cycle in test mode, in mid-traffic, which every
    // copy of the reset must take at that one edge: a copy that followed
    // the synchronizer would miss it and leave its partition's pairs of
    // the dropped chunk to come out after the reset
    for (int k = 0; k < 2; k++) send(spread_chunk($sformatf("test_mode_short_%0d", k), 400));
    wait (received_beats > 10);
    core_step(2);
    core_reset_length = 1;
    core_reset_request = 1'b1;
    wait (core_reset_request == 1'b0);
    wait (core_cycle >= reset_rise_cycle + 6);
    core_step();
    test_mode <= 1'b0;
    send(spread_chunk("after_test_mode", 300));
    wait_idle();
    if (first_accept_after_reset < 0) fail("no ingest beat was accepted after the test-mode reset");
    reset_entry = 2;
    reset_exit = 4;
    fabric_step(20);
    expect_read(STATUS_ADDR, 32'h0, 32'h8, "after the test-mode resets");
  endtask

  // Fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    logic [31:0] results[$];
    int completed_at_reset;
    int completed_before_window;
    ready_mode = 0;
    send(overlong_chunk("overlong_3073", VOXEL_LIMIT + 1));
    for (int k = 0; k < 4; k++) send(spread_chunk($sformatf("traffic_%0d", k), 800));

    // Clear an overflow of one voxel by a fabric reset, with the chunk still in the core
    // Hold the reset off well past the handshake, because a request still up when the reset
    // ends sets the bit again.
    watch_overflow_rise("overlong_3073");
    wait (!overlong_open);
    fabric_step();
    while (fabric_cycle < overlong_last_edge + 40) fabric_step();
    expect_overflow(1'b1, "before a fabric reset");
    fabric_rst_n <= 1'b0;
    chunks_since_fabric_reset = 0;
    $display("fabric reset %s at core cycle %0d", revision_b ? "with STATUS.overflow set" : "after an overlong chunk",
             core_cycle);
    fabric_step(8);
    fabric_rst_n <= 1'b1;
    ahb_run({op(1'b0, STATUS_ADDR), op(1'b0, STATUS_ADDR)}, results);
    if (results[0][31:3] !== '0 || results[1][31:3] !== '0)
      fail($sformatf("STATUS reads %08h, %08h after a fabric reset", results[0], results[1]));
    if (irq !== 1'b0) fail("irq is high right after a fabric reset");
    fabric_step(20);
    expect_overflow(1'b0, "20 cycles after a fabric reset");
    $display("STATUS bit 3 clear after the fabric reset and 20 cycles later");
    ahb_write(CTRL_ADDR, 32'h2);

    // Reset twice more in mid-traffic
    for (int round = 0; round < 2; round++) begin
      wait (chunks_completed >= 2 + 2 * round && received_beats > 100);
      fabric_step();
      if (irq !== 1'b1) fail("irq is not high with STATUS.done and done_irq_en set");
      if (round == 0) expect_read(STATUS_ADDR, 32'h4, 32'hc, "after the overlong chunk completed past a fabric reset");

      // Hold the fabric reset for eight cycles
      completed_before_window = chunks_completed;
      fabric_step(20);
      fabric_rst_n <= 1'b0;
      completed_at_reset = chunks_completed;
      chunks_since_fabric_reset = 0;
      $display("fabric reset asserted at core cycle %0d", core_cycle);
      fabric_step(8);
      fabric_rst_n <= 1'b1;
      $display("fabric reset released at core cycle %0d", core_cycle);

      // Access the registers from the first cycle after the reset
      if (round == 0) begin
        ahb_run({op(1'b0, CTRL_ADDR), op(1'b0, STATUS_ADDR), op(1'b0, ID_ADDR)}, results);
        if (results[0] !== 32'h0) fail($sformatf("CTRL reads %08h after a fabric reset", results[0]));
        if (results[1][3] !== 1'b0 || results[1][31:4] !== '0) fail($sformatf("STATUS reads %08h", results[1]));
        if (results[2] !== ID_VALUE) fail($sformatf("ID reads %08h in the first cycles", results[2]));
        ahb_write(CTRL_ADDR, 32'h2);
      end else begin
        ahb_run({op(1'b1, CTRL_ADDR, 32'h2), op(1'b0, CTRL_ADDR)}, results);
        if (results[1] !== 32'h2) fail($sformatf("a write in the first cycle after a fabric reset was lost: %08h",
                                                 results[1]));
      end
      if (irq !== 1'b0 && chunks_since_fabric_reset == 0) fail("irq is high right after a fabric reset");
    end
    wait_idle();
    fabric_step(20);
    ahb_run({op(1'b0, CHUNKS_ADDR)}, results);
    if (results[0] < chunks_since_fabric_reset || results[0] > chunks_since_fabric_reset + (completed_at_reset - completed_before_window))
      fail($sformatf("CHUNKS reads %0d, expected %0d since the fabric reset", results[0], chunks_since_fabric_reset));
    else
      $display("CHUNKS reads %0d after the fabric reset", results[0]);
  endtask

  // Register access, interrupt and halt
  task automatic test_regs();
    logic [31:0] results[$];
    logic [31:0] value;
    int accepted;
    ready_mode = 0;

    // Check reset values and the address map
    ahb_run({op(1'b0, ID_ADDR), op(1'b0, CTRL_ADDR), op(1'b0, STATUS_ADDR), op(1'b0, CHUNKS_ADDR),
              op(1'b0, 12'h010), op(1'b0, 12'hffc), op(1'b0, 12'h003), op(1'b0, 12'h800)}, results);
    if (results[0] !== ID_VALUE) fail($sformatf("ID reads %08h", results[0]));
    if (results[1] !== 0) fail($sformatf("CTRL resets to %08h", results[1]));
    if (results[2] !== 0) fail($sformatf("STATUS resets to %08h", results[2]));
    if (results[3] !== 0) fail($sformatf("CHUNKS resets to %08h", results[3]));
    if (results[4] !== 0 || results[5] !== 0 || results[7] !== 0) fail("an unused address does not read 0");
    if (results[6] !== ID_VALUE) fail("address bits 1:0 are not ignored");

    // Check ignored writes and read after write
    ahb_run({op(1'b1, ID_ADDR, 32'h0), op(1'b1, 12'h010, 32'hffff_ffff), op(1'b1, CTRL_ADDR, 32'hffff_fffe),
              op(1'b0, CTRL_ADDR), op(1'b1, CTRL_ADDR, 32'h0, 3'd0), op(1'b0, CTRL_ADDR),
              op(1'b1, CTRL_ADDR, 32'h0, 3'd1), op(1'b0, CTRL_ADDR), op(1'b0, ID_ADDR), op(1'b0, 12'h010),
              op(1'b1, CTRL_ADDR, 32'h0), op(1'b0, CTRL_ADDR), op(1'b0, CTRL_ADDR, 0, 3'd0)}, results);
    if (results[3] !== 32'h2) fail($sformatf("CTRL reads %08h after writing ffff_fffe", results[3]));
    if (results[5] !== 32'h2) fail("a byte write changed CTRL");
    if (results[7] !== 32'h2) fail("a halfword write changed CTRL");
    if (results[8] !== ID_VALUE) fail("a write changed ID");
    if (results[9] !== 0) fail("a write to an unused address reads back");
    if (results[11] !== 0) fail("CTRL does not read 0 after writing 0");
    if (results[12] !== 0) fail("a byte read of CTRL is wrong");

    // Check that a write is taken only when selected, NONSEQ or SEQ, and ready; the unready one
    // follows a transfer to another slave, whose data phase holds hready low
    ahb_run({op(1'b1, CTRL_ADDR, 32'h2, 3'd2, 2'b01), op(1'b0, CTRL_ADDR), op(1'b1, CTRL_ADDR, 32'h2, 3'd2, 2'b00),
              op(1'b0, CTRL_ADDR), op(1'b1, CTRL_ADDR, 32'h2, 3'd2, 2'b10, 1'b0),
              op(1'b1, CTRL_ADDR, 32'h2, 3'd2, 2'b10, 1'b1, 1'b0), op(1'b0, CTRL_ADDR),
              op(1'b1, CTRL_ADDR, 32'h2, 3'd2, 2'b11), op(1'b0, CTRL_ADDR), op(1'b1, CTRL_ADDR, 32'h0),
              op(1'b0, CTRL_ADDR, 0, 3'd2, 2'b11), op(1'b0, ID_ADDR, 0, 3'd2, 2'b10, 1'b0),
              op(1'b0, ID_ADDR, 0, 3'd2, 2'b00)}, results);
    if (results[1] !== 0) fail("a BUSY write changed CTRL");
    if (results[3] !== 0) fail("an IDLE write changed CTRL");
    if (results[6] !== 0) fail("a write without hsel or hready changed CTRL");
    if (results[8] !== 32'h2) fail($sformatf("a SEQ write to CTRL reads back %08h", results[8]));
    if (results[10] !== 0) fail($sformatf("a SEQ read of CTRL gave %08h after writing 0", results[10]));

    // Check busy, done and the interrupt
    send(spread_chunk("regs_0", 600));
    wait (chunks_started >= 1);
    fabric_step(4);
    expect_read(STATUS_ADDR, 32'h1, 32'h1, "busy during a chunk");
    wait_idle();
    fabric_step(20);
    expect_read(STATUS_ADDR, 32'h4, 32'hffff_ffff, "after one chunk");
    expect_read(CHUNKS_ADDR, 32'h1, 32'hffff_ffff, "after one chunk");
    if (irq !== 1'b0) fail("irq is high with done_irq_en clear");
    ahb_write(CTRL_ADDR, 32'h2);
    fabric_step(2);
    if (irq !== 1'b1) fail("irq is low with STATUS.done and done_irq_en set");
    ahb_write(STATUS_ADDR, 32'h0);
    ahb_write(STATUS_ADDR, 32'h4, 3'd0);
    fabric_step(2);
    expect_read(STATUS_ADDR, 32'h4, 32'h4, "done after ignored writes");
    if (irq !== 1'b1) fail("irq fell without a clearing write");
    ahb_write(STATUS_ADDR, 32'h4);
    fabric_step(2);
    expect_read(STATUS_ADDR, 32'h0, 32'hffff_ffff, "after clearing done");
    if (irq !== 1'b0) fail("irq stays high after clearing STATUS.done");

    // Check halt between chunks
    ahb_write(CTRL_ADDR, 32'h3);
    fabric_step(8);
    expect_read(STATUS_ADDR, 32'h2, 32'h3, "halted");
    accepted = ingest_beats;
    send(spread_chunk("regs_held", 500));
    core_step(200);
    if (ingest_beats != accepted) fail("an ingest beat was accepted while CTRL.halt is set");
    ahb_write(CTRL_ADDR, 32'h2);
    wait_idle();
    fabric_step(20);
    expect_read(STATUS_ADDR, 32'h4, 32'hffff_ffff, "after the held chunk");
    if (irq !== 1'b1) fail("irq is low after the held chunk");

    // Check that a chunk in progress finishes under halt
    begin
      tb_chunk chunk;
      chunk = spread_chunk("regs_slow", 400);
      chunk.gap_percent = 60;
      accepted = ingest_beats;
      send(chunk);
      send(spread_chunk("regs_after_halt", 300));
      wait (chunks_started >= 3 && ingest_beats > accepted + 20);
      ahb_write(CTRL_ADDR, 32'h3);
      wait (ingest_queue.size() == 0);
      fabric_step(10);
      accepted = chunks_started;
      core_step(300);
      if (chunks_started != accepted) fail("a new chunk started while CTRL.halt is set");
      expect_read(STATUS_ADDR, 32'h2, 32'h2, "halted after a chunk");
      ahb_write(CTRL_ADDR, 32'h0);
      wait_idle();
    end
    fabric_step(20);
    expect_read(CHUNKS_ADDR, chunks_since_fabric_reset, 32'hffff, "at the end");
    expect_read(STATUS_ADDR, 32'h4, 32'hffff_ffff, "at the end");
  endtask

  // Core resets while CTRL.halt is set
  // Offer the chunk before the reset, during it, or in the first cycle after the core leaves it,
  // and move each reset by one more core cycle against the fabric clock.
  task automatic test_halt_core_reset();
    int lengths[5] = '{6, 1, 3, 17, 40};
    ready_mode = 0;
    watchdog_cycles = core_cycle + 30000;
    for (int round = 0; round < 5; round++) begin
      tb_chunk chunk;
      int beats;
      int started;
      int first_high;
      int watch_end;
      string offered;
      logic [31:0] value;

      // Halt with the port idle
      ahb_write(CTRL_ADDR, 32'h1);
      core_step(20);
      if (ingest_tready !== 1'b0) fail($sformatf("ingest_tready is %b 20 core cycles after CTRL.halt was set", ingest_tready));
      expect_read(STATUS_ADDR, 32'h2, 32'h3, "with CTRL.halt set and the port idle");
      chunk = chunk_of($sformatf("halted_%0d", round), "halt", {with_noise(lane_word(7, 7, 7)), with_noise(lane_word(7, 7, 8))});
      beats = ingest_beats;
      started = chunks_started;
      core_step(round);

      // Offer the chunk and reset the core
      if (round < 3) begin
        send(chunk);
        core_step(8);
      end
      core_reset_length = lengths[round];
      core_reset_request = 1'b1;
      while (core_reset_request) core_step();
      if (round == 3) begin
        core_step(4);
        send(chunk);
      end
      while (!core_rst_n) core_step();
      if (round == 4) begin
        while (core_cycle < reset_rise_cycle + reset_exit - 1) core_step();
        send(chunk);
      end
      offered = "before it";
      if (round == 3) offered = "during it";
      if (round == 4) offered = "as the core leaves it";
      $display("halt round %0d: core reset of %0d cycles, chunk offered %s", round, lengths[round], offered);

      // Watch ingest_tready after the release
      first_high = -1;
      watch_end = reset_rise_cycle + 400;
      while (core_cycle < watch_end) begin
        @(negedge core_clk);
        if (ingest_tready !== 1'b0 && first_high < 0) begin
          first_high = core_cycle - reset_rise_cycle;
          fail($sformatf("ingest_tready is %b %0d core edges after core_rst_n rose, with CTRL.halt set (reset of %0d cycles)",
                         ingest_tready, first_high, lengths[round]));
        end
      end
      core_step();
      if (ingest_beats != beats)
        fail($sformatf("the halted chunk was taken after a core reset of %0d cycles (%0d beats, %0d chunks started)",
                       lengths[round], ingest_beats - beats, chunks_started - started));
      else
        $display("halt round %0d: ingest_tready low for 400 core cycles after the reset", round);
      ahb_read(CTRL_ADDR, value);
      if (value !== 32'h1) fail($sformatf("CTRL reads %08h after a core reset, expected 00000001", value));
      expect_read(STATUS_ADDR, 32'h2, 32'h3, "after a core reset with CTRL.halt set");

      // Release the halt and check the chunk's kernel map
      ahb_write(CTRL_ADDR, 32'h0);
      drain($sformatf("halt round %0d", round));
      if (chunks_started != started + 1)
        fail($sformatf("halt round %0d: %0d chunks started, expected one", round, chunks_started - started));
    end
  endtask

  // Empty chunks behind a stalled egress
  task automatic test_empty_stall();
    int counts[5] = '{39, 40, 48, 100, 42};
    ready_mode = 0;
    watchdog_cycles = core_cycle + 40000;
    for (int round = 0; round < 5; round++) begin
      tb_chunk chunks[$];
      string what;
      int completed;
      bit mixed;
      mixed = round == 4;
      what = $sformatf("%0d %s chunks", counts[round], mixed ? "mixed" : "empty");
      chunks = {};
      for (int k = 0; k < counts[round]; k++) begin
        chunks.push_back(small_chunk($sformatf("stall_%0d_%0d", round, k), mixed ? k % 3 : 0, k));
        chunks[k].plain_keep = !mixed;
      end
      completed = chunks_completed;
      stall_and_release(chunks, what);
      $display("%s: %0d left egress", what, chunks_completed - completed);
      core_step(20);
    end
  endtask

  // CHUNKS, STATUS.done and STATUS.busy against bursts of chunk ends
  task automatic test_chunk_count();
    watchdog_cycles = core_cycle + 60000;
    count_burst();
    count_fabric_reset_after();
    count_core_reset_after();
    count_in_fabric_reset();
    count_busy();
  endtask

  function automatic void empty_chunks(int count, string prefix, output tb_chunk chunks[$]);
    chunks = {};
    for (int k = 0; k < count; k++) chunks.push_back(small_chunk($sformatf("%s_%0d", prefix, k), 0, k));
  endfunction

  // 24 chunk ends about four core cycles apart, then a clear of STATUS.done
  task automatic count_burst();
    tb_chunk chunks[$];
    logic [31:0] base;
    int cleared;
    int first_rise;
    int completed;
    ahb_read(CHUNKS_ADDR, base);
    ahb_write(CTRL_ADDR, 32'h2);
    empty_chunks(24, "burst", chunks);
    completed = chunks_completed;
    stall_and_release(chunks, "burst of 24", 100, 300);
    if (chunks_completed - completed == 24)
      $display("burst of 24: tlast beats %0d core cycles apart on average",
               (tlast_cycles[$] - tlast_cycles[tlast_cycles.size() - 24]) / 23);
    fabric_step_to(last_tlast_edge + 16);
    expect_register(CHUNKS_ADDR, (base + 24) & 32'hffff, "16 fabric cycles after the last of 24 tlast beats");

    // Clear STATUS.done and watch that nothing sets it again
    ahb_write(STATUS_ADDR, 32'h4);
    cleared = fabric_cycle;
    fabric_step(2);
    first_rise = -1;
    while (fabric_cycle < cleared + 200) begin
      if (fabric_cycle == cleared + 60) expect_register(STATUS_ADDR, 32'h0, "60 fabric cycles after clearing STATUS.done");
      @(negedge fabric_clk);
      if (irq !== 1'b0 && first_rise < 0) begin
        first_rise = fabric_cycle - cleared;
        fail($sformatf("irq is %b again %0d fabric cycles after STATUS.done was cleared, with no chunk in flight", irq,
                       first_rise));
      end
      fabric_step();
    end
    expect_register(STATUS_ADDR, 32'h0, "200 fabric cycles after clearing STATUS.done");
    expect_register(CHUNKS_ADDR, (base + 24) & 32'hffff, "200 fabric cycles after the clear");
    ahb_write(CTRL_ADDR, 32'h0);
  endtask

  // A fabric reset of 3 cycles after 20 chunk ends
  task automatic count_fabric_reset_after();
    int delays[4] = '{20, 40, 60, 80};
    foreach (delays[round]) begin
      tb_chunk chunks[$];
      int released;
      string what;
      what = $sformatf("20 chunks and a fabric reset %0d fabric cycles later", delays[round]);
      empty_chunks(20, $sformatf("before_fabric_reset_%0d", round), chunks);
      stall_and_release(chunks, what, 100, 300);
      fabric_step_to(last_tlast_edge + delays[round]);
      fabric_rst_n <= 1'b0;
      chunks_since_fabric_reset = 0;
      fabric_step(3);
      fabric_rst_n <= 1'b1;
      released = fabric_cycle + 1;
      fabric_step_to(released + 400);
      expect_register(CHUNKS_ADDR, 32'h0, $sformatf("400 fabric cycles after %s", what));
      expect_register(STATUS_ADDR, 32'h0, $sformatf("400 fabric cycles after %s", what));
      if (irq !== 1'b0) fail($sformatf("irq is %b after %s", irq, what));
    end
  endtask

  // A core reset 40, 70 or 100 core cycles after 12 chunk ends
  task automatic count_core_reset_after();
    int delays[3] = '{40, 70, 100};
    foreach (delays[round]) begin
      tb_chunk chunks[$];
      logic [31:0] base;
      string what;
      what = $sformatf("12 chunks and a core reset %0d core cycles later", delays[round]);
      ahb_read(CHUNKS_ADDR, base);
      empty_chunks(12, $sformatf("before_core_reset_%0d", round), chunks);
      stall_and_release(chunks, what, 100, 300);
      while (core_cycle < tlast_cycles[$] + delays[round] - 1) core_step();
      core_reset_length = 8;
      core_reset_request = 1'b1;
      while (core_reset_request || !core_rst_n) core_step();
      while (core_cycle < reset_rise_cycle + reset_exit + 2) core_step();
      fabric_step(100);
      expect_register(CHUNKS_ADDR, (base + 12) & 32'hffff, $sformatf("after %s, from %0d", what, base));
    end
  endtask

  // Chunk ends 200 core cycles or more apart, all inside a fabric reset of 3,000 cycles
  task automatic count_in_fabric_reset();
    int reset_edge;
    int released;
    int completed;
    int closest;
    ready_mode = 0;
    fabric_step();
    fabric_rst_n <= 1'b0;
    reset_edge = fabric_cycle + 1;
    chunks_since_fabric_reset = 0;
    completed = chunks_completed;
    closest = 1 << 30;
    for (int k = 0; k < 20; k++) begin
      send(small_chunk($sformatf("in_fabric_reset_%0d", k), 2 * (k % 2), k));
      drain($sformatf("chunk %0d inside the fabric reset", k));
      if (k > 0 && tlast_cycles[$] - tlast_cycles[tlast_cycles.size() - 2] < closest)
        closest = tlast_cycles[$] - tlast_cycles[tlast_cycles.size() - 2];
      core_step(200);
    end
    if (chunks_completed - completed != 20 || fabric_cycle > reset_edge + 3000 || closest < 200)
      fail($sformatf("the fabric reset did not hold 20 chunk ends 200 core cycles apart: %0d ends, %0d fabric cycles, %0d apart",
                     chunks_completed - completed, fabric_cycle - reset_edge, closest));
    else
      $display("20 chunk ends at least %0d core cycles apart in %0d fabric cycles of fabric reset", closest,
               fabric_cycle - reset_edge);
    fabric_step_to(reset_edge + 2999);
    fabric_rst_n <= 1'b1;
    released = fabric_cycle + 1;
    fabric_step_to(released + 16);
    expect_register(CHUNKS_ADDR, 32'd20, "16 fabric cycles after a fabric reset that held 20 chunk ends");
    expect_register(STATUS_ADDR, 32'h4, "16 fabric cycles after a fabric reset that held 20 chunk ends");
    fabric_step(200);
    expect_register(CHUNKS_ADDR, 32'd20, "200 fabric cycles after the fabric reset");
  endtask

  // STATUS.busy read in every fabric cycle while 20 chunks wait and then leave slowly
  // A read issued after fabric edge e shows the register after edge e + 1. STATUS.busy lags the core
  // by two to three fabric cycles, so it must read 1 from edge s + 3 of the first ingest beat to edge
  // t + 1 of the last tlast beat, and 0 from edge t + 3.
  task automatic count_busy();
    tb_chunk chunks[$];
    logic [31:0] reads[int];
    int hold_start[$];
    int hold_end[$];
    bit watching;
    int wrong;
    watching = 1'b1;
    chunks = {};
    for (int k = 0; k < 20; k++) chunks.push_back(small_chunk($sformatf("busy_%0d", k), 2 * (1 - k % 2), k));
    fork
      begin
        stall_and_release(chunks, "busy with 20 chunks", 10, 300);
        fabric_step(8);
        watching = 1'b0;
      end
      begin
        bit held;
        held = 1'b0;
        while (watching) begin
          core_step();
          if ((expected_queue.size() > 0) != held) begin
            held = expected_queue.size() > 0;
            if (held) hold_start.push_back(fabric_edges_before($realtime - core_period * 0.3));
            else hold_end.push_back(fabric_edges_before($realtime - core_period * 0.3));
          end
        end
      end
      begin
        int cycle;
        cycle = -1;
        while (watching || cycle >= 0) begin
          ahb_hsel <= watching;
          ahb_htrans <= watching ? 2'b10 : 2'b00;
          ahb_haddr <= STATUS_ADDR;
          ahb_hwrite <= 1'b0;
          ahb_hsize <= 3'd2;
          ahb_hready <= 1'b1;
          @(negedge fabric_clk);
          if (cycle >= 0) reads[cycle] = ahb_hrdata;
          cycle = watching ? fabric_cycle : -1;
          fabric_step();
        end
      end
    join

    // Judge each read against the stretches in which the core held a chunk
    wrong = 0;
    if (hold_start.size() == 0 || hold_end.size() != hold_start.size()) begin
      fail($sformatf("busy with 20 chunks: %0d stretches began and %0d ended", hold_start.size(), hold_end.size()));
      return;
    end
    $display("busy with 20 chunks: %0d stretches with a chunk held, %0d STATUS reads", hold_start.size(), reads.size());
    foreach (reads[e]) begin
      bit must_be_set;
      bit must_be_clear;
      must_be_set = 1'b0;
      must_be_clear = e >= hold_end[$] + 2;
      foreach (hold_start[k]) if (e + 1 >= hold_start[k] + 3 && e <= hold_end[k]) must_be_set = 1'b1;
      if ((must_be_set && reads[e][0] !== 1'b1) || (must_be_clear && reads[e][0] !== 1'b0)) begin
        if (wrong < report_limit)
          fail($sformatf("STATUS reads %08h %0d fabric cycles after the first ingest beat, %0d before the last tlast beat, with %s",
                         reads[e], e - hold_start[0], hold_end[$] - e, must_be_set ? "a chunk held" : "none held"));
        wrong++;
      end
    end
    if (wrong > report_limit) fail($sformatf("busy with 20 chunks: %0d STATUS reads wrong in all", wrong));
    else if (wrong == 0) $display("STATUS.busy read 1 throughout the 20 chunks and fell after the last");
  endtask

  // Reset both domains between the tests of one run
  task automatic restart();
    drain("before the next test");
    ready_mode = 0;
    core_step(20);
    recover_core();
    fabric_step();
    fabric_rst_n <= 1'b0;
    chunks_since_fabric_reset = 0;
    fabric_step(6);
    fabric_rst_n <= 1'b1;
    fabric_step(2);
    watchdog_cycles = 400000;
  endtask

  // End the run with its verdict
  task automatic finish_run();
    if (expected_queue.size() != 0 || ingest_queue.size() != 0)
      fail($sformatf("%0d chunks never completed", expected_queue.size() + ingest_queue.size()));
    $display("%0d chunks, %0d pairs, %0d ingest beats in %0d core cycles", chunks_completed, pairs_seen, ingest_beats,
             core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int seed;
    string revision;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("revision=%s", revision)) revision_b = revision == "B";
    if (!$value$plusargs("report_limit=%d", report_limit)) report_limit = 8;
    seed_random(seed + test_name.len() * 7919 + int'(test_name.getc(0)));
    $display("test %s, seed %0d, JOIN_LANES %0d, revision %s", test_name, seed, LANES, revision_b ? "B" : "A");

    // Reset both domains
    fabric_step(6);
    fabric_rst_n <= 1'b1;
    fabric_armed = 1'b1;
    core_step(2);
    core_rst_n <= 1'b1;
    reset_rise_cycle = core_cycle;
    core_step(6);

    // Run each test of a comma-separated list, resetting both domains between them
    begin
      string names[$];
      int from;
      from = 0;
      for (int k = 0; k <= test_name.len(); k++)
        if (k == test_name.len() || test_name.getc(k) == ",") begin
          names.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end
      foreach (names[k]) begin
        if (k > 0) restart();
        $display("test %s from core cycle %0d", names[k], core_cycle);
        case (names[k])
          "workload": test_workload();
          "random": test_random();
          "toggle": test_toggle();
          "short": test_short();
          "edges": test_edges();
          "sparse": test_sparse();
          "repeat": test_repeat();
          "slab": test_slab();
          "core_reset": test_core_reset();
          "fabric_reset": test_fabric_reset();
          "regs": test_regs();
          "halt_core_reset": test_halt_core_reset();
          "empty_stall": test_empty_stall();
          "chunk_count": test_chunk_count();
          default: fail($sformatf("unknown test %s", names[k]));
        endcase
      end
    end

    // Check that nothing more leaves egress
    wait_idle();
    core_step(100);
    finish_run();
  end

endmodule
