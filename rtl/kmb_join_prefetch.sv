// Join prefetch rows

module kmb_join_prefetch
  import kmb_pkg::*;
  import kmb_join_pkg::*;
#(
  parameter int LANES = JOIN_LANES,
  parameter int BITS = STREAM_BITS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        clear,
  input  logic                        row_valid,
  input  logic [ROW_ENTRIES*BITS-1:0] row,
  output logic                        room,
  output logic                        ready,
  output logic [LANES*BITS-1:0]       view,
  input  logic                        load,
  input  logic [LANES:0]              advance
);

  localparam int SLOTS = PREFETCH_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int VIEW_ROWS = (LANES + ROW_ENTRIES - 2) / ROW_ENTRIES + 1;
  localparam int ENTRY_COUNT_BITS = $clog2(SLOTS * ROW_ENTRIES + 1);
  localparam int ROW_WIDTH = ROW_ENTRIES * BITS;
  localparam int VIEW_WIDTH = LANES * BITS;
  localparam int ROW_GROUPS = (ROW_WIDTH + SELECT_LOADS - 1) / SELECT_LOADS;
  localparam int VIEW_GROUPS = (VIEW_WIDTH + SELECT_LOADS - 1) / SELECT_LOADS;

  logic [ROW_ENTRIES*BITS-1:0]           slot_data [SLOTS];
  logic [SLOT_BITS-1:0]                  tail;
  logic [SLOT_BITS-1:0]                  head_slot;
  logic [3:0]                            head_offset;
  logic [SLOT_BITS:0]                    rows_count;
  logic                                  write;
  logic [VIEW_ROWS*ROW_ENTRIES*BITS-1:0] near;
  logic [ENTRY_COUNT_BITS-1:0]           stored;
  logic [3:0]                            next_offset;
  logic [SLOT_BITS-1:0]                  next_slot;
  logic [SLOT_BITS:0]                    next_rows;
  logic [SLOTS-1:0]                      row_pick [ROW_GROUPS][VIEW_ROWS];
  logic [ROW_ENTRIES-1:0]                offset_pick [VIEW_GROUPS];
  logic [SLOTS-1:0]                      next_row_pick [VIEW_ROWS];
  logic [ROW_ENTRIES-1:0]                next_offset_pick;

  // Write each arriving row into the tail slot
  assign write = row_valid & ~clear;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    kmb_clock_gate u_slot_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (write & (tail == SLOT_BITS'(s))),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [ROW_ENTRIES*BITS-1:0] data;

    always_ff @(posedge slot_clk) begin
      data <= row;
    end

    assign slot_data[s] = data;
  end

  // Keep a slot free for each row in flight
  assign room = (rows_count + (SLOT_BITS+1)'(row_valid)) < (SLOT_BITS+1)'(SLOTS);

  // Allow a load only while a whole window of entries is stored
  assign stored = ENTRY_COUNT_BITS'(rows_count) * ENTRY_COUNT_BITS'(ROW_ENTRIES);
  assign ready = stored >= ENTRY_COUNT_BITS'(head_offset) + ENTRY_COUNT_BITS'(LANES);

  // Line up the rows from the head slot on, one block per group of select loads
  for (genvar r = 0; r < VIEW_ROWS; r++) begin : g_near
    for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_group
      localparam int LOW = g * SELECT_LOADS;
      localparam int SPAN = (ROW_WIDTH - LOW < SELECT_LOADS) ? ROW_WIDTH - LOW : SELECT_LOADS;

      logic [SPAN-1:0] group_near;

      always_comb begin
        for (int b = 0; b < SPAN; b++) begin
          group_near[b] = 1'b0;
          for (int s = 0; s < SLOTS; s++) begin
            group_near[b] = group_near[b] | (row_pick[g][r][s] & slot_data[s][LOW + b]);
          end
        end
      end

      assign near[r*ROW_WIDTH + LOW +: SPAN] = group_near;
    end
  end

  // Take the window's worth of entries from the head offset
  for (genvar g = 0; g < VIEW_GROUPS; g++) begin : g_view
    localparam int LOW = g * SELECT_LOADS;
    localparam int SPAN = (VIEW_WIDTH - LOW < SELECT_LOADS) ? VIEW_WIDTH - LOW : SELECT_LOADS;

    logic [SPAN-1:0] group_view;

    always_comb begin
      for (int b = 0; b < SPAN; b++) begin
        group_view[b] = 1'b0;
        for (int o = 0; o < ROW_ENTRIES; o++) begin
          group_view[b] = group_view[b] | (offset_pick[g][o] & near[o*BITS + LOW + b]);
        end
      end
    end

    assign view[LOW +: SPAN] = group_view;
  end

  // Move the head by the advance, choosing among LANES+1 precomputed steps
  always_comb begin
    next_offset = '0;
    next_slot = '0;
    next_rows = '0;
    next_offset_pick = '0;
    for (int r = 0; r < VIEW_ROWS; r++) begin
      next_row_pick[r] = '0;
    end
    for (int j = 0; j <= LANES; j++) begin
      logic [1:0] step_pops;
      logic [3:0] step_offset;
      logic [SLOT_BITS-1:0] step_slot;
      step_pops = 2'((32'(head_offset) + j) / ROW_ENTRIES);
      step_offset = 4'((32'(head_offset) + j) % ROW_ENTRIES);
      step_slot = head_slot + SLOT_BITS'(step_pops);
      if (advance[j]) begin
        next_offset = next_offset | step_offset;
        next_slot = next_slot | step_slot;
        next_rows = next_rows | (rows_count + (SLOT_BITS+1)'(write) - (SLOT_BITS+1)'(step_pops));
        next_offset_pick[step_offset] = 1'b1;
        for (int r = 0; r < VIEW_ROWS; r++) begin
          next_row_pick[r][SLOT_BITS'(step_slot + SLOT_BITS'(r))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head_slot <= '0;
      head_offset <= '0;
      rows_count <= '0;
    end else if (clear) begin
      tail <= '0;
      head_slot <= '0;
      head_offset <= '0;
      rows_count <= '0;
    end else begin
      if (write) begin
        tail <= tail + SLOT_BITS'(1);
      end
      if (load) begin
        head_slot <= next_slot;
        head_offset <= next_offset;
        rows_count <= next_rows;
      end else begin
        rows_count <= rows_count + (SLOT_BITS+1)'(write);
      end
    end
  end

  // Keep the head as one-hot picks too, one copy per group of view loads,
  // so that the view multiplexers need no decode and no deep buffer tree
  for (genvar g = 0; g < VIEW_GROUPS; g++) begin : g_offset_pick
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        offset_pick[g] <= ROW_ENTRIES'(1);
      end else if (load) begin
        offset_pick[g] <= next_offset_pick;
      end
    end
  end

  for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_row_pick
    for (genvar r = 0; r < VIEW_ROWS; r++) begin : g_row
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          row_pick[g][r] <= SLOTS'(1) << (r % SLOTS);
        end else if (load) begin
          row_pick[g][r] <= next_row_pick[r];
        end
      end
    end
  end

endmodule
