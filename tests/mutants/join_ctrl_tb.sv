// Join control testbench

`timescale 1ns / 1ps

module join_ctrl_tb;

  logic        clk;
  logic        rst_n;
  logic [1:0]  part_index;
  logic        chunk_ready;
  logic [11:0] chunk_length;
  logic        finished;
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

  int errors;
  int done_count;
  int passes;

  always @(posedge clk) begin
    if (rst_n && join_done) begin
      done_count++;
    end
  end

  // Offer a chunk for one cycle
  task automatic offer(int length);
    chunk_ready = 1'b1;
    chunk_length = 12'(length);
    @(negedge clk);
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
        offer(0);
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
        offer(0);
      end
      finished = 1'b1;
      @(negedge clk);
      finished = 1'b0;
      passes++;
    end
  endtask

  initial begin
    int expected_done;
    errors = 0;
    done_count = 0;
    passes = 0;
    expected_done = 0;
    rst_n = 1'b0;
    chunk_ready = 1'b0;
    chunk_length = 12'd0;
    finished = 1'b0;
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
    end

    $display("join_ctrl_tb: %0d passes, %0d join_done pulses, errors %0d", passes, done_count, errors);
    if (errors == 0) begin
      $display("PASS join_ctrl_tb");
    end else begin
      $display("FAIL join_ctrl_tb: %0d errors", errors);
      $fatal(1, "join_ctrl_tb failed");
    end
    $finish;
  end

endmodule
