// Two-way merger of four-entry blocks

module kmb_merge_node #(
  parameter int KEY_WIDTH = 39,
  parameter int TAG_BITS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  input  logic [4*KEY_WIDTH-1:0] x_head,
  input  logic [KEY_WIDTH-1:0]   x_next_key,
  input  logic                   x_ready,
  input  logic                   x_deep,
  output logic                   x_pop,

  input  logic [4*KEY_WIDTH-1:0] y_head,
  input  logic [KEY_WIDTH-1:0]   y_next_key,
  input  logic                   y_ready,
  input  logic                   y_deep,
  output logic                   y_pop,

  input  logic                   out_space,
  output logic                   push,
  output logic [4*KEY_WIDTH-1:0] push_data
);

  // Compare as a balanced tree of (less, equal) pairs, most significant half first.
  // Written out so that synthesis keeps both heads' compares apart instead of
  // sharing one compare behind the head select, which lies on the loop.
  function automatic logic less_than(input logic [KEY_WIDTH-1:0] a, input logic [KEY_WIDTH-1:0] b);
    logic [63:0] less_bits;
    logic [63:0] equal_bits;
    less_bits = '0;
    equal_bits = '1;
    for (int i = 0; i < KEY_WIDTH; i++) begin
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

  logic                            primed_q;
  logic                            take_y_q;
  logic                            full_q;
  logic                            done_q;
  logic [3:0][KEY_WIDTH-1:0]       remainder_q;
  logic [3:0][KEY_WIDTH-1:0]       remainder_y_q;
  logic [3:0][KEY_WIDTH-1:0]       block;
  logic [7:0][KEY_WIDTH-1:0]       merged;
  logic [KEY_WIDTH-1:0]            x_key;
  logic [KEY_WIDTH-1:0]            y_key;
  logic                            x_end;
  logic                            y_end;

  // Heads and end markers (a tag of all ones)
  assign x_key = x_head[KEY_WIDTH-1:0];
  assign y_key = y_head[KEY_WIDTH-1:0];
  assign x_end = &x_key[KEY_WIDTH-1 -: TAG_BITS];
  assign y_end = &y_key[KEY_WIDTH-1 -: TAG_BITS];

  // Step conditions, all from registers
  logic both_ready;
  logic both_end;
  logic active;
  logic prime;
  logic step;
  logic flush;
  logic finish;

  assign both_ready = x_ready & y_ready;
  assign both_end = x_end & y_end;
  assign active = primed_q & ~done_q & both_ready;
  assign prime = ~primed_q & both_ready;
  assign step = active & ~both_end & (take_y_q ? y_deep : x_deep) & (out_space | ~full_q);
  assign flush = active & both_end & full_q & out_space;
  assign finish = active & both_end & ~full_q & out_space;

  assign x_pop = step & ~take_y_q;
  assign y_pop = step & take_y_q;
  assign push = (step & full_q) | flush | finish;
  assign block = take_y_q ? y_head : x_head;

  // Compare every remainder entry with every entry of both heads, ahead of
  // the choice. The y compares read a copy of the remainder, which halves
  // the load on each remainder flop in the loop.
  logic [3:0][3:0] less_x;
  logic [3:0][3:0] less_y;
  logic [3:0][3:0] less;
  logic [3:0][4:0] rank_rem;
  logic [3:0][4:0] rank_block;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        less_x[i][j] = less_than(x_head[KEY_WIDTH*j +: KEY_WIDTH], remainder_q[i]);
        less_y[i][j] = less_than(y_head[KEY_WIDTH*j +: KEY_WIDTH], remainder_y_q[i]);
      end
    end
  end

  // Until the first step the remainder ranks below the whole block, so
  // the block passes through to it and no clear of the remainder is needed
  assign less = full_q ? (take_y_q ? less_y : less_x) : '0;

  // Decode each entry's place in the merged eight from the compare thermometers
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank_rem[i][0] = ~less[i][0];
      rank_rem[i][4] = less[i][3];
      rank_block[i][0] = less[0][i];
      rank_block[i][4] = ~less[3][i];
      for (int t = 1; t < 4; t++) begin
        rank_rem[i][t] = less[i][t-1] & ~less[i][t];
        rank_block[i][t] = ~less[t-1][i] & less[t][i];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      merged[p] = '0;
      for (int i = 0; i < 4; i++) begin
        if (p - i >= 0 && p - i <= 4) begin
          merged[p] = merged[p] | ({KEY_WIDTH{rank_rem[i][p-i]}} & remainder_q[i]);
          merged[p] = merged[p] | ({KEY_WIDTH{rank_block[i][p-i]}} & block[i]);
        end
      end
    end
  end

  assign push_data = {4*KEY_WIDTH{finish}} | merged[3:0];

  // Remainder register and its copy
  logic remainder_clk;

  kmb_clock_gate u_remainder_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (step | flush),
    .scan_en (scan_en),
    .gclk    (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    remainder_q <= merged[7:4];
    remainder_y_q <= merged[7:4];
  end

  // Choose the next block from the heads that the step leaves
  logic take_y_next;

  always_comb begin
    take_y_next = take_y_q;
    if (prime) begin
      take_y_next = less_than(y_key, x_key);
    end else if (step) begin
      take_y_next = take_y_q ? less_than(y_next_key, x_key) : less_than(y_key, x_next_key);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      primed_q <= 1'b0;
      take_y_q <= 1'b0;
      full_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      take_y_q <= take_y_next;
      if (prime) begin
        primed_q <= 1'b1;
      end
      if (step) begin
        full_q <= 1'b1;
      end else if (flush) begin
        full_q <= 1'b0;
      end
      if (finish) begin
        done_q <= 1'b1;
      end
    end
  end

endmodule
