// Kernel map reference model

package kmb_model_pkg;

  localparam int MAX_VOXELS = 3072;
  localparam int IDENTITY_CODE = 13;
  localparam int KEY_END = 32'h4000_0000;

  typedef int unsigned word_queue_t[$];

  // Coordinate fields
  function automatic int unsigned coordinate_key(int x, int y, int z);
    return ($unsigned(x) << 13) | ($unsigned(y) << 6) | $unsigned(z);
  endfunction

  function automatic int unsigned lane_word(int x, int y, int z);
    return ($unsigned(x) & 32'h7f) | (($unsigned(y) & 32'h7f) << 8) | (($unsigned(z) & 32'h3f) << 16);
  endfunction

  function automatic int unsigned lane_key(int unsigned lane);
    return coordinate_key(int'(lane & 32'h7f), int'((lane >> 8) & 32'h7f), int'((lane >> 16) & 32'h3f));
  endfunction

  function automatic int key_x(int unsigned key);
    return int'((key >> 13) & 32'h7f);
  endfunction

  function automatic int key_y(int unsigned key);
    return int'((key >> 6) & 32'h7f);
  endfunction

  function automatic int key_z(int unsigned key);
    return int'(key & 32'h3f);
  endfunction

  // Offsets and pair words
  function automatic int offset_code(int dx, int dy, int dz);
    return 9 * (dx + 1) + 3 * (dy + 1) + (dz + 1);
  endfunction

  function automatic int code_dx(int code);
    return code / 9 - 1;
  endfunction

  function automatic int code_dy(int code);
    return (code / 3) % 3 - 1;
  endfunction

  function automatic int code_dz(int code);
    return code % 3 - 1;
  endfunction

  function automatic int unsigned pair_word(int code, int unsigned input_index, int unsigned output_index);
    return (($unsigned(code) & 32'h1f) << 24) | ((input_index & 32'hfff) << 12) | (output_index & 32'hfff);
  endfunction

  function automatic int pair_code(int unsigned pair);
    return int'((pair >> 24) & 32'h1f);
  endfunction

  function automatic int unsigned pair_input(int unsigned pair);
    return (pair >> 12) & 32'hfff;
  endfunction

  function automatic int unsigned pair_output(int unsigned pair);
    return pair & 32'hfff;
  endfunction

  function automatic bit inside_tile(int x, int y, int z);
    return x >= 0 && x < 128 && y >= 0 && y < 128 && z >= 0 && z < 64;
  endfunction

  // Kernel map algorithms
  // Keep these as static methods: Verilator inlines package functions at every call site and
  // unrolls their constant-bound loops there, which made the bench's C++ too large to build.
  class kmb_map;

    // Sort ascending, bottom-up merge
    static function automatic void sort_words(ref int unsigned words[$]);
      int unsigned scratch[$];
      int n;
      n = words.size();
      scratch = words;
      for (int width = 1; width < n; width = width * 2) begin
        for (int low = 0; low < n; low = low + 2 * width) begin
          int middle;
          int high;
          int left;
          int right;
          middle = (low + width < n) ? low + width : n;
          high = (low + 2 * width < n) ? low + 2 * width : n;
          left = low;
          right = middle;
          for (int k = low; k < high; k++) begin
            if (left < middle && (right >= high || words[left] <= words[right])) begin
              scratch[k] = words[left];
              left++;
            end else begin
              scratch[k] = words[right];
              right++;
            end
          end
        end
        words = scratch;
      end
    endfunction

    // Build the sorted list of a chunk from its lanes in arrival order
    static function automatic void sorted_list(input int unsigned lanes[$], output int unsigned entries[$]);
      int n;
      entries = {};
      n = (lanes.size() < MAX_VOXELS) ? lanes.size() : MAX_VOXELS;
      for (int index = 0; index < n; index++) begin
        entries.push_back((lane_key(lanes[index]) << 12) | $unsigned(index));
      end
      sort_words(entries);
    endfunction

    // Shifted key and edge flag of one stream entry
    static function automatic int shifted_key(int unsigned entry, int dx, int dy, int dz);
      return int'(entry >> 12) + dx * 8192 + dy * 64 + dz;
    endfunction

    static function automatic bit leaves_tile(int unsigned entry, int dx, int dy, int dz);
      int unsigned key;
      key = entry >> 12;
      return !inside_tile(key_x(key) + dx, key_y(key) + dy, key_z(key) + dz);
    endfunction

    // Join walk of one partition offset and its negation
    static function automatic void walk_offset(input int unsigned entries[$], input int code, input int lanes,
                                        input bit revision_b, ref int unsigned pairs[$]);
      int n;
      int dx;
      int dy;
      int dz;
      int s;
      int l;
      int steps;
      n = entries.size();
      dx = code_dx(code);
      dy = code_dy(code);
      dz = code_dz(code);
      s = 0;
      l = 0;
      steps = 0;
      while (s < n && l < n) begin
        int max_stream;
        int max_list;
        int list_advance;
        int stream_advance;

        // Match each stream lane against the lowest equal list lane
        begin
          int j;
          j = 0;
          for (int i = 0; i < lanes && s + i < n; i++) begin
            int target;
            target = shifted_key(entries[s + i], dx, dy, dz);
            while (j < lanes && l + j < n && int'(entries[l + j] >> 12) < target) j++;
            if (j < lanes && l + j < n && int'(entries[l + j] >> 12) == target && !leaves_tile(entries[s + i], dx, dy, dz)) begin
              pairs.push_back(pair_word(code, entries[l + j] & 32'hfff, entries[s + i] & 32'hfff));
              pairs.push_back(pair_word(26 - code, entries[s + i] & 32'hfff, entries[l + j] & 32'hfff));
            end
          end
        end

        // Advance both windows
        max_stream = (s + lanes - 1 < n) ? shifted_key(entries[s + lanes - 1], dx, dy, dz) : KEY_END;
        max_list = (l + lanes - 1 < n) ? int'(entries[l + lanes - 1] >> 12) : KEY_END;
        list_advance = 0;
        for (int j = 0; j < lanes; j++) begin
          int key;
          key = (l + j < n) ? int'(entries[l + j] >> 12) : KEY_END;
          if (key <= max_stream) list_advance++;
        end
        if (max_stream < max_list || (revision_b && max_stream == max_list)) begin
          stream_advance = lanes;
        end else begin
          stream_advance = 0;
          for (int i = 0; i < lanes; i++) begin
            int key;
            key = (s + i < n) ? shifted_key(entries[s + i], dx, dy, dz) : KEY_END;
            if (key < max_list) stream_advance++;
          end
        end
        s += stream_advance;
        l += list_advance;

        // Guard against a walk that stops advancing
        steps++;
        if (steps > 2 * n + 2) begin
          $display("MODEL ERROR: walk of code %0d did not finish", code);
          break;
        end
      end
    endfunction

    // Every pair of a chunk by the join walk, in walk order
    static function automatic void join_pairs(input int unsigned entries[$], input int lanes, input bit revision_b,
                                       output int unsigned pairs[$]);
      pairs = {};
      for (int code = 14; code <= 26; code++) begin
        walk_offset(entries, code, lanes, revision_b, pairs);
      end
    endfunction

    // Every pair of a chunk by brute force over the sorted list
    static function automatic void brute_pairs(input int unsigned entries[$], output int unsigned pairs[$]);
      int n;
      pairs = {};
      n = entries.size();
      for (int o = 0; o < n; o++) begin
        int unsigned key;
        key = entries[o] >> 12;
        for (int code = 0; code < 27; code++) begin
          int x;
          int y;
          int z;
          int low;
          int high;
          int unsigned target;
          if (code == IDENTITY_CODE) continue;
          x = key_x(key) + code_dx(code);
          y = key_y(key) + code_dy(code);
          z = key_z(key) + code_dz(code);
          if (!inside_tile(x, y, z)) continue;
          target = coordinate_key(x, y, z);

          // Find the first entry with the target key
          low = 0;
          high = n;
          while (low < high) begin
            int middle;
            middle = (low + high) / 2;
            if ((entries[middle] >> 12) < target) low = middle + 1;
            else high = middle;
          end
          for (int i = low; i < n && (entries[i] >> 12) == target; i++) begin
            pairs.push_back(pair_word(code, entries[i] & 32'hfff, entries[o] & 32'hfff));
          end
        end
      end
    endfunction

    // Compare two pair sets, both sorted; returns the number of differences
    static function automatic int compare_pairs(input int unsigned expected[$], input int unsigned actual[$],
                                         input string label, input int report_limit);
      int e;
      int a;
      int differences;
      e = 0;
      a = 0;
      differences = 0;
      while (e < expected.size() || a < actual.size()) begin
        if (a > 0 && a < actual.size() && actual[a] == actual[a - 1]) begin
          if (differences < report_limit) $display("%s: repeated pair %08h", label, actual[a]);
          differences++;
          a++;
        end else if (a >= actual.size() || (e < expected.size() && expected[e] < actual[a])) begin
          if (differences < report_limit) $display("%s: missing pair %08h", label, expected[e]);
          differences++;
          e++;
        end else if (e >= expected.size() || actual[a] < expected[e]) begin
          if (differences < report_limit) $display("%s: extra pair %08h", label, actual[a]);
          differences++;
          a++;
        end else begin
          e++;
          a++;
        end
      end
      return differences;
    endfunction

    // Pack pairs into egress beats: data, keep and last per beat
    static function automatic void pack_beats(input int unsigned pairs[$], output logic [288:0] beats[$]);
      int slot;
      logic [288:0] beat;
      beats = {};
      beat = '0;
      slot = 0;
      foreach (pairs[p]) begin
        beat[32 * slot +: 32] = pairs[p];
        beat[256 + 4 * slot +: 4] = 4'hf;
        slot++;
        if (slot == 8) begin
          beats.push_back(beat);
          beat = '0;
          slot = 0;
        end
      end
      if (slot != 0 || beats.size() == 0) beats.push_back(beat);
      beats[beats.size() - 1][288] = 1'b1;
    endfunction

  endclass

endpackage
