// Join list copies

module kmb_join_list
  import kmb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   bcast_valid,
  input  logic                   bcast_last,
  input  logic [LENGTH_BITS-1:0] bcast_length,
  input  logic [ROW_BITS-1:0]    bcast_row,
  input  logic                   stream_ce,
  input  logic [7:0]             stream_address,
  output logic [ROW_BITS-1:0]    stream_rdata,
  input  logic                   list_ce,
  input  logic [7:0]             list_address,
  output logic [ROW_BITS-1:0]    list_rdata,
  output logic                   chunk_ready,
  output logic [LENGTH_BITS-1:0] chunk_length
);

  localparam int MACROS = ROW_BITS / 128;

  logic                   row_valid;
  logic                   row_last;
  logic [LENGTH_BITS-1:0] row_length;
  logic [ROW_BITS-1:0]    row_data;
  logic [7:0]             write_address;
  logic                   row_clk;
  logic                   length_clk;
  logic                   chunk_end;

  // Register the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_valid <= bcast_valid;
      row_last <= bcast_valid & bcast_last;
    end
  end

  kmb_clock_gate u_row_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (bcast_valid),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_length <= bcast_length;
    row_data <= bcast_row;
  end

  // Count rows, restarting after the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (row_valid) begin
      write_address <= row_last ? 8'd0 : write_address + 8'd1;
    end
  end

  // Report the chunk once its last row is written
  assign chunk_end = row_valid & row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_ready <= 1'b0;
    end else begin
      chunk_ready <= chunk_end;
    end
  end

  kmb_clock_gate u_length_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (chunk_end),
    .scan_en (scan_en),
    .gclk    (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (!rst_n) begin
      chunk_length <= '0;
    end else begin
      chunk_length <= row_length;
    end
  end

  // Write both copies, read copy A for the stream and copy B for the list
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    kmb_sram_256x128 u_stream_sram (
      .clk   (clk),
      .ce    (row_valid | stream_ce),
      .we    (row_valid),
      .addr  (row_valid ? write_address : stream_address),
      .wdata (row_data[128*m +: 128]),
      .rdata (stream_rdata[128*m +: 128])
    );

    kmb_sram_256x128 u_list_sram (
      .clk   (clk),
      .ce    (row_valid | list_ce),
      .we    (row_valid),
      .addr  (row_valid ? write_address : list_address),
      .wdata (row_data[128*m +: 128]),
      .rdata (list_rdata[128*m +: 128])
    );
  end

endmodule
