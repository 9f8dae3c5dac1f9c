// Top-level front end: ingest, sort, merge and broadcast

module kmb_front
  import kmb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        ingest_tvalid,
  output logic                        ingest_tready,
  input  logic [127:0]                ingest_tdata,
  input  logic [15:0]                 ingest_tkeep,
  input  logic                        ingest_tlast,

  input  logic                        halt,
  output logic                        halted,
  output logic                        chunk_start,
  output logic                        overflow_event,

  input  logic [3:0]                  join_done,
  output logic [3:0]                  bcast_valid,
  output logic [3:0]                  bcast_last,
  output logic [3:0][LENGTH_BITS-1:0] bcast_length,
  output logic [3:0][ROW_BITS-1:0]    bcast_row
);

  // Ingest
  logic                   word_valid;
  logic                   word_end;
  logic [1:0]             word_slot;
  logic [3:0]             word_lane_valid;
  logic [127:0]           word_data;
  logic [LENGTH_BITS-1:0] chunk_length;
  logic                   bank_release;

  kmb_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ingest_tvalid   (ingest_tvalid),
    .ingest_tready   (ingest_tready),
    .ingest_tdata    (ingest_tdata),
    .ingest_tkeep    (ingest_tkeep),
    .ingest_tlast    (ingest_tlast),
    .halt            (halt),
    .halted          (halted),
    .chunk_start     (chunk_start),
    .overflow_event  (overflow_event),
    .bank_release    (bank_release),
    .word_valid      (word_valid),
    .word_end        (word_end),
    .word_slot       (word_slot),
    .word_lane_valid (word_lane_valid),
    .word_data       (word_data),
    .chunk_length    (chunk_length)
  );

  // Run sorter into bank A
  logic         sort_wr_en;
  logic [7:0]   sort_wr_row;
  logic [1:0]   sort_wr_macro;
  logic [127:0] sort_wr_data;
  logic         sort_done;

  kmb_run_sort u_run_sort (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_end        (word_end),
    .word_slot       (word_slot),
    .word_lane_valid (word_lane_valid),
    .word_data       (word_data),
    .wr_en           (sort_wr_en),
    .wr_row          (sort_wr_row),
    .wr_macro        (sort_wr_macro),
    .wr_data         (sort_wr_data),
    .sort_done       (sort_done)
  );

  // Merge passes
  logic                   a_rd_en;
  logic                   b_rd_en;
  logic [7:0]             rd_row;
  logic [1:0]             rd_macro;
  logic [127:0]           a_rd_data;
  logic [127:0]           b_rd_data;
  logic                   a_wr_en;
  logic                   b_wr_en;
  logic [7:0]             wr_row;
  logic [1:0]             wr_macro;
  logic [127:0]           wr_data;
  logic                   bcast_ready;
  logic                   bcast_start;
  logic [LENGTH_BITS-1:0] bcast_chunk_length;
  logic                   block_valid;
  logic [127:0]           block_data;

  kmb_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sort_done    (sort_done),
    .sort_length  (chunk_length),
    .bank_release (bank_release),
    .a_rd_en      (a_rd_en),
    .b_rd_en      (b_rd_en),
    .rd_row       (rd_row),
    .rd_macro     (rd_macro),
    .a_rd_data    (a_rd_data),
    .b_rd_data    (b_rd_data),
    .a_wr_en      (a_wr_en),
    .b_wr_en      (b_wr_en),
    .wr_row       (wr_row),
    .wr_macro     (wr_macro),
    .wr_data      (wr_data),
    .bcast_ready  (bcast_ready),
    .bcast_start  (bcast_start),
    .bcast_length (bcast_chunk_length),
    .block_valid  (block_valid),
    .block_data   (block_data)
  );

  // Run banks; the sorter and the second pass take turns at bank A
  kmb_run_bank u_bank_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (a_rd_en),
    .rd_row   (rd_row),
    .rd_macro (rd_macro),
    .rd_data  (a_rd_data),
    .wr_en    (sort_wr_en | a_wr_en),
    .wr_row   (sort_wr_en ? sort_wr_row : wr_row),
    .wr_macro (sort_wr_en ? sort_wr_macro : wr_macro),
    .wr_data  (sort_wr_en ? sort_wr_data : wr_data)
  );

  kmb_run_bank u_bank_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (b_rd_en),
    .rd_row   (rd_row),
    .rd_macro (rd_macro),
    .rd_data  (b_rd_data),
    .wr_en    (b_wr_en),
    .wr_row   (wr_row),
    .wr_macro (wr_macro),
    .wr_data  (wr_data)
  );

`ifndef SYNTHESIS
  // Check only once a reset has been seen, since every flop may start at
  // any value and the synchronized reset takes a few cycles to assert
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && sort_wr_en && a_wr_en) begin
      $error("front: the sorter and the merge write bank A in one cycle");
    end
  end
`endif

  // Broadcast
  kmb_bcast u_bcast (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (bcast_start),
    .length       (bcast_chunk_length),
    .ready        (bcast_ready),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .join_done    (join_done),
    .bcast_valid  (bcast_valid),
    .bcast_last   (bcast_last),
    .bcast_length (bcast_length),
    .bcast_row    (bcast_row)
  );

endmodule
