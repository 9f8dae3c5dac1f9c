// Join partition

module kmb_join
  import kmb_pkg::*;
  import kmb_join_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [1:0]              part_index,
  input  logic                    bcast_valid,
  input  logic                    bcast_last,
  input  logic [LENGTH_BITS-1:0]  bcast_length,
  input  logic [ROW_BITS-1:0]     bcast_row,
  output logic                    pair_valid,
  input  logic                    pair_ready,
  output logic [BEAT_BITS-1:0]    pair_data,
  output logic                    stat_join_done,
  output logic [BACKLOG_BITS-1:0] stat_backlog,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int LANES = JOIN_LANES;

  logic                               stream_ce;
  logic [7:0]                         stream_address;
  logic [ROW_BITS-1:0]                stream_rdata;
  logic                               list_ce;
  logic [7:0]                         list_address;
  logic [ROW_BITS-1:0]                list_rdata;
  logic                               chunk_ready;
  logic [LENGTH_BITS-1:0]             chunk_length;
  logic                               clear;
  logic                               run;
  logic [CODE_BITS-1:0]               code;
  logic [OFFSET_BITS-1:0]             delta;
  logic [1:0]                         dx;
  logic [1:0]                         dy;
  logic [1:0]                         dz;
  logic                               join_done;
  logic                               stream_room;
  logic                               stream_row_valid;
  logic [ROW_ENTRIES*STREAM_BITS-1:0] stream_row;
  logic                               list_room;
  logic                               list_row_valid;
  logic [ROW_ENTRIES*LIST_BITS-1:0]   list_row;
  logic [LANES*STREAM_BITS-1:0]       stream_window;
  logic [LANES*LIST_BITS-1:0]         list_window;
  logic                               state_valid;
  logic                               finished;
  logic                               cp_hold;
  logic                               mt_valid;
  logic [LANES-1:0]                   mt_hit;
  logic [LANES*INDEX_BITS-1:0]        mt_out_index;
  logic [LANES*INDEX_BITS-1:0]        mt_in_index;
  logic [CODE_BITS-1:0]               mt_code;
  logic                               mt_end;
  logic                               beat_valid;
  logic [BEAT_BITS-1:0]               beat_data;
  logic                               fifo_hold;

  // List copies
  kmb_join_list u_list (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bcast_valid    (bcast_valid),
    .bcast_last     (bcast_last),
    .bcast_length   (bcast_length),
    .bcast_row      (bcast_row),
    .stream_ce      (stream_ce),
    .stream_address (stream_address),
    .stream_rdata   (stream_rdata),
    .list_ce        (list_ce),
    .list_address   (list_address),
    .list_rdata     (list_rdata),
    .chunk_ready    (chunk_ready),
    .chunk_length   (chunk_length)
  );

  // Offset sequence
  kmb_join_ctrl u_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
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

  assign stat_join_done = join_done;

  // Shifted stream from copy A
  kmb_join_stream #(
    .SHIFT (1'b1)
  ) u_stream (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .run       (run),
    .length    (chunk_length),
    .delta     (delta),
    .dx        (dx),
    .dy        (dy),
    .dz        (dz),
    .room      (stream_room),
    .ce        (stream_ce),
    .address   (stream_address),
    .rdata     (stream_rdata),
    .row_valid (stream_row_valid),
    .row       (stream_row)
  );

  // List from copy B
  kmb_join_stream #(
    .SHIFT (1'b0)
  ) u_list_reader (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .run       (run),
    .length    (chunk_length),
    .delta     ('0),
    .dx        ('0),
    .dy        ('0),
    .dz        ('0),
    .room      (list_room),
    .ce        (list_ce),
    .address   (list_address),
    .rdata     (list_rdata),
    .row_valid (list_row_valid),
    .row       (list_row)
  );

  // Windows and advance loop
  kmb_join_window #(
    .LANES (LANES)
  ) u_window (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .run              (run),
    .cp_hold          (cp_hold),
    .stream_row_valid (stream_row_valid),
    .stream_row       (stream_row),
    .stream_room      (stream_room),
    .list_row_valid   (list_row_valid),
    .list_row         (list_row),
    .list_room        (list_room),
    .stream_window    (stream_window),
    .list_window      (list_window),
    .state_valid      (state_valid),
    .finished         (finished)
  );

  // Match array
  kmb_join_match #(
    .LANES (LANES)
  ) u_match (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stream_window (stream_window),
    .list_window   (list_window),
    .state_valid   (state_valid),
    .code          (code),
    .chunk_end     (join_done),
    .mt_valid      (mt_valid),
    .mt_hit        (mt_hit),
    .mt_out_index  (mt_out_index),
    .mt_in_index   (mt_in_index),
    .mt_code       (mt_code),
    .mt_end        (mt_end)
  );

  // Pair compaction
  kmb_join_compact #(
    .LANES (LANES)
  ) u_compact (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .mt_valid     (mt_valid),
    .mt_hit       (mt_hit),
    .mt_out_index (mt_out_index),
    .mt_in_index  (mt_in_index),
    .mt_code      (mt_code),
    .mt_end       (mt_end),
    .cp_hold      (cp_hold),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .fifo_hold    (fifo_hold)
  );

  // Pair queue
  kmb_join_fifo u_fifo (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .fifo_hold    (fifo_hold),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_data    (pair_data),
    .stat_backlog (stat_backlog)
  );

  // Tie the chains off until they are stitched in layout
  assign scan_out = '0;

  // Scan inputs and test_mode reach flops only once the chains are stitched
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};

endmodule
