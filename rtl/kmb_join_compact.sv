// Pair compaction

module kmb_join_compact
  import kmb_pkg::JOIN_LANES, kmb_pkg::INDEX_BITS, kmb_pkg::CODE_BITS, kmb_pkg::PAIR_BITS, kmb_pkg::BEAT_PAIRS, kmb_pkg::BEAT_BITS;
#(
  parameter int LANES = JOIN_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        mt_valid,
  input  logic [LANES-1:0]            mt_hit,
  input  logic [LANES*INDEX_BITS-1:0] mt_out_index,
  input  logic [LANES*INDEX_BITS-1:0] mt_in_index,
  input  logic [CODE_BITS-1:0]        mt_code,
  input  logic                        mt_end,
  output logic                        cp_hold,
  output logic                        beat_valid,
  output logic [BEAT_BITS-1:0]        beat_data,
  input  logic                        fifo_hold
);

  // A couple is the pair for the offset code, {code, input index, output index}.
  // The pair for the negated offset is rebuilt from it when the beat is formed.
  localparam int COUPLE_BITS = CODE_BITS + 2 * INDEX_BITS;
  localparam int INDEX_PAIR_BITS = 2 * INDEX_BITS;
  localparam int BEAT_COUPLES = BEAT_PAIRS / 2;

  // Hits may still arrive from the cycle in which cp_hold is first high through
  // four cycles after it, and the input of the cycle before it was counted
  // only after the last check that let the window run. Two chunk ends can
  // each pad a partial beat in that time.
  localparam int HOLD_CYCLES = 6;
  localparam int RESERVE = HOLD_CYCLES * LANES + 2 * BEAT_COUPLES;

  // Keep ten beats below the reserve, which cover the cycles from cp_hold
  // falling to the next hits being stored, so that beats leave every cycle.
  // The buffer is a whole number of rows of LANES couples and of beats.
  localparam int WORKING = 10 * BEAT_COUPLES;
  localparam int ROWS_NEEDED = (RESERVE + WORKING + LANES - 1) / LANES;
  localparam int ROW_STEP = (LANES % BEAT_COUPLES == 0) ? 1 : ((LANES % 2 == 0) ? 2 : BEAT_COUPLES);
  localparam int ROWS = (ROWS_NEEDED + ROW_STEP - 1) / ROW_STEP * ROW_STEP;
  localparam int SLOTS = LANES * ROWS;
  localparam int HOLD_LEVEL = SLOTS - RESERVE;
  localparam int BEATS = SLOTS / BEAT_COUPLES;
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int COLUMN_BITS = $clog2(LANES);
  localparam int ROW_INDEX_BITS = $clog2(ROWS);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BEAT_INDEX_BITS = $clog2(BEATS);
  localparam int FILL_BITS = $clog2(BEATS + 1);
  localparam int ADVANCE_BITS = $clog2(LANES + BEAT_COUPLES + 1);
  localparam int LEVEL_BITS = $clog2(SLOTS + 2 * LANES + 3 * BEAT_COUPLES + 1);
  localparam logic [CODE_BITS-1:0] CODE_SUM = CODE_BITS'(26);

  // Stage 1 signals
  logic [LANES-1:0]           place [LANES];
  logic [COUNT_BITS-1:0]      hit_count;
  logic [INDEX_PAIR_BITS-1:0] lane_index [LANES];
  logic [INDEX_PAIR_BITS-1:0] packed_index [LANES];
  logic                       dense_enable;
  logic                       dense_clk;
  logic [INDEX_PAIR_BITS-1:0] dense_index [LANES];
  logic [CODE_BITS-1:0]       dense_code;
  logic [COUNT_BITS-1:0]      dense_count;
  logic                       dense_end;

  // Stage 2 signals
  logic [COLUMN_BITS-1:0]     write_column;
  logic [ROW_INDEX_BITS-1:0]  write_row;
  logic [SLOT_BITS-1:0]       write_slot;
  logic [INDEX_PAIR_BITS-1:0] rotated [COLUMN_BITS+1][LANES];
  logic [LANES-1:0]           column_take;
  logic [LANES-1:0]           column_wrap;
  logic [ROWS-1:0]            row_first;
  logic [ROWS-1:0]            row_second;
  logic [SLOTS-1:0]           slot_enable;
  logic [COUPLE_BITS-1:0]     slot_word [SLOTS];
  logic [2:0]                 pad;
  logic [COLUMN_BITS:0]       column_offset [LANES];
  logic [ADVANCE_BITS-1:0]    advance;
  logic [SLOT_BITS:0]         filled_sum;
  logic [SLOT_BITS-1:0]       filled_slot;
  logic [SLOT_BITS:0]         next_sum;
  logic [SLOT_BITS-1:0]       next_slot;
  logic [COLUMN_BITS+1:0]     column_sum;
  logic [COLUMN_BITS-1:0]     next_column;
  logic [ROW_INDEX_BITS-1:0]  next_row;
  logic [ROW_INDEX_BITS:0]    row_sum;
  logic [2:0]                 completed;
  logic [BEAT_INDEX_BITS-1:0] end_beat;

  // Read side signals
  logic [FILL_BITS-1:0]       full_beats;
  logic [BEATS-1:0]           read_select;
  logic                       send;
  logic                       mark_enable;
  logic                       mark_clk;
  logic [BEATS-1:0]           beat_end;
  logic [1:0]                 beat_count [BEATS];
  logic [COUPLE_BITS-1:0]     read_couple [BEAT_COUPLES];
  logic                       read_end;
  logic [1:0]                 read_last_count;
  logic [2:0]                 read_count;
  logic [PAIR_BITS-1:0]       next_pair [BEAT_PAIRS];
  logic [BEAT_PAIRS-1:0]      next_present;
  logic                       out_clk;
  logic [PAIR_BITS-1:0]       out_pair [BEAT_PAIRS];
  logic [BEAT_PAIRS-1:0]      out_present;
  logic                       out_end;
  logic [LEVEL_BITS-1:0]      level;
  logic [LEVEL_BITS-1:0]      margin;
  logic [COUNT_BITS:0]        arriving;

  // Find the place of each lane among the hits, one-hot, as a chain of shifts
  always_comb begin
    place[0] = LANES'(1);
    for (int i = 1; i < LANES; i++) begin
      place[i] = mt_hit[i-1] ? place[i-1] << 1 : place[i-1];
    end
  end

  assign hit_count = mt_valid ? COUNT_BITS'($countones(mt_hit)) : '0;

  // Gather the hits to the low lanes. The hits are taken unmasked above, and
  // mt_valid enters only here, to keep it off the chain.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_index[i] = {mt_in_index[INDEX_BITS*i +: INDEX_BITS], mt_out_index[INDEX_BITS*i +: INDEX_BITS]};
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      packed_index[k] = '0;
      for (int i = k; i < LANES; i++) begin
        packed_index[k] = packed_index[k] | (lane_index[i] & {INDEX_PAIR_BITS{mt_valid & mt_hit[i] & place[i][k]}});
      end
    end
  end

  // Register the gathered hits
  assign dense_enable = mt_valid & (|mt_hit);

  kmb_clock_gate u_dense_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (dense_enable),
    .scan_en (scan_en),
    .gclk    (dense_clk)
  );

  always_ff @(posedge dense_clk) begin
    dense_index <= packed_index;
    dense_code <= mt_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dense_count <= '0;
      dense_end <= 1'b0;
    end else begin
      dense_count <= hit_count;
      dense_end <= mt_end;
    end
  end

  // Rotate the gathered couples to the write column
  always_comb begin
    rotated[0] = dense_index;
    for (int b = 0; b < COLUMN_BITS; b++) begin
      for (int j = 0; j < LANES; j++) begin
        if (write_column[b]) begin
          rotated[b+1][j] = rotated[b][(j + LANES - ((1 << b) % LANES)) % LANES];
        end else begin
          rotated[b+1][j] = rotated[b][j];
        end
      end
    end
  end

  // Find the columns written and the ones that wrap to the next row
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      column_wrap[j] = COLUMN_BITS'(j) < write_column;
      if (column_wrap[j]) begin
        column_offset[j] = (COLUMN_BITS+1)'(j + LANES) - (COLUMN_BITS+1)'(write_column);
      end else begin
        column_offset[j] = (COLUMN_BITS+1)'(j) - (COLUMN_BITS+1)'(write_column);
      end
      column_take[j] = column_offset[j] < (COLUMN_BITS+1)'(dense_count);
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_first[r] = write_row == ROW_INDEX_BITS'(r);
      row_second[r] = write_row == ROW_INDEX_BITS'((r + ROWS - 1) % ROWS);
    end
  end

  // Store each couple in its own gated slot
  for (genvar f = 0; f < SLOTS; f++) begin : g_slot
    localparam int COLUMN = f % LANES;
    localparam int ROW = f / LANES;

    logic                   slot_clk;
    logic [COUPLE_BITS-1:0] couple;

    assign slot_enable[f] = column_take[COLUMN] & (column_wrap[COLUMN] ? row_second[ROW] : row_first[ROW]);

    kmb_clock_gate u_slot_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (slot_enable[f]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      couple <= {dense_code, rotated[COLUMN_BITS][COLUMN]};
    end

    assign slot_word[f] = couple;
  end

  // Pad a chunk end to the next beat, a whole empty beat if the last one is full
  assign filled_sum = {1'b0, write_slot} + (SLOT_BITS+1)'(dense_count);
  assign filled_slot = (filled_sum >= (SLOT_BITS+1)'(SLOTS)) ? SLOT_BITS'(filled_sum - (SLOT_BITS+1)'(SLOTS)) : SLOT_BITS'(filled_sum);
  assign pad = dense_end ? 3'(BEAT_COUPLES) - 3'(filled_slot[1:0]) : 3'd0;
  assign advance = ADVANCE_BITS'(dense_count) + ADVANCE_BITS'(pad);
  assign completed = 3'(((ADVANCE_BITS+1)'(write_slot[1:0]) + (ADVANCE_BITS+1)'(advance)) >> 2);
  assign end_beat = BEAT_INDEX_BITS'(filled_slot >> 2);

  // Advance the write pointer
  assign next_sum = {1'b0, write_slot} + (SLOT_BITS+1)'(advance);
  assign next_slot = (next_sum >= (SLOT_BITS+1)'(SLOTS)) ? SLOT_BITS'(next_sum - (SLOT_BITS+1)'(SLOTS)) : SLOT_BITS'(next_sum);
  assign column_sum = (COLUMN_BITS+2)'(write_column) + (COLUMN_BITS+2)'(advance);

  always_comb begin
    if (column_sum >= (COLUMN_BITS+2)'(2 * LANES)) begin
      next_column = COLUMN_BITS'(column_sum - (COLUMN_BITS+2)'(2 * LANES));
      row_sum = (ROW_INDEX_BITS+1)'(write_row) + (ROW_INDEX_BITS+1)'(2);
    end else if (column_sum >= (COLUMN_BITS+2)'(LANES)) begin
      next_column = COLUMN_BITS'(column_sum - (COLUMN_BITS+2)'(LANES));
      row_sum = (ROW_INDEX_BITS+1)'(write_row) + (ROW_INDEX_BITS+1)'(1);
    end else begin
      next_column = COLUMN_BITS'(column_sum);
      row_sum = (ROW_INDEX_BITS+1)'(write_row);
    end
    if (row_sum >= (ROW_INDEX_BITS+1)'(ROWS)) begin
      next_row = ROW_INDEX_BITS'(row_sum - (ROW_INDEX_BITS+1)'(ROWS));
    end else begin
      next_row = ROW_INDEX_BITS'(row_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_column <= '0;
      write_row <= '0;
    end else begin
      write_slot <= next_slot;
      write_column <= next_column;
      write_row <= next_row;
    end
  end

  // Count the complete beats and send one a cycle
  assign send = (full_beats != '0) & ~fifo_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_beats <= '0;
      read_select <= BEATS'(1);
      beat_valid <= 1'b0;
    end else begin
      full_beats <= full_beats + FILL_BITS'(completed) - FILL_BITS'(send);
      beat_valid <= send;
      if (send) begin
        read_select <= {read_select[BEATS-2:0], read_select[BEATS-1]};
      end
    end
  end

  // Mark the end beats
  assign mark_enable = dense_end | send;

  kmb_clock_gate u_mark_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (mark_enable),
    .scan_en (scan_en),
    .gclk    (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    if (!rst_n) begin
      beat_end <= '0;
      for (int b = 0; b < BEATS; b++) begin
        beat_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BEATS; b++) begin
        if (dense_end && end_beat == BEAT_INDEX_BITS'(b)) begin
          beat_end[b] <= 1'b1;
          beat_count[b] <= filled_slot[1:0];
        end else if (send && read_select[b]) begin
          beat_end[b] <= 1'b0;
        end
      end
    end
  end

  // Read the beat and rebuild the negated pairs
  always_comb begin
    for (int q = 0; q < BEAT_COUPLES; q++) begin
      read_couple[q] = '0;
      for (int b = 0; b < BEATS; b++) begin
        read_couple[q] = read_couple[q] | (slot_word[BEAT_COUPLES*b + q] & {COUPLE_BITS{read_select[b]}});
      end
    end
  end

  always_comb begin
    read_end = 1'b0;
    read_last_count = '0;
    for (int b = 0; b < BEATS; b++) begin
      read_end = read_end | (beat_end[b] & read_select[b]);
      read_last_count = read_last_count | (beat_count[b] & {2{read_select[b]}});
    end
  end

  assign read_count = read_end ? {1'b0, read_last_count} : 3'(BEAT_COUPLES);

  always_comb begin
    for (int q = 0; q < BEAT_COUPLES; q++) begin
      next_present[2*q] = 3'(q) < read_count;
      next_present[2*q+1] = 3'(q) < read_count;
      next_pair[2*q] = read_couple[q] & {PAIR_BITS{next_present[2*q]}};
      next_pair[2*q+1][PAIR_BITS-1 -: CODE_BITS] = (CODE_SUM - read_couple[q][COUPLE_BITS-1 -: CODE_BITS]) & {CODE_BITS{next_present[2*q]}};
      next_pair[2*q+1][INDEX_PAIR_BITS-1:INDEX_BITS] = read_couple[q][INDEX_BITS-1:0] & {INDEX_BITS{next_present[2*q]}};
      next_pair[2*q+1][INDEX_BITS-1:0] = read_couple[q][INDEX_PAIR_BITS-1:INDEX_BITS] & {INDEX_BITS{next_present[2*q]}};
    end
  end

  // Register the beat
  kmb_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_pair <= next_pair;
    out_present <= next_present;
    out_end <= read_end;
  end

  for (genvar s = 0; s < BEAT_PAIRS; s++) begin : g_slot_out
    assign beat_data[32*s +: PAIR_BITS] = out_pair[s];
    assign beat_data[32*s + 29] = out_present[s];
    if (s == 0) begin : g_end
      assign beat_data[30] = out_end;
    end else begin : g_zero
      assign beat_data[32*s + 30] = 1'b0;
    end
    assign beat_data[32*s + 31] = 1'b0;
  end

  // Hold the window before the reserve is reached. The registered level is
  // compared apart from this cycle's input, to keep the input path short.
  assign level = LEVEL_BITS'(BEAT_COUPLES) * LEVEL_BITS'(full_beats) + LEVEL_BITS'(write_slot[1:0]) + LEVEL_BITS'(dense_count) + LEVEL_BITS'(dense_end ? BEAT_COUPLES : 0);
  assign margin = LEVEL_BITS'(HOLD_LEVEL) - level;
  assign arriving = (COUNT_BITS+1)'(hit_count) + (COUNT_BITS+1)'(mt_end ? BEAT_COUPLES : 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_hold <= 1'b0;
    end else begin
      cp_hold <= (level > LEVEL_BITS'(HOLD_LEVEL)) | (LEVEL_BITS'(arriving) > margin);
    end
  end

endmodule
