// Sixteen-entry run sorter

module kmb_run_sort
  import kmb_pkg::*;
#(
  parameter int STAGE_LAYERS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         word_end,
  input  logic [1:0]   word_slot,
  input  logic [3:0]   word_lane_valid,
  input  logic [127:0] word_data,

  output logic         wr_en,
  output logic [7:0]   wr_row,
  output logic [1:0]   wr_macro,
  output logic [127:0] wr_data,
  output logic         sort_done
);

  localparam int RUN = 16;
  localparam int LAYERS = 10;
  localparam int SORT_BITS = ENTRY_BITS + 1;

  // Batcher odd-even merge sort, one layer per (p, k)
  function automatic int layer_p(input int layer);
    if (layer < 1) begin
      return 1;
    end else if (layer < 3) begin
      return 2;
    end else if (layer < 6) begin
      return 4;
    end
    return 8;
  endfunction

  function automatic int layer_k(input int layer);
    case (layer)
      0: return 1;
      1: return 2;
      2: return 1;
      3: return 4;
      4: return 2;
      5: return 1;
      6: return 8;
      7: return 4;
      8: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic bit is_lower(input int layer, input int a);
    int p;
    int k;
    int first;
    p = layer_p(layer);
    k = layer_k(layer);
    first = k % p;
    if (a < first) begin
      return 1'b0;
    end
    if (((a - first) % (2 * k)) >= k) begin
      return 1'b0;
    end
    if (a + k >= RUN) begin
      return 1'b0;
    end
    return (a / (2 * p)) == ((a + k) / (2 * p));
  endfunction

  // Compare as a balanced tree of (less, equal) pairs, so that a compare
  // takes log2 of the width in gate levels and not a ripple along it
  function automatic logic less_than(input logic [SORT_BITS-1:0] a, input logic [SORT_BITS-1:0] b);
    logic [63:0] less_bits;
    logic [63:0] equal_bits;
    less_bits = '0;
    equal_bits = '1;
    for (int i = 0; i < SORT_BITS; i++) begin
      less_bits[i] = ~a[i] & b[i];
      equal_bits[i] = ~(a[i] ^ b[i]);
    end
    for (int width = 1; width < 64; width = width * 2) begin
      for (int i = 0; i < 64; i = i + 2 * width) begin
        less_bits[i] = less_bits[i+width] | (equal_bits[i+width] & less_bits[i]);
        equal_bits[i] = equal_bits[i+width] & equal_bits[i];
      end
    end
    return less_bits[0];
  endfunction

  // Collect four words into a run
  logic [1:0]           slot;
  logic [SORT_BITS-1:0] collect [RUN];

  assign slot = word_slot;

  for (genvar w = 0; w < 4; w++) begin : g_collect
    logic                      load;
    logic                      clear;
    logic                      gclk;
    logic [3:0][SORT_BITS-1:0] lanes_q;

    assign load = word_valid & (slot == 2'(w));
    if (w == 0) begin : g_first
      assign clear = 1'b0;
    end else begin : g_rest
      assign clear = word_valid & (slot == 2'd0);
    end

    kmb_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load | clear),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // Clear the later words when a run opens, so a short run sorts its empty places last
    always_ff @(posedge gclk) begin
      for (int l = 0; l < 4; l++) begin
        lanes_q[l] <= load ? {~word_lane_valid[l], word_data[32*l +: 32]} : {1'b1, 32'd0};
      end
    end

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign collect[4*w+l] = lanes_q[l];
    end
  end

  // Launch a run, at least four cycles after the previous one
  logic       launch_req;
  logic       launch_ok;
  logic       req_entries;
  logic       req_last;
  logic       launch_q;
  logic       launch_entries_q;
  logic       launch_last_q;
  logic       pending_q;
  logic       pending_entries_q;
  logic       pending_last_q;
  logic [1:0] hold_q;
  logic       open_q;

  // Mark a run that holds words but has not launched. A chunk that ends on a
  // beat of no lanes sends its end without a word, and that run must still be
  // sorted and written with its entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (word_end | (word_valid & (slot == 2'd3))) begin
      open_q <= 1'b0;
    end else if (word_valid) begin
      open_q <= 1'b1;
    end
  end

  assign launch_req = pending_q | word_end | (word_valid & (slot == 2'd3));
  assign req_entries = pending_q ? pending_entries_q : (word_valid | open_q);
  assign req_last = pending_q ? pending_last_q : word_end;
  assign launch_ok = (hold_q == 2'd0) & ~launch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
      launch_entries_q <= 1'b0;
      launch_last_q <= 1'b0;
      pending_q <= 1'b0;
      pending_entries_q <= 1'b0;
      pending_last_q <= 1'b0;
      hold_q <= 2'd0;
    end else begin
      launch_q <= launch_req & launch_ok;
      launch_entries_q <= req_entries;
      launch_last_q <= req_last;
      pending_q <= launch_req & ~launch_ok;
      pending_entries_q <= req_entries;
      pending_last_q <= req_last;
      if (launch_q) begin
        hold_q <= 2'd2;
      end else if (hold_q != 2'd0) begin
        hold_q <= hold_q - 2'd1;
      end
    end
  end

  // Sorting network
  logic [SORT_BITS-1:0] layer_in [LAYERS+1][RUN] /* verilator split_var */;
  logic [LAYERS:0]      layer_valid;
  logic [LAYERS:0]      layer_entries;
  logic [LAYERS:0]      layer_last;

  assign layer_in[0] = collect;
  assign layer_valid[0] = launch_q;
  assign layer_entries[0] = launch_entries_q;
  assign layer_last[0] = launch_last_q;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    localparam int K = layer_k(layer);
    logic [SORT_BITS-1:0] result [RUN];

    // Compare and exchange
    for (genvar a = 0; a < RUN; a++) begin : g_pos
      if (is_lower(layer, a)) begin : g_pair
        logic swap;
        assign swap = less_than(layer_in[layer][a+K], layer_in[layer][a]);
        assign result[a] = swap ? layer_in[layer][a+K] : layer_in[layer][a];
        assign result[a+K] = swap ? layer_in[layer][a] : layer_in[layer][a+K];
      end else if (!is_lower(layer, a - K)) begin : g_through
        assign result[a] = layer_in[layer][a];
      end
    end

    // Register after every STAGE_LAYERS layers and after the last
    if (((layer + 1) % STAGE_LAYERS == 0) || (layer == LAYERS - 1)) begin : g_stage
      logic                 gclk;
      logic [SORT_BITS-1:0] stage_q [RUN];
      logic                 valid_q;
      logic                 entries_q;
      logic                 last_q;

      kmb_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (layer_valid[layer]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        stage_q <= result;
        entries_q <= layer_entries[layer];
        last_q <= layer_last[layer];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= layer_valid[layer];
        end
      end

      assign layer_in[layer+1] = stage_q;
      assign layer_valid[layer+1] = valid_q;
      assign layer_entries[layer+1] = entries_q;
      assign layer_last[layer+1] = last_q;
    end else begin : g_comb
      assign layer_in[layer+1] = result;
      assign layer_valid[layer+1] = layer_valid[layer];
      assign layer_entries[layer+1] = layer_entries[layer];
      assign layer_last[layer+1] = layer_last[layer];
    end
  end

  // Write the sorted run as four words, one a cycle
  logic       out_valid;
  logic       out_entries;
  logic       out_last;
  logic       busy_q;
  logic       last_q;
  logic [1:0] part_q;
  logic [1:0] part;
  logic       done_next;
  logic [SORT_BITS-1:0] sorted [RUN];

  assign sorted = layer_in[LAYERS];
  assign out_valid = layer_valid[LAYERS];
  assign out_entries = layer_entries[LAYERS];
  assign out_last = layer_last[LAYERS];
  assign part = busy_q ? part_q : 2'd0;
  assign wr_en = (out_valid & out_entries) | busy_q;
  assign done_next = (out_valid & out_last & ~out_entries) | (busy_q & (part_q == 2'd3) & last_q);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      wr_data[32*l +: 32] = sorted[4*part+l][31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      last_q <= 1'b0;
      part_q <= 2'd0;
      sort_done <= 1'b0;
    end else begin
      sort_done <= done_next;
      if (out_valid & out_entries) begin
        busy_q <= 1'b1;
        last_q <= out_last;
        part_q <= 2'd1;
      end else if (busy_q) begin
        busy_q <= part_q != 2'd3;
        part_q <= part_q + 2'd1;
      end
    end
  end

  // Step the word address over the three macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_row <= 8'd0;
      wr_macro <= 2'd0;
    end else if (done_next) begin
      wr_row <= 8'd0;
      wr_macro <= 2'd0;
    end else if (wr_en) begin
      if (wr_macro == 2'd2) begin
        wr_macro <= 2'd0;
        wr_row <= wr_row + 8'd1;
      end else begin
        wr_macro <= wr_macro + 2'd1;
      end
    end
  end

endmodule
