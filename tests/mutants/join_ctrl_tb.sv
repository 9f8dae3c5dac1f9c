// Join control testbench

`timescale 1ns / 1ps

module join_ctrl_tb;

  logic        clk;
  logic        rst_n;
  logic [1:0]  part_index;
  logic        chunk_ready;
  logic [11:0] chunk_length;
  logic        finished;
  logic        cp_hold;
  logic        clear;
  logic        run;
  logic [4:0]  code;
  logic [14:0] delta;
  logic [1:0]  dx;
  logic [1:0]  dy;
  logic [1:0]  dz;
  logic        join_done;

  kmb_join_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .part_index   (part_index),
    .chunk_ready  (chunk_ready),
    .chunk_length (chunk_length),
    .finished     (finished),
    .cp_hold      (cp_hold),
    .clear        (clear),
    .run          (run),
    .code         (code),
    .delta        (delta),
    .dx           (dx),
    .dy           (dy),
    .dz           (dz),
    .join_done    (join_done)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  localparam int HOLD_LENGTHS[4] = '{1, 2, 7, 40};

  int errors;
  int done_count;
  int passes;
  int empty_closed;
  int longest_wait;

  // Drive cp_hold at random away from the rising edge, unless a test holds it
  logic hold_random;
  int   hold_percent;

  always @(negedge clk) begin
    if (hold_random) begin
      cp_hold <= ($urandom_range(0, 99) < hold_percent);
    end
  end

  // Expected join_done, one edge ahead. An empty chunk taken in IDLE waits
  // until an edge samples cp_hold low and then closes at that edge; a chunk
  // with entries closes at the edge that samples finished in its last pass.
  logic idle_offer;
  logic last_pass;
  logic empty_waiting;
  logic done_due;
  int   waited;

  always @(posedge clk) begin
    logic taken;
    if (!rst_n) begin
      empty_waiting <= 1'b0;
      done_due <= 1'b0;
      waited <= 0;
    end else begin
      if (join_done !== done_due) begin
        $error("join_done %b, expected %b (empty chunk waiting %b, cp_hold at the last edge)", join_done, done_due, empty_waiting);
        errors++;
      end
      if (empty_waiting && (clear || run)) begin
        $error("a pass started while an empty chunk waited for cp_hold to fall");
        errors++;
      end
      taken = (idle_offer && chunk_ready && chunk_length == '0) || empty_waiting;
      done_due <= (taken && !cp_hold) || (last_pass && finished);
      empty_waiting <= taken && cp_hold;
      waited <= (taken && cp_hold) ? waited + 1 : 0;
      if (taken && !cp_hold) begin
        empty_closed++;
        if (waited > longest_wait) begin
          longest_wait = waited;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && join_done) begin
      done_count++;
    end
  end

  // Offer a chunk for one cycle; the control is idle unless busy is set
  task automatic offer(int length, logic busy = 1'b0);
    idle_offer = ~busy;
    chunk_ready = 1'b1;
    chunk_length = 12'(length);
    @(negedge clk);
    idle_offer = 1'b0;
    chunk_ready = 1'b0;
    chunk_length = 12'd0;
  endtask

  // Let every pass of the chunk end after a few run cycles, and offer an
  // empty chunk in the first cycle of every clear and in the middle of every run
  task automatic run_chunk(int partition, logic busy_offers);
    int first;
    int last;
    first = (partition == 0) ? 14 : (partition == 1) ? 18 : (partition == 2) ? 21 : 24;
    last = (partition == 0) ? 17 : first + 2;
    for (int expected = first; expected <= last; expected++) begin
      if (!clear) begin
        $error("pass %0d: control not in its clear state", expected);
        errors++;
      end
      if (code != 5'(expected)) begin
        $error("pass %0d: code %0d", expected, code);
        errors++;
      end
      if (busy_offers) begin
        offer(0, 1'b1);
      end else begin
        @(negedge clk);
      end
      repeat (3) begin
        if (!run) begin
          $error("pass %0d: control not running", expected);
          errors++;
        end
        @(negedge clk);
      end
      if (busy_offers) begin
        offer(0, 1'b1);
      end
      last_pass = (expected == last);
      finished = 1'b1;
      @(negedge clk);
      finished = 1'b0;
      last_pass = 1'b0;
      passes++;
    end
  endtask

  // Take an empty chunk with cp_hold high for a number of edges from the
  // offer, with empty offers in between that must be ignored
  task automatic empty_held(int partition, int hold_cycles);
    cp_hold = 1'b1;
    offer(0);
    for (int i = 1; i < hold_cycles; i++) begin
      if (i % 3 == 1) begin
        offer(0, 1'b1);
      end else begin
        @(negedge clk);
      end
      if (clear || run) begin
        $error("partition %0d: an empty chunk started a pass", partition);
        errors++;
      end
    end
    cp_hold = 1'b0;
    @(negedge clk);
    @(negedge clk);
  endtask

  initial begin
    int expected_done;
    errors = 0;
    done_count = 0;
    passes = 0;
    empty_closed = 0;
    longest_wait = 0;
    expected_done = 0;
    rst_n = 1'b0;
    chunk_ready = 1'b0;
    chunk_length = 12'd0;
    finished = 1'b0;
    idle_offer = 1'b0;
    last_pass = 1'b0;
    hold_random = 1'b0;
    hold_percent = 0;
    cp_hold = 1'b0;
    part_index = 2'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int partition = 0; partition < 4; partition++) begin
      part_index = 2'(partition);
      $display("join_ctrl_tb: partition %0d", partition);

      // Take an empty chunk in IDLE: one join_done and no pass
      offer(0);
      @(negedge clk);
      expected_done++;
      if (clear || run) begin
        $error("partition %0d: an empty chunk started a pass", partition);
        errors++;
      end

      // Take a full chunk, with chunks offered while the control is busy
      offer(3072);
      run_chunk(partition, 1'b1);
      @(negedge clk);
      expected_done++;

      // Take a chunk without busy offers
      offer(1);
      run_chunk(partition, 1'b0);
      @(negedge clk);
      expected_done++;

      if (clear || run) begin
        $error("partition %0d: control busy after its last pass", partition);
        errors++;
      end
      if (done_count != expected_done) begin
        $error("partition %0d: %0d join_done pulses, expected %0d", partition, done_count, expected_done);
        errors++;
      end

      // Hold compaction full across empty chunks for 1, 2, 7 and 40 edges
      $display("join_ctrl_tb: partition %0d, empty chunks behind cp_hold", partition);
      foreach (HOLD_LENGTHS[i]) begin
        empty_held(partition, HOLD_LENGTHS[i]);
        expected_done++;
      end

      // Run chunks of every kind under a random cp_hold
      hold_percent = (partition == 0) ? 50 : 20 + 20 * partition;
      hold_random = 1'b1;
      $display("join_ctrl_tb: partition %0d, 24 chunks with cp_hold high %0d%% of cycles", partition, hold_percent);
      for (int n = 0; n < 24; n++) begin
        if ($urandom_range(0, 1) == 0) begin
          offer(0);
          while (empty_waiting || done_due) begin
            @(negedge clk);
          end
        end else begin
          offer($urandom_range(1, 3072));
          run_chunk(partition, $urandom_range(0, 1));
          @(negedge clk);
        end
        expected_done++;
        repeat ($urandom_range(0, 3)) @(negedge clk);
      end
      // Stop the random driver before the bench drives cp_hold again
      hold_random = 1'b0;
      @(negedge clk);
      cp_hold = 1'b0;
      repeat (2) @(negedge clk);

      if (done_count != expected_done) begin
        $error("partition %0d: %0d join_done pulses after the held chunks, expected %0d", partition, done_count, expected_done);
        errors++;
      end
    end

    $display("join_ctrl_tb: %0d passes, %0d join_done pulses, %0d empty chunks closed, longest wait %0d cycles, errors %0d",
             passes, done_count, empty_closed, longest_wait, errors);
    if (errors == 0) begin
      $display("PASS join_ctrl_tb");
    end else begin
      $display("FAIL join_ctrl_tb: %0d errors", errors);
      $fatal(1, "join_ctrl_tb failed");
    end
    $finish;
  end

endmodule
