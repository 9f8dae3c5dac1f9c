// Join walk model and chunk shapes

  // Pack a result as {code, in, out}
  function automatic int pair_word(int c, int in_index, int out_index);
    return (c << 24) | (in_index << 12) | out_index;
  endfunction

  // Walk one offset as the specification defines it
  function automatic void walk(int c);
    int ox;
    int oy;
    int oz;
    int offset;
    int s;
    int l;
    ox = c / 9 - 1;
    oy = (c / 3) % 3 - 1;
    oz = c % 3 - 1;
    offset = ox * 8192 + oy * 64 + oz;
    s = 0;
    l = 0;
    while (s < count && l < count) begin
      int max_stream;
      int max_list;
      int list_step;
      int stream_step;
      for (int i = 0; i < LANES; i++) begin
        if (s + i < count) begin
          int key;
          int x;
          int y;
          int z;
          key = keys[s + i];
          x = key >> 13;
          y = (key >> 6) & 127;
          z = key & 63;
          if (x + ox >= 0 && x + ox <= 127 && y + oy >= 0 && y + oy <= 127 && z + oz >= 0 && z + oz <= 63) begin
            for (int j = 0; j < LANES; j++) begin
              if (l + j < count && keys[l + j] == key + offset) begin
                expected.push_back(pair_word(c, indexes[l + j], indexes[s + i]));
                break;
              end
            end
          end
        end
      end
      max_stream = (s + LANES - 1 < count) ? keys[s + LANES - 1] + offset : INFINITY;
      max_list = (l + LANES - 1 < count) ? keys[l + LANES - 1] : INFINITY;
      list_step = 0;
      for (int j = 0; j < LANES; j++) begin
        if (((l + j < count) ? keys[l + j] : INFINITY) <= max_stream) begin
          list_step++;
        end
      end
      if (max_stream < max_list || (revision_b && max_stream == max_list)) begin
        stream_step = LANES;
      end else begin
        stream_step = 0;
        for (int i = 0; i < LANES; i++) begin
          if (((s + i < count) ? keys[s + i] + offset : INFINITY) < max_list) begin
            stream_step++;
          end
        end
      end
      s += stream_step;
      l += list_step;
    end
  endfunction

  // Draw a chunk of one of several shapes
  task automatic make_chunk(int shape, int length, bit repeats);
    int seen [int];
    int pool [$];
    int x0;
    int y0;
    int z0;
    keys.delete();
    indexes.delete();
    x0 = ($urandom_range(0, 3) == 0) ? 124 : (($urandom_range(0, 2) == 0) ? 0 : $urandom_range(0, 124));
    y0 = ($urandom_range(0, 3) == 0) ? 112 : (($urandom_range(0, 2) == 0) ? 0 : $urandom_range(0, 112));
    z0 = ($urandom_range(0, 3) == 0) ? 48 : (($urandom_range(0, 2) == 0) ? 0 : $urandom_range(0, 48));
    for (int k = 0; k < length; k++) begin
      int x;
      int y;
      int z;
      int key;
      int tries;
      tries = 0;
      do begin
        case (shape)
          0: begin
            x = $urandom_range(0, 127);
            y = $urandom_range(0, 127);
            z = $urandom_range(0, 63);
          end
          1: begin
            x = x0 + $urandom_range(0, 3);
            y = y0 + $urandom_range(0, 15);
            z = z0 + $urandom_range(0, 15);
          end
          2: begin
            x = x0;
            y = $urandom_range(0, 63);
            z = $urandom_range(0, 47);
          end
          3: begin
            x = x0 + $urandom_range(0, 2);
            y = y0 + $urandom_range(0, 3);
            z = $urandom_range(0, 63);
          end
          4: begin
            x = x0 + $urandom_range(0, 2);
            y = $urandom_range(0, 127);
            z = z0 + $urandom_range(0, 3);
          end
          default: begin
            x = x0 + $urandom_range(0, 1);
            y = y0 + $urandom_range(0, 3);
            z = z0 + $urandom_range(0, 3);
          end
        endcase
        key = (x << 13) | (y << 6) | z;
        tries++;
      end while (!repeats && seen.exists(key) && tries < 1000);
      if (!repeats && seen.exists(key)) begin
        break;
      end
      seen[key] = 1;
      pool.push_back(key);
    end
    count = pool.size();
    // Sort by key, then arrival index
    for (int k = 0; k < count; k++) begin
      indexes.push_back(k);
    end
    indexes.sort() with (longint'(pool[item]) * 4096 + item);
    for (int k = 0; k < count; k++) begin
      keys.push_back(pool[indexes[k]]);
    end
  endtask
