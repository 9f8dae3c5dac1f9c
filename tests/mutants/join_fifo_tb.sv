// Pair queue end record testbench

`timescale 1ns / 1ps

module join_fifo_tb;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         fifo_hold;
  logic         pair_valid;
  logic [255:0] pair_data;
  logic         pair_ready;
  logic [9:0]   stat_backlog;

  kmb_join_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .fifo_hold    (fifo_hold),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_ready   (pair_ready),
    .stat_backlog (stat_backlog)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  int          errors;
  int          sent;
  int          taken;
  logic [27:0] sent_tag [$];

  // A full beat carries its number in every slot, an end record in slot 0 only
  function automatic logic [255:0] make_beat(int number, logic last);
    logic [255:0] beat;
    beat = '0;
    for (int s = 0; s < 8; s++) begin
      if (!last || s == 0) begin
        beat[32*s +: 28] = 28'(number);
        beat[32*s + 29] = 1'b1;
      end
    end
    beat[30] = last;
    return beat;
  endfunction

  // Take beats in order
  always @(posedge clk) begin
    if (rst_n && pair_valid && pair_ready) begin
      if (sent_tag.size() == 0) begin
        $error("beat %h taken but none was sent", pair_data[27:0]);
        errors++;
      end else if (pair_data[27:0] != sent_tag[0]) begin
        $error("beat %0d taken where beat %0d was due", pair_data[27:0], sent_tag[0]);
        errors++;
        void'(sent_tag.pop_front());
      end else begin
        void'(sent_tag.pop_front());
      end
      taken++;
    end
  end

  task automatic send(logic last);
    beat_valid = 1'b1;
    beat_data = make_beat(sent, last);
    sent_tag.push_back(28'(sent));
    sent++;
  endtask

  // Send an end record in the cycle in which the last beat of the SRAM is
  // being read, with room in the output stage for it and the landing beat
  task automatic end_behind_read(int round);
    int waited;
    pair_ready = 1'b0;
    repeat (4) begin
      send(1'b0);
      @(negedge clk);
    end
    beat_valid = 1'b0;
    @(negedge clk);
    if (u_fifo.sram_count != 1) begin
      $error("round %0d: the SRAM holds %0d beats, not 1", round, u_fifo.sram_count);
      errors++;
    end
    pair_ready = 1'b1;
    waited = 0;
    while (!(u_fifo.read_pending && u_fifo.sram_count == 0 && u_fifo.stage_count <= 1) && waited < 20) begin
      @(negedge clk);
      waited++;
      pair_ready = u_fifo.stage_count > 1;
    end
    if (waited == 20) begin
      $error("round %0d: no read in flight with the SRAM empty", round);
      errors++;
    end
    pair_ready = 1'b0;
    send(1'b1);
    @(negedge clk);
    beat_valid = 1'b0;

    // The end record waits in the SRAM, so the hold is up in the next cycle
    if (!fifo_hold) begin
      $error("round %0d: fifo_hold low after an end record met a read in flight", round);
      errors++;
    end
    pair_ready = 1'b1;
    waited = 0;
    while (sent_tag.size() > 0 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (sent_tag.size() > 0 || fifo_hold || stat_backlog != 0) begin
      $error("round %0d: queue not drained", round);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    sent = 0;
    taken = 0;
    scan_en = 1'b0;
    beat_valid = 1'b0;
    beat_data = '0;
    pair_ready = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int round = 0; round < 4; round++) begin
      end_behind_read(round);
    end

    $display("join_fifo_tb: %0d beats sent, %0d taken, errors %0d", sent, taken, errors);
    if (errors == 0 && taken == sent) begin
      $display("PASS join_fifo_tb");
    end else begin
      $display("FAIL join_fifo_tb: %0d errors", errors);
      $fatal(1, "join_fifo_tb failed");
    end
    $finish;
  end

endmodule
