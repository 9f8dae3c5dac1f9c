// Frostline-KMB top level

module kmb_top
  import kmb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  fabric_clk,
  input  logic                  fabric_rst_n,

  input  logic                  ingest_tvalid,
  output logic                  ingest_tready,
  input  logic [127:0]          ingest_tdata,
  input  logic [15:0]           ingest_tkeep,
  input  logic                  ingest_tlast,

  output logic                  egress_tvalid,
  input  logic                  egress_tready,
  output logic [255:0]          egress_tdata,
  output logic [31:0]           egress_tkeep,
  output logic                  egress_tlast,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,
  output logic                  irq,

  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic [5:0]                        reset_copies;
  logic                              rst_n;
  logic                              egress_rst_n;
  logic [3:0]                        join_rst_n;

  logic                              halt;
  logic                              halted;
  logic                              chunk_start;
  logic                              chunk_done;

  // Keep the overflow net for the revision B metal change
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic                   overflow_event;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]                        bcast_valid;
  logic [3:0]                        bcast_last;
  logic [3:0][LENGTH_BITS-1:0]       bcast_length;
  logic [3:0][ROW_BITS-1:0]          bcast_row;

  logic [3:0]                        join_done;
  logic [3:0]                        pair_valid;
  logic [3:0]                        pair_ready;
  logic [3:0][BEAT_BITS-1:0]         pair_data;
  logic [3:0][BACKLOG_BITS-1:0]      stat_backlog;

  logic [3:0][SCAN_CHAINS-1:0]       join_scan_in;
  logic [3:0][SCAN_CHAINS-1:0]       join_scan_out;

  logic                              ctrl_halt;
  logic                              core_busy;
  logic                              core_halted;
  logic                              fabric_busy;
  logic                              fabric_halted;
  logic [15:0]                       core_done_gray;
  logic [15:0]                       fabric_done_gray;
  logic                              core_reset_flag;
  logic                              fabric_core_reset;

  // Synchronize the core reset
  kmb_reset_sync #(
    .COPIES (6)
  ) u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_copies)
  );

  // Front end and status, egress, then one copy for each partition
  assign rst_n = reset_copies[0];
  assign egress_rst_n = reset_copies[1];
  assign join_rst_n = reset_copies[5:2];

  // Ingest, sort, merge and broadcast
  kmb_front u_front (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ingest_tvalid  (ingest_tvalid),
    .ingest_tready  (ingest_tready),
    .ingest_tdata   (ingest_tdata),
    .ingest_tkeep   (ingest_tkeep),
    .ingest_tlast   (ingest_tlast),
    .halt           (halt),
    .halted         (halted),
    .chunk_start    (chunk_start),
    .overflow_event (overflow_event),
    .join_done      (join_done),
    .bcast_valid    (bcast_valid),
    .bcast_last     (bcast_last),
    .bcast_length   (bcast_length),
    .bcast_row      (bcast_row)
  );

  // Chain the partitions on every core scan chain. Chain 14 runs through
  // the partition chains 14 and 15 in turn.
  for (genvar c = 0; c < 14; c++) begin : g_scan
    assign join_scan_in[0][c] = scan_in[c];
    assign join_scan_in[1][c] = join_scan_out[0][c];
    assign join_scan_in[2][c] = join_scan_out[1][c];
    assign join_scan_in[3][c] = join_scan_out[2][c];
    assign scan_out[c] = join_scan_out[3][c];
  end

  assign join_scan_in[0][14] = scan_in[14];
  for (genvar k = 0; k < 4; k++) begin : g_scan_pair
    assign join_scan_in[k][15] = join_scan_out[k][14];
  end
  assign join_scan_in[1][14] = join_scan_out[0][15];
  assign join_scan_in[2][14] = join_scan_out[1][15];
  assign join_scan_in[3][14] = join_scan_out[2][15];
  assign scan_out[14] = join_scan_out[3][15];

  // Leave the fabric chain to scan insertion
  assign scan_out[15] = 1'b0;

  // Join partitions
  kmb_join u_join0 (
    .core_clk       (core_clk),
    .core_rst_n     (join_rst_n[0]),
    .part_index     (2'd0),
    .bcast_valid    (bcast_valid[0]),
    .bcast_last     (bcast_last[0]),
    .bcast_length   (bcast_length[0]),
    .bcast_row      (bcast_row[0]),
    .pair_valid     (pair_valid[0]),
    .pair_ready     (pair_ready[0]),
    .pair_data      (pair_data[0]),
    .stat_join_done (join_done[0]),
    .stat_backlog   (stat_backlog[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (join_scan_in[0]),
    .scan_out       (join_scan_out[0])
  );

  kmb_join u_join1 (
    .core_clk       (core_clk),
    .core_rst_n     (join_rst_n[1]),
    .part_index     (2'd1),
    .bcast_valid    (bcast_valid[1]),
    .bcast_last     (bcast_last[1]),
    .bcast_length   (bcast_length[1]),
    .bcast_row      (bcast_row[1]),
    .pair_valid     (pair_valid[1]),
    .pair_ready     (pair_ready[1]),
    .pair_data      (pair_data[1]),
    .stat_join_done (join_done[1]),
    .stat_backlog   (stat_backlog[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (join_scan_in[1]),
    .scan_out       (join_scan_out[1])
  );

  kmb_join u_join2 (
    .core_clk       (core_clk),
    .core_rst_n     (join_rst_n[2]),
    .part_index     (2'd2),
    .bcast_valid    (bcast_valid[2]),
    .bcast_last     (bcast_last[2]),
    .bcast_length   (bcast_length[2]),
    .bcast_row      (bcast_row[2]),
    .pair_valid     (pair_valid[2]),
    .pair_ready     (pair_ready[2]),
    .pair_data      (pair_data[2]),
    .stat_join_done (join_done[2]),
    .stat_backlog   (stat_backlog[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (join_scan_in[2]),
    .scan_out       (join_scan_out[2])
  );

  kmb_join u_join3 (
    .core_clk       (core_clk),
    .core_rst_n     (join_rst_n[3]),
    .part_index     (2'd3),
    .bcast_valid    (bcast_valid[3]),
    .bcast_last     (bcast_last[3]),
    .bcast_length   (bcast_length[3]),
    .bcast_row      (bcast_row[3]),
    .pair_valid     (pair_valid[3]),
    .pair_ready     (pair_ready[3]),
    .pair_data      (pair_data[3]),
    .stat_join_done (join_done[3]),
    .stat_backlog   (stat_backlog[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (join_scan_in[3]),
    .scan_out       (join_scan_out[3])
  );

  // Pair beats out
  kmb_egress u_egress (
    .clk           (core_clk),
    .rst_n         (egress_rst_n),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_data     (pair_data),
    .stat_backlog  (stat_backlog),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .chunk_done    (chunk_done)
  );

  // Core side of status
  kmb_status u_status (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .chunk_start       (chunk_start),
    .chunk_done        (chunk_done),
    .halted            (halted),
    .status_busy       (core_busy),
    .status_halted     (core_halted),
    .done_gray         (core_done_gray),
    .reset_flag        (core_reset_flag)
  );

  // Cross the halt control into the core, through the core's reset too,
  // so that halt holds the port closed in the first cycle after a reset
  kmb_sync #(
    .WIDTH      (1),
    .RESETTABLE (1'b0)
  ) u_sync_halt (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (ctrl_halt),
    .q     (halt)
  );

  // Cross the status levels into the fabric
  kmb_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_sync_status (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     ({core_halted, core_busy}),
    .q     ({fabric_halted, fabric_busy})
  );

  // Cross the completion count and the core's reset flag. Neither
  // synchronizer is reset, so both keep tracking through either reset.
  kmb_sync #(
    .WIDTH      (16),
    .RESETTABLE (1'b0)
  ) u_sync_done (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_done_gray),
    .q     (fabric_done_gray)
  );

  kmb_sync #(
    .WIDTH      (1),
    .RESETTABLE (1'b0)
  ) u_sync_core_reset (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_reset_flag),
    .q     (fabric_core_reset)
  );

  // Register file
  kmb_regs u_regs (
    .clk               (fabric_clk),
    .rst_n             (fabric_rst_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .ctrl_halt         (ctrl_halt),
    .status_busy       (fabric_busy),
    .status_halted     (fabric_halted),
    .done_gray         (fabric_done_gray),
    .core_reset        (fabric_core_reset)
  );

endmodule
