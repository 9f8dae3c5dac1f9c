// Join windows

module kmb_join_window
  import kmb_pkg::*;
  import kmb_join_pkg::*;
#(
  parameter int LANES = JOIN_LANES
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               clear,
  input  logic                               run,
  input  logic                               cp_hold,
  input  logic                               stream_row_valid,
  input  logic [ROW_ENTRIES*STREAM_BITS-1:0] stream_row,
  output logic                               stream_room,
  input  logic                               list_row_valid,
  input  logic [ROW_ENTRIES*LIST_BITS-1:0]   list_row,
  output logic                               list_room,
  output logic [LANES*STREAM_BITS-1:0]       stream_window,
  output logic [LANES*LIST_BITS-1:0]         list_window,
  output logic                               state_valid,
  output logic                               finished
);

  localparam int STREAM_WIDTH = LANES * STREAM_BITS;
  localparam int LIST_WIDTH = LANES * LIST_BITS;
  localparam int STREAM_REPLICAS = (STREAM_WIDTH + SELECT_LOADS - 1) / SELECT_LOADS;
  localparam int LIST_REPLICAS = (LIST_WIDTH + SELECT_LOADS - 1) / SELECT_LOADS;
  localparam int MAX_REPLICAS = (STREAM_REPLICAS > LIST_REPLICAS) ? STREAM_REPLICAS : LIST_REPLICAS;

  logic                            stream_ready;
  logic                            list_ready;
  logic [STREAM_WIDTH-1:0]         stream_view;
  logic [LIST_WIDTH-1:0]           list_view;
  logic [2*STREAM_WIDTH-1:0]       stream_extended;
  logic [2*LIST_WIDTH-1:0]         list_extended;
  logic [STREAM_WIDTH-1:0]         stream_next;
  logic [LIST_WIDTH-1:0]           list_next;
  logic [(LANES-1)*ORDER_BITS-1:0] stream_orders;
  logic [(LANES-1)*ORDER_BITS-1:0] list_orders;
  logic [ORDER_BITS-1:0]           stream_max_next;
  logic [ORDER_BITS-1:0]           list_max_next;
  logic [ORDER_BITS-1:0]           stream_max [MAX_REPLICAS];
  logic [ORDER_BITS-1:0]           list_max [MAX_REPLICAS];
  logic [ORDER_BITS-1:0]           stream_bound [LIST_REPLICAS];
  logic [ORDER_BITS-1:0]           list_bound [STREAM_REPLICAS];
  logic [LANES:0]                  stream_select [STREAM_REPLICAS];
  logic [LANES:0]                  list_select [LIST_REPLICAS];
  logic                            prime;
  logic                            terminal;
  logic                            load;
  logic                            loaded;
  logic                            window_clk;
  logic                            revb_enable;

  // Prefetch both sides
  kmb_join_prefetch #(
    .LANES (LANES),
    .BITS  (STREAM_BITS)
  ) u_stream_prefetch (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .row_valid (stream_row_valid),
    .row       (stream_row),
    .room      (stream_room),
    .ready     (stream_ready),
    .view      (stream_view),
    .load      (load),
    .advance   (stream_select[STREAM_REPLICAS-1])
  );

  kmb_join_prefetch #(
    .LANES (LANES),
    .BITS  (LIST_BITS)
  ) u_list_prefetch (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .row_valid (list_row_valid),
    .row       (list_row),
    .room      (list_room),
    .ready     (list_ready),
    .view      (list_view),
    .load      (load),
    .advance   (list_select[LIST_REPLICAS-1])
  );

  // Decide the load from registers only
  assign terminal = ~stream_window[STREAM_BITS-1] | ~list_window[LIST_BITS-1];
  assign load = run & stream_ready & list_ready & ~cp_hold & (prime | ~terminal);
  assign finished = run & ~prime & terminal;

  // Fill both windows completely on the first load of an offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime <= 1'b0;
    end else if (clear) begin
      prime <= 1'b1;
    end else if (load) begin
      prime <= 1'b0;
    end
  end

  // Mark a state loaded for exactly one cycle, so that a held state is matched once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

  assign state_valid = loaded & ~terminal;

  // Order keys for the lane compares
  for (genvar k = 0; k < LANES - 1; k++) begin : g_order
    assign stream_orders[ORDER_BITS*k +: ORDER_BITS] = stream_order(stream_window[STREAM_BITS*k +: STREAM_BITS]);
    assign list_orders[ORDER_BITS*k +: ORDER_BITS] = list_order(list_window[LIST_BITS*k +: LIST_BITS]);
  end

  assign stream_max_next = stream_order(stream_next[STREAM_BITS*(LANES-1) +: STREAM_BITS]);
  assign list_max_next = list_order(list_next[LIST_BITS*(LANES-1) +: LIST_BITS]);

  // Copy both maxima for each pair of replicas, once for the last-lane
  // compares alone and once for the lane compares. A copy loads with the
  // windows, so it always equals the live last lane, and it keeps the
  // last-lane compare's inputs on flops of light load.
  for (genvar r = 0; r < MAX_REPLICAS; r++) begin : g_max_copy
    always_ff @(posedge window_clk) begin
      stream_max[r] <= stream_max_next;
      list_max[r] <= list_max_next;
    end

    if (r < LIST_REPLICAS) begin : g_stream_bound
      always_ff @(posedge window_clk) begin
        stream_bound[r] <= stream_max_next;
      end
    end

    if (r < STREAM_REPLICAS) begin : g_list_bound
      always_ff @(posedge window_clk) begin
        list_bound[r] <= list_max_next;
      end
    end
  end

  // Hold the revision B enable in one kept tie cell
  kmb_revb_tie u_revb_tie (
    .tie (revb_enable)
  );

  // Replicate compare and decode, one replica per group of select loads
  for (genvar r = 0; r < STREAM_REPLICAS; r++) begin : g_stream_decode
    kmb_join_decode #(
      .LANES    (LANES),
      .OR_EQUAL (1'b0)
    ) u_decode (
      .lane_order   (stream_orders),
      .lane_bound   (list_bound[r]),
      .own_max      (stream_max[r]),
      .other_max    (list_max[r]),
      .prime        (prime),
      .equal_enable (revb_enable),
      .select       (stream_select[r])
    );
  end

  for (genvar r = 0; r < LIST_REPLICAS; r++) begin : g_list_decode
    kmb_join_decode #(
      .LANES    (LANES),
      .OR_EQUAL (1'b1)
    ) u_decode (
      .lane_order   (list_orders),
      .lane_bound   (stream_bound[r]),
      .own_max      (list_max[r]),
      .other_max    (stream_max[r]),
      .prime        (prime),
      .equal_enable (1'b1),
      .select       (list_select[r])
    );
  end

  // Shift each window by its select, refilling from the prefetch view
  assign stream_extended = {stream_view, stream_window};
  assign list_extended = {list_view, list_window};

  // Mux each group of select loads in a block of its own. Constant bounds
  // let the simulator unroll the loops, and the gates stay bit for bit as before.
  for (genvar g = 0; g < STREAM_REPLICAS; g++) begin : g_stream_next
    localparam int LOW = g * SELECT_LOADS;
    localparam int SPAN = (STREAM_WIDTH - LOW < SELECT_LOADS) ? STREAM_WIDTH - LOW : SELECT_LOADS;

    logic [SPAN-1:0] group_next;

    always_comb begin
      for (int b = 0; b < SPAN; b++) begin
        group_next[b] = 1'b0;
        for (int j = 0; j <= LANES; j++) begin
          group_next[b] = group_next[b] | (stream_select[g][j] & stream_extended[LOW + b + j*STREAM_BITS]);
        end
      end
    end

    assign stream_next[LOW +: SPAN] = group_next;
  end

  for (genvar g = 0; g < LIST_REPLICAS; g++) begin : g_list_next
    localparam int LOW = g * SELECT_LOADS;
    localparam int SPAN = (LIST_WIDTH - LOW < SELECT_LOADS) ? LIST_WIDTH - LOW : SELECT_LOADS;

    logic [SPAN-1:0] group_next;

    always_comb begin
      for (int b = 0; b < SPAN; b++) begin
        group_next[b] = 1'b0;
        for (int j = 0; j <= LANES; j++) begin
          group_next[b] = group_next[b] | (list_select[g][j] & list_extended[LOW + b + j*LIST_BITS]);
        end
      end
    end

    assign list_next[LOW +: SPAN] = group_next;
  end

  // Load both windows together
  kmb_clock_gate u_window_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    stream_window <= stream_next;
    list_window <= list_next;
  end

endmodule
