// Pair beat queue

module kmb_join_fifo
  import kmb_pkg::BEAT_BITS, kmb_pkg::BEAT_PAIRS, kmb_pkg::BACKLOG_BITS;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    beat_valid,
  input  logic [BEAT_BITS-1:0]    beat_data,
  output logic                    fifo_hold,
  output logic                    pair_valid,
  output logic [BEAT_BITS-1:0]    pair_data,
  input  logic                    pair_ready,
  output logic [BACKLOG_BITS-1:0] stat_backlog
);

  // A stored beat keeps bits 29:0 of every slot and the end flag of slot 0.
  // The other bits of a beat are always zero.
  localparam int SLOT_KEEP = 30;
  localparam int STORE_BITS = SLOT_KEEP * BEAT_PAIRS + 1;
  localparam int STAGE_BEATS = 3;
  localparam int STAGE_COUNT_BITS = 2;
  localparam int ADDRESS_BITS = 8;
  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int HALF_BITS = BEAT_BITS / 2;
  localparam int END_BIT = 30;

  logic                        in_end;
  logic [STORE_BITS-1:0]       in_store;
  logic [ADDRESS_BITS:0]       sram_count;
  logic [ADDRESS_BITS:0]       sram_count_next;
  logic [ADDRESS_BITS:0]       ends_held;
  logic [ADDRESS_BITS-1:0]     write_address;
  logic [ADDRESS_BITS-1:0]     read_address;
  logic                        read_pending;
  logic                        sram_empty;
  logic                        in_order;
  logic                        stage_room;
  logic                        bypass;
  logic                        write;
  logic                        read;
  logic                        sram_ce;
  logic [ADDRESS_BITS-1:0]     sram_address;
  logic [BEAT_BITS-1:0]        read_data;
  logic [STORE_BITS-1:0]       land_store;
  logic                        land_end;
  logic [STAGE_COUNT_BITS-1:0] stage_count;
  logic [STAGE_COUNT_BITS-1:0] stage_keep;
  logic [STAGE_COUNT_BITS-1:0] stage_count_next;
  logic                        pop;
  logic [STORE_BITS-1:0]       first_new;
  logic [STORE_BITS-1:0]       stage_data [STAGE_BEATS];
  logic [STORE_BITS-1:0]       stage_next [STAGE_BEATS];
  logic [STAGE_BEATS-1:0]      stage_enable;
  logic [BACKLOG_BITS-1:0]     backlog_in;
  logic [BACKLOG_BITS-1:0]     backlog_out;

  // Keep only the bits that can be set
  function automatic logic [STORE_BITS-1:0] store_beat(input logic [BEAT_BITS-1:0] beat);
    logic [STORE_BITS-1:0] store;
    for (int s = 0; s < BEAT_PAIRS; s++) begin
      store[SLOT_KEEP*s +: SLOT_KEEP] = beat[32*s +: SLOT_KEEP];
    end
    store[STORE_BITS-1] = beat[END_BIT];
    return store;
  endfunction

  assign in_end = beat_data[END_BIT];
  assign in_store = store_beat(beat_data);

  // Choose between bypass and the SRAM.
  // A beat bypasses only when no end record waits in the SRAM or its read, so
  // it never passes a beat of an earlier chunk. An end record bypasses only
  // when the SRAM is empty and no read is in flight, so it leaves last.
  // Room is counted without this cycle's pop, so pair_ready reaches only the
  // output stage.
  assign sram_empty = sram_count == '0;
  assign in_order = in_end ? (sram_empty & ~read_pending) : (ends_held == '0);
  assign stage_room = (3'(stage_count) + 3'(read_pending)) < 3'(STAGE_BEATS);
  assign bypass = beat_valid & in_order & stage_room;
  assign write = beat_valid & ~bypass;
  assign read = ~write & ~sram_empty & ((3'(stage_count) + 3'(read_pending) + 3'(bypass)) < 3'(STAGE_BEATS));

  // Access the SRAM pair, writes first
  assign sram_ce = write | read;
  assign sram_address = write ? write_address : read_address;

  kmb_sram_256x128 u_sram_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write),
    .addr  (sram_address),
    .wdata (beat_data[HALF_BITS-1:0]),
    .rdata (read_data[HALF_BITS-1:0])
  );

  kmb_sram_256x128 u_sram_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write),
    .addr  (sram_address),
    .wdata (beat_data[BEAT_BITS-1:HALF_BITS]),
    .rdata (read_data[BEAT_BITS-1:HALF_BITS])
  );

  assign land_store = store_beat(read_data);
  assign land_end = read_data[END_BIT];

  // Track the SRAM contents.
  // fifo_hold is taken from the registered count, so it rises two writes
  // ahead of a full SRAM: compaction still sends the beat it decided in the
  // cycle before it sees the hold. It is also high while an end record waits
  // in the SRAM, because the next chunk's beats could only be written behind
  // it and would take the port from the reads that drain the older chunk.
  always_comb begin
    if (write) begin
      sram_count_next = sram_count + 1'b1;
    end else if (read) begin
      sram_count_next = sram_count - 1'b1;
    end else begin
      sram_count_next = sram_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_count <= '0;
      ends_held <= '0;
      write_address <= '0;
      read_address <= '0;
      read_pending <= 1'b0;
      fifo_hold <= 1'b0;
    end else begin
      sram_count <= sram_count_next;
      ends_held <= ends_held + (ADDRESS_BITS+1)'(write & in_end) - (ADDRESS_BITS+1)'(read_pending & land_end);
      write_address <= write_address + ADDRESS_BITS'(write);
      read_address <= read_address + ADDRESS_BITS'(read);
      read_pending <= read;
      fifo_hold <= (sram_count >= (ADDRESS_BITS+1)'(DEPTH - 2)) | (ends_held != '0) | (write & in_end);
    end
  end

  // Fill the output stage in order, the landed read before the bypass beat
  assign pop = pair_valid & pair_ready;
  assign stage_keep = stage_count - STAGE_COUNT_BITS'(pop);
  assign first_new = read_pending ? land_store : in_store;
  assign stage_count_next = stage_keep + STAGE_COUNT_BITS'(read_pending) + STAGE_COUNT_BITS'(bypass);

  always_comb begin
    for (int i = 0; i < STAGE_BEATS; i++) begin
      if (STAGE_COUNT_BITS'(i) < stage_keep) begin
        stage_enable[i] = pop;
        stage_next[i] = stage_data[(i + 1) % STAGE_BEATS];
      end else if (STAGE_COUNT_BITS'(i) == stage_keep) begin
        stage_enable[i] = read_pending | bypass;
        stage_next[i] = first_new;
      end else begin
        stage_enable[i] = read_pending & bypass & (STAGE_COUNT_BITS'(i) == stage_keep + 1'b1);
        stage_next[i] = in_store;
      end
    end
  end

  for (genvar i = 0; i < STAGE_BEATS; i++) begin : g_stage
    logic                  stage_clk;
    logic [STORE_BITS-1:0] entry;

    kmb_clock_gate u_stage_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (stage_enable[i]),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      entry <= stage_next[i];
    end

    assign stage_data[i] = entry;
  end

  // Count the waiting beats, with both sums ready before pair_ready
  assign backlog_in = stat_backlog + BACKLOG_BITS'(beat_valid);
  assign backlog_out = backlog_in - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      pair_valid <= 1'b0;
      stat_backlog <= '0;
    end else begin
      stage_count <= stage_count_next;
      pair_valid <= stage_count_next != '0;
      stat_backlog <= pop ? backlog_out : backlog_in;
    end
  end

  // Drive the head of the output stage
  for (genvar s = 0; s < BEAT_PAIRS; s++) begin : g_slot
    assign pair_data[32*s +: SLOT_KEEP] = stage_data[0][SLOT_KEEP*s +: SLOT_KEEP];
    if (s == 0) begin : g_end
      assign pair_data[END_BIT] = stage_data[0][STORE_BITS-1];
    end else begin : g_zero
      assign pair_data[32*s + 30] = 1'b0;
    end
    assign pair_data[32*s + 31] = 1'b0;
  end

endmodule
