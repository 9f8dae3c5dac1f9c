// Sorted list broadcast

module kmb_bcast
  import kmb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        start,
  input  logic [LENGTH_BITS-1:0]      length,
  output logic                        ready,
  input  logic                        block_valid,
  input  logic [127:0]                block_data,

  input  logic [3:0]                  join_done,
  output logic [3:0]                  bcast_valid,
  output logic [3:0]                  bcast_last,
  output logic [3:0][LENGTH_BITS-1:0] bcast_length,
  output logic [3:0][ROW_BITS-1:0]    bcast_row
);

  // Partitions that have finished the previous chunk, all of them after reset
  logic [3:0] done_q;

  assign ready = &done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 4'b1111;
    end else if (start) begin
      done_q <= 4'b0000;
    end else begin
      done_q <= done_q | join_done;
    end
  end

  // Count the chunk's words into rows of three
  logic [LENGTH_BITS-1:0] length_q;
  logic [9:0]             words_total_q;
  logic [9:0]             words_seen_q;
  logic [1:0]             slot_q;
  logic                   row_valid_q;
  logic                   row_last_q;
  logic                   final_word;
  logic                   row_full;

  assign final_word = (words_seen_q + 10'd1) == words_total_q;
  assign row_full = (slot_q == 2'd2) | final_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_q <= '0;
      words_total_q <= '0;
      words_seen_q <= '0;
      slot_q <= 2'd0;
      row_valid_q <= 1'b0;
      row_last_q <= 1'b0;
    end else if (start) begin
      length_q <= length;
      words_total_q <= 10'((length + 12'd3) >> 2);
      words_seen_q <= '0;
      slot_q <= 2'd0;
      row_valid_q <= length == '0;
      row_last_q <= length == '0;
    end else if (block_valid) begin
      words_seen_q <= words_seen_q + 10'd1;
      slot_q <= row_full ? 2'd0 : slot_q + 2'd1;
      row_valid_q <= row_full;
      row_last_q <= final_word;
    end else begin
      row_valid_q <= 1'b0;
    end
  end

  // Fill the row, clearing its later slots when it opens
  logic [2:0][127:0] slot_data;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic         load;
    logic         wipe;
    logic         gclk;
    logic [127:0] data_q;

    assign load = block_valid & (slot_q == 2'(s));
    assign wipe = start | (block_valid & (slot_q == 2'd0));

    kmb_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load | wipe),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= load ? block_data : 128'd0;
    end

    assign slot_data[s] = data_q;
  end

  // Register stages beside each partition
  for (genvar p = 0; p < 4; p++) begin : g_part
    kmb_bcast_stage u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .valid_in  (row_valid_q),
      .last_in   (row_last_q),
      .length_in (length_q),
      .row_in    (slot_data),
      .valid     (bcast_valid[p]),
      .last      (bcast_last[p]),
      .length    (bcast_length[p]),
      .row       (bcast_row[p])
    );
  end

endmodule
