// Four-way merge over the run banks

module kmb_merge
  import kmb_pkg::*;
#(
  parameter int RUN_DEPTH = 5,
  parameter int LEAF_DEPTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   sort_done,
  input  logic [LENGTH_BITS-1:0] sort_length,
  output logic                   bank_release,

  output logic                   a_rd_en,
  output logic                   b_rd_en,
  output logic [7:0]             rd_row,
  output logic [1:0]             rd_macro,
  input  logic [127:0]           a_rd_data,
  input  logic [127:0]           b_rd_data,

  output logic                   a_wr_en,
  output logic                   b_wr_en,
  output logic [7:0]             wr_row,
  output logic [1:0]             wr_macro,
  output logic [127:0]           wr_data,

  input  logic                   bcast_ready,
  output logic                   bcast_start,
  output logic [LENGTH_BITS-1:0] bcast_length,
  output logic                   block_valid,
  output logic [127:0]           block_data
);

  // Merge entries sort by {group tag, not valid, key, index}
  localparam int TAG_BITS = 6;
  localparam int KEY_WIDTH = TAG_BITS + 1 + ENTRY_BITS;
  localparam int BLOCK_WIDTH = 4 * KEY_WIDTH;
  localparam int RUN_COUNT_BITS = $clog2(RUN_DEPTH + 1);
  localparam int LEAF_CREDIT_BITS = $clog2(LEAF_DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    WAIT_BCAST
  } state_t;

  // Pass sequence: A to B, B to A, A to B, B to the broadcast
  state_t                 state_q;
  logic [1:0]             pass_q;
  logic [LENGTH_BITS-1:0] length_q;
  logic                   queued_q;
  logic [LENGTH_BITS-1:0] queued_length_q;
  logic                   clear;
  logic                   running;
  logic                   pass_done;

  assign clear = state_q == CLEAR;
  assign running = state_q == RUN;
  assign bcast_length = length_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pass_q <= 2'd0;
      queued_q <= 1'b0;
      bank_release <= 1'b0;
      bcast_start <= 1'b0;
    end else begin
      bank_release <= 1'b0;
      bcast_start <= 1'b0;
      if (sort_done) begin
        queued_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (queued_q) begin
            queued_q <= 1'b0;
            pass_q <= 2'd0;
            state_q <= CLEAR;
          end
        end
        CLEAR: begin
          state_q <= RUN;
        end
        RUN: begin
          if (pass_done) begin
            pass_q <= pass_q + 2'd1;
            if (pass_q == 2'd3) begin
              state_q <= IDLE;
            end else if (pass_q == 2'd2) begin
              bank_release <= 1'b1;
              state_q <= WAIT_BCAST;
            end else begin
              state_q <= CLEAR;
            end
          end
        end
        default: begin
          if (bcast_ready) begin
            bcast_start <= 1'b1;
            state_q <= CLEAR;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_length_q <= '0;
      length_q <= '0;
    end else begin
      if (sort_done) begin
        queued_length_q <= sort_length;
      end
      if (state_q == IDLE && queued_q) begin
        length_q <= queued_length_q;
      end
    end
  end

`ifndef SYNTHESIS
  // Check only once a reset has been seen, since every flop may start at
  // any value and the synchronized reset takes a few cycles to assert
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && sort_done && queued_q) begin
      $error("merge: a sorted chunk arrived while another one waits");
    end
  end
`endif

  // Run readers
  logic [9:0]       word_total;
  logic [3:0]       reader_pending;
  logic [3:0]       reader_end;
  logic [3:0][7:0]  reader_row;
  logic [3:0][1:0]  reader_macro;
  logic [3:0][5:0]  reader_tag;
  logic [3:0][3:0]  reader_invalid;
  logic [3:0]       grant;

  assign word_total = 10'((length_q + 12'd3) >> 2);

  for (genvar k = 0; k < 4; k++) begin : g_reader
    kmb_merge_reader #(
      .RUN (k)
    ) u_reader (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .clear       (clear),
      .pass        (pass_q),
      .word_total  (word_total),
      .length_tail (length_q[1:0]),
      .issue       (grant[k]),
      .pending     (reader_pending[k]),
      .req_end     (reader_end[k]),
      .req_row     (reader_row[k]),
      .req_macro   (reader_macro[k]),
      .req_tag     (reader_tag[k]),
      .req_invalid (reader_invalid[k])
    );
  end

  // Grant the one read a cycle to the run with the fewest words held or in flight
  logic [3:0][RUN_COUNT_BITS-1:0] reserved_q;
  logic [3:0]                     eligible;
  logic [3:0]                     run_pop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = running & reader_pending[k] & (reserved_q[k] < RUN_COUNT_BITS'(RUN_DEPTH));
    end
    for (int k = 0; k < 4; k++) begin
      grant[k] = eligible[k];
      for (int m = 0; m < 4; m++) begin
        if (m != k) begin
          if (eligible[m] && (reserved_q[m] < reserved_q[k] || (reserved_q[m] == reserved_q[k] && m < k))) begin
            grant[k] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reserved_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (grant[k] & ~run_pop[k]) begin
          reserved_q[k] <= reserved_q[k] + RUN_COUNT_BITS'(1);
        end else if (run_pop[k] & ~grant[k]) begin
          reserved_q[k] <= reserved_q[k] - RUN_COUNT_BITS'(1);
        end
      end
    end
  end

  // Read request register, which drives the SRAM pins
  logic       request_valid_q;
  logic       request_end_q;
  logic [1:0] request_run_q;
  logic [5:0] request_tag_q;
  logic [3:0] request_invalid_q;
  logic       request_clk;
  logic [1:0] grant_run;

  always_comb begin
    grant_run = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (grant[k]) begin
        grant_run = 2'(k);
      end
    end
  end

  kmb_clock_gate u_request_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (|grant),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_end_q <= reader_end[grant_run];
    request_run_q <= grant_run;
    request_tag_q <= reader_tag[grant_run];
    request_invalid_q <= reader_invalid[grant_run];
    rd_row <= reader_row[grant_run];
    rd_macro <= reader_macro[grant_run];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= |grant;
    end
  end

  assign a_rd_en = request_valid_q & ~request_end_q & ~pass_q[0];
  assign b_rd_en = request_valid_q & ~request_end_q & pass_q[0];

  // Return the word, or the end marker, in request order
  logic       return_valid_q;
  logic       return_end_q;
  logic [1:0] return_run_q;
  logic [5:0] return_tag_q;
  logic [3:0] return_invalid_q;
  logic       return_clk;

  kmb_clock_gate u_return_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (request_valid_q),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_end_q <= request_end_q;
    return_run_q <= request_run_q;
    return_tag_q <= request_tag_q;
    return_invalid_q <= request_invalid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= request_valid_q;
    end
  end

  // Tag each entry, and clear the places past the chunk length
  logic [127:0]           read_data;
  logic [BLOCK_WIDTH-1:0] return_block;

  assign read_data = pass_q[0] ? b_rd_data : a_rd_data;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      return_block[KEY_WIDTH*l +: KEY_WIDTH] = {return_tag_q, return_invalid_q[l], return_invalid_q[l] ? 32'd0 : read_data[32*l +: 32]};
    end
    if (return_end_q) begin
      return_block = '1;
    end
  end

  // Run FIFOs
  logic [3:0][BLOCK_WIDTH-1:0] run_head;
  logic [3:0][KEY_WIDTH-1:0]   run_next_key;
  logic [3:0]                  run_ready;
  logic [3:0]                  run_deep;

  for (genvar k = 0; k < 4; k++) begin : g_run
    kmb_merge_fifo #(
      .DEPTH     (RUN_DEPTH),
      .WIDTH     (BLOCK_WIDTH),
      .KEY_WIDTH (KEY_WIDTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (clear),
      .push      (return_valid_q & (return_run_q == 2'(k))),
      .push_data (return_block),
      .pop       (run_pop[k]),
      .head      (run_head[k]),
      .next_key  (run_next_key[k]),
      .ready     (run_ready[k]),
      .deep      (run_deep[k])
    );
  end

  // Leaf mergers, runs 0 and 1, runs 2 and 3. Every signal between a leaf
  // and the root leaves a flop: the leaf's output block and the root's pops
  // are registered, and each leaf pushes against its own credit count.
  logic [1:0]                  leaf_push;
  logic [1:0][BLOCK_WIDTH-1:0] leaf_data;
  logic [1:0]                  leaf_push_q;
  logic [1:0][BLOCK_WIDTH-1:0] leaf_data_q;
  logic [1:0]                  leaf_space;
  logic [1:0][BLOCK_WIDTH-1:0] leaf_head;
  logic [1:0][KEY_WIDTH-1:0]   leaf_next_key;
  logic [1:0]                  leaf_ready;
  logic [1:0]                  leaf_deep;
  logic [1:0]                  leaf_pop;
  logic [1:0]                  leaf_pop_q;

  for (genvar n = 0; n < 2; n++) begin : g_leaf
    kmb_merge_node #(
      .KEY_WIDTH (KEY_WIDTH),
      .TAG_BITS  (TAG_BITS)
    ) u_node (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .clear      (clear),
      .x_head     (run_head[2*n]),
      .x_next_key (run_next_key[2*n]),
      .x_ready    (run_ready[2*n]),
      .x_deep     (run_deep[2*n]),
      .x_pop      (run_pop[2*n]),
      .y_head     (run_head[2*n+1]),
      .y_next_key (run_next_key[2*n+1]),
      .y_ready    (run_ready[2*n+1]),
      .y_deep     (run_deep[2*n+1]),
      .y_pop      (run_pop[2*n+1]),
      .out_space  (leaf_space[n]),
      .push       (leaf_push[n]),
      .push_data  (leaf_data[n])
    );

    // Free places as the leaf sees them: taken at its push, given back a
    // cycle after the root's pop. LEAF_DEPTH covers both delays and the two
    // blocks that the root needs to step.
    logic [LEAF_CREDIT_BITS-1:0] credit_q;

    assign leaf_space[n] = credit_q != '0;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        credit_q <= LEAF_CREDIT_BITS'(LEAF_DEPTH);
        leaf_push_q[n] <= 1'b0;
        leaf_pop_q[n] <= 1'b0;
      end else begin
        credit_q <= credit_q - LEAF_CREDIT_BITS'(leaf_push[n]) + LEAF_CREDIT_BITS'(leaf_pop_q[n]);
        leaf_push_q[n] <= leaf_push[n];
        leaf_pop_q[n] <= leaf_pop[n];
      end
    end

    // Output block register
    logic data_clk;

    kmb_clock_gate u_data_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (leaf_push[n]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      leaf_data_q[n] <= leaf_data[n];
    end

    kmb_merge_fifo #(
      .DEPTH     (LEAF_DEPTH),
      .WIDTH     (BLOCK_WIDTH),
      .KEY_WIDTH (KEY_WIDTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (clear),
      .push      (leaf_push_q[n]),
      .push_data (leaf_data_q[n]),
      .pop       (leaf_pop[n]),
      .head      (leaf_head[n]),
      .next_key  (leaf_next_key[n]),
      .ready     (leaf_ready[n]),
      .deep      (leaf_deep[n])
    );
  end

  // Root merger
  logic                   root_push;
  logic [BLOCK_WIDTH-1:0] root_data;

  kmb_merge_node #(
    .KEY_WIDTH (KEY_WIDTH),
    .TAG_BITS  (TAG_BITS)
  ) u_root (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .x_head     (leaf_head[0]),
    .x_next_key (leaf_next_key[0]),
    .x_ready    (leaf_ready[0]),
    .x_deep     (leaf_deep[0]),
    .x_pop      (leaf_pop[0]),
    .y_head     (leaf_head[1]),
    .y_next_key (leaf_next_key[1]),
    .y_ready    (leaf_ready[1]),
    .y_deep     (leaf_deep[1]),
    .y_pop      (leaf_pop[1]),
    .out_space  (1'b1),
    .push       (root_push),
    .push_data  (root_data)
  );

  // Output register, which drives the SRAM pins or the broadcast
  logic out_valid_q;
  logic out_end_q;
  logic out_clk;

  kmb_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (root_push),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_end_q <= &root_data[KEY_WIDTH-1 -: TAG_BITS];
    for (int l = 0; l < 4; l++) begin
      wr_data[32*l +: 32] <= root_data[KEY_WIDTH*l +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= root_push & running;
    end
  end

  logic out_word;

  assign out_word = out_valid_q & ~out_end_q;
  assign pass_done = out_valid_q & out_end_q;
  assign a_wr_en = out_word & (pass_q == 2'd1);
  assign b_wr_en = out_word & ((pass_q == 2'd0) | (pass_q == 2'd2));
  assign block_valid = out_word & (pass_q == 2'd3);
  assign block_data = wr_data;

  // Step the write address over the three macros
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wr_row <= 8'd0;
      wr_macro <= 2'd0;
    end else if (out_word) begin
      if (wr_macro == 2'd2) begin
        wr_macro <= 2'd0;
        wr_row <= wr_row + 8'd1;
      end else begin
        wr_macro <= wr_macro + 2'd1;
      end
    end
  end

endmodule
