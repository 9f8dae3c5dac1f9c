// Two-way merger testbench

`timescale 1ns / 1ps

module merge_node_tb;

  localparam int KEY_WIDTH = 39;
  localparam int TAG_BITS = 6;
  localparam int BLOCK_WIDTH = 4 * KEY_WIDTH;
  localparam int DEPTH = 5;
  localparam logic [TAG_BITS-1:0] TAG = 6'd5;

  typedef logic [KEY_WIDTH-1:0] key_t;
  typedef logic [BLOCK_WIDTH-1:0] block_t;

  logic   clk;
  logic   rst_n;
  logic   scan_en;
  logic   clear;
  logic   out_space;
  logic   push;
  block_t push_data;

  logic   side_push [2];
  block_t side_data [2];
  block_t side_head [2];
  key_t   side_next_key [2];
  logic   side_ready [2];
  logic   side_deep [2];
  logic   side_pop [2];

  // Run FIFOs as the merge feeds its leaves
  for (genvar k = 0; k < 2; k++) begin : g_side
    kmb_merge_fifo #(
      .DEPTH     (DEPTH),
      .WIDTH     (BLOCK_WIDTH),
      .KEY_WIDTH (KEY_WIDTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (clear),
      .push      (side_push[k]),
      .push_data (side_data[k]),
      .pop       (side_pop[k]),
      .head      (side_head[k]),
      .next_key  (side_next_key[k]),
      .ready     (side_ready[k]),
      .deep      (side_deep[k])
    );
  end

  kmb_merge_node #(
    .KEY_WIDTH (KEY_WIDTH),
    .TAG_BITS  (TAG_BITS)
  ) u_node (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .x_head     (side_head[0]),
    .x_next_key (side_next_key[0]),
    .x_ready    (side_ready[0]),
    .x_deep     (side_deep[0]),
    .x_pop      (side_pop[0]),
    .y_head     (side_head[1]),
    .y_next_key (side_next_key[1]),
    .y_ready    (side_ready[1]),
    .y_deep     (side_deep[1]),
    .y_pop      (side_pop[1]),
    .out_space  (out_space),
    .push       (push),
    .push_data  (push_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  int     errors;
  int     merges;
  int     close_heads;
  block_t queue [2][$];
  int     held [2];
  key_t   merged [$];
  logic   finished;
  int     first_pop;

  // Feed each FIFO from its queue without overfilling it
  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      held[k] = held[k] - int'(side_pop[k]);
    end
    if (rst_n && !clear) begin
      if (push) begin
        if (&push_data) begin
          finished = 1'b1;
        end else begin
          for (int l = 0; l < 4; l++) begin
            merged.push_back(push_data[KEY_WIDTH*l +: KEY_WIDTH]);
          end
        end
      end
      if (first_pop < 0 && (side_pop[0] || side_pop[1])) begin
        first_pop = side_pop[1] ? 1 : 0;
      end
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < 2; k++) begin
      side_push[k] = 1'b0;
      if (rst_n && !clear && queue[k].size() > 0 && held[k] < DEPTH && $urandom_range(3) != 0) begin
        side_push[k] = 1'b1;
        side_data[k] = queue[k].pop_front();
        held[k]++;
      end
    end
    out_space = $urandom_range(4) != 0;
  end

  // Merge two sorted runs and check the output and the first block taken
  task automatic merge(int x_blocks, int y_blocks, logic close);
    key_t   entries [$];
    key_t   sorted [$];
    key_t   run [2][$];
    key_t   entry;
    block_t block;
    int     waited;
    int     taken;
    logic [5:0] high;

    // Draw distinct entries, close ones agreeing from key bit 26 upward
    high = 6'($urandom);
    while (entries.size() < 4 * (x_blocks + y_blocks)) begin
      entry = {TAG, 1'b0, close ? {high, 26'($urandom)} : 32'($urandom)};
      if (!(entry inside {entries})) begin
        entries.push_back(entry);
      end
    end
    sorted = entries;
    sorted.sort();
    foreach (sorted[i]) begin
      if (run[0].size() == 4 * x_blocks) begin
        run[1].push_back(sorted[i]);
      end else if (run[1].size() == 4 * y_blocks) begin
        run[0].push_back(sorted[i]);
      end else begin
        run[$urandom_range(1)].push_back(sorted[i]);
      end
    end

    // Queue the runs as blocks, each closed by an end block
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < run[k].size() / 4; b++) begin
        for (int l = 0; l < 4; l++) begin
          block[KEY_WIDTH*l +: KEY_WIDTH] = run[k][4*b + l];
        end
        queue[k].push_back(block);
      end
      queue[k].push_back('1);
    end

    @(negedge clk);
    clear = 1'b0;
    merged.delete();
    finished = 1'b0;
    first_pop = -1;
    waited = 0;
    while (!finished && waited < 500) begin
      @(negedge clk);
      waited++;
    end

    // The output must be the sorted entries, and the first block taken must
    // be the one with the smaller head
    taken = (run[1][0] < run[0][0]) ? 1 : 0;
    if (!finished) begin
      $error("merge %0d: no end block after %0d cycles", merges, waited);
      errors++;
    end else if (merged != sorted) begin
      $error("merge %0d: %0d entries out, not the %0d entries in order", merges, merged.size(), sorted.size());
      errors++;
    end
    if (first_pop != taken) begin
      $error("merge %0d: first block taken from %s, whose head %h is not the smaller (other head %h)",
             merges, first_pop == 1 ? "y" : "x", run[first_pop == 1][0], run[first_pop != 1][0]);
      errors++;
    end
    close_heads += int'(close && run[0][0][KEY_WIDTH-1:26] == run[1][0][KEY_WIDTH-1:26]);
    merges++;

    // Clear the merger and its FIFOs for the next pair of runs
    clear = 1'b1;
    repeat (2) @(negedge clk);
    for (int k = 0; k < 2; k++) begin
      held[k] = 0;
    end
  endtask

  initial begin
    errors = 0;
    merges = 0;
    close_heads = 0;
    held[0] = 0;
    held[1] = 0;
    scan_en = 1'b0;
    clear = 1'b1;
    out_space = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int round = 0; round < 200; round++) begin
      merge($urandom_range(4, 1), $urandom_range(4, 1), round % 2 == 1);
    end

    $display("merge_node_tb: %0d merges, %0d with heads that agree from key bit 26 up, errors %0d", merges, close_heads, errors);
    if (errors == 0 && close_heads > 0) begin
      $display("PASS merge_node_tb");
    end else begin
      $display("FAIL merge_node_tb: %0d errors", errors);
      $fatal(1, "merge_node_tb failed");
    end
    $finish;
  end

endmodule
