// Broadcast register stage beside one partition

module kmb_bcast_stage
  import kmb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   valid_in,
  input  logic                   last_in,
  input  logic [LENGTH_BITS-1:0] length_in,
  input  logic [ROW_BITS-1:0]    row_in,

  output logic                   valid,
  output logic                   last,
  output logic [LENGTH_BITS-1:0] length,
  output logic [ROW_BITS-1:0]    row
);

  logic row_clk;

  kmb_clock_gate u_row_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (valid_in),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  // Reset the flag and length, so that no control input of a partition is unknown after reset
  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      last <= 1'b0;
      length <= '0;
    end else begin
      last <= last_in;
      length <= length_in;
    end
  end

  always_ff @(posedge row_clk) begin
    row <= row_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

endmodule
