// Ingest stream unpacking

module kmb_ingest
  import kmb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ingest_tvalid,
  output logic                   ingest_tready,
  input  logic [127:0]           ingest_tdata,
  // Only the first byte qualifier of each lane counts
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            ingest_tkeep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   ingest_tlast,

  input  logic                   halt,
  output logic                   halted,
  output logic                   chunk_start,
  (* keep *)
  output logic                   overflow_event,
  input  logic                   bank_release,

  output logic                   word_valid,
  output logic                   word_end,
  output logic [1:0]             word_slot,
  output logic [3:0]             word_lane_valid,
  output logic [127:0]           word_data,
  output logic [LENGTH_BITS-1:0] chunk_length
);

  // Port handshake
  logic ready_q;
  logic in_chunk_q;
  logic bank_busy_q;
  logic accept;
  logic first_beat;
  logic in_chunk_next;
  logic bank_busy_next;

  assign ingest_tready = ready_q & rst_n;
  assign accept = ingest_tvalid & ingest_tready;
  assign first_beat = accept & ~in_chunk_q;
  assign in_chunk_next = accept ? ~ingest_tlast : in_chunk_q;
  assign bank_busy_next = first_beat | (bank_busy_q & ~bank_release);

  // Hold the port closed between chunks while bank A is in use or halt is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_chunk_q <= 1'b0;
      bank_busy_q <= 1'b0;
      halted <= 1'b0;
      chunk_start <= 1'b0;
    end else begin
      ready_q <= in_chunk_next | (~halt & ~bank_busy_next);
      in_chunk_q <= in_chunk_next;
      bank_busy_q <= bank_busy_next;
      halted <= halt & ~in_chunk_next;
      chunk_start <= first_beat;
    end
  end

  // Count and unpack the qualified lanes
  logic [2:0]       lane_count;
  logic [3:0][19:0] lane_key;

  assign lane_count = 3'(ingest_tkeep[0]) + 3'(ingest_tkeep[4]) + 3'(ingest_tkeep[8]) + 3'(ingest_tkeep[12]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_key[k] = {ingest_tdata[32*k +: 7], ingest_tdata[32*k+8 +: 7], ingest_tdata[32*k+16 +: 6]};
      if (3'(k) >= lane_count) begin
        lane_key[k] = '0;
      end
    end
  end

  // Register the accepted beat
  logic             beat_valid_q;
  logic             beat_first_q;
  logic             beat_last_q;
  logic [2:0]       beat_count_q;
  logic [3:0][19:0] beat_key_q;
  logic             beat_clk;

  kmb_clock_gate u_beat_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat_first_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_count_q <= 3'd0;
    end else begin
      beat_first_q <= first_beat;
      beat_last_q <= ingest_tlast;
      beat_count_q <= lane_count;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_key_q <= lane_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  // Place the beat's entries at their chunk positions
  logic [11:0]      fill_q;
  logic [3:0][19:0] hold_q;
  logic             flush_q;
  logic [11:0]      base;
  logic [12:0]      room;
  logic [2:0]       kept;
  logic [1:0]       offset;
  logic [3:0]       total;
  logic [3:0][19:0] rotated;
  logic [3:0][19:0] merged;
  logic             word_full;
  logic             overflow;

  assign base = beat_first_q ? '0 : fill_q;
  assign room = 13'(MAX_VOXELS) - {1'b0, base};
  assign overflow = {10'd0, beat_count_q} > room;
  assign kept = overflow ? room[2:0] : beat_count_q;
  assign offset = base[1:0];
  assign total = {2'd0, offset} + {1'b0, kept};
  assign word_full = total[2] | total[3];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      rotated[l] = beat_key_q[2'(l) - offset];
      merged[l] = (2'(l) < offset) ? hold_q[l] : rotated[l];
    end
  end

  // Choose the word to emit
  logic             emit_word;
  logic             emit_end;
  logic             start_flush;
  logic [9:0]       emit_index;
  logic [3:0][19:0] emit_key;
  logic [2:0]       emit_count;
  logic [11:0]      end_length;

  always_comb begin
    emit_word = 1'b0;
    emit_end = 1'b0;
    start_flush = 1'b0;
    emit_index = base[11:2];
    emit_key = merged;
    emit_count = word_full ? 3'd4 : total[2:0];
    end_length = base + {9'd0, kept};
    if (flush_q) begin
      emit_word = 1'b1;
      emit_end = 1'b1;
      emit_index = fill_q[11:2];
      emit_key = hold_q;
      emit_count = {1'b0, fill_q[1:0]};
      end_length = fill_q;
    end else if (beat_valid_q) begin
      if (word_full) begin
        emit_word = 1'b1;
        emit_end = beat_last_q & (total == 4'd4);
        start_flush = beat_last_q & (total != 4'd4);
      end else if (beat_last_q) begin
        emit_word = total != 4'd0;
        emit_end = 1'b1;
      end
    end
  end

  // Track the chunk position and the partial word
  logic pack_clk;

  kmb_clock_gate u_pack_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (beat_valid_q),
    .scan_en (scan_en),
    .gclk    (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    fill_q <= base + {9'd0, kept};
    hold_q <= word_full ? rotated : merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      flush_q <= start_flush;
      overflow_event <= beat_valid_q & overflow;
    end
  end

  // Form entries and register the word
  logic [127:0] entry_data;
  logic [3:0]   entry_valid;
  logic         word_clk;
  logic         length_clk;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      entry_valid[l] = 3'(l) < emit_count;
      entry_data[32*l +: 32] = entry_valid[l] ? {emit_key[l], emit_index, 2'(l)} : 32'd0;
    end
  end

  kmb_clock_gate u_word_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (emit_word),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_slot <= emit_index[1:0];
    word_lane_valid <= entry_valid;
    word_data <= entry_data;
  end

  kmb_clock_gate u_length_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (emit_end),
    .scan_en (scan_en),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk) begin
    chunk_length <= end_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_end <= 1'b0;
    end else begin
      word_valid <= emit_word;
      word_end <= emit_end;
    end
  end

endmodule
