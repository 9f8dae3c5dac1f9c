// Pair queue behind input registers

// Every input of the queue comes from a flop on its clock in the partition,
// so it changes only after a rising edge. The reset synchronizer asserts
// at once but releases after an edge, so the reset too is never low
// before an edge and high at it. The registers here give the proof the
// same timing, which keeps it from changing an input between the clock
// gates' latch phase and the edge.
module fifo_inputs_registered #(
  parameter bit MASK_DATA = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         fifo_hold,
  output logic         pair_valid,
  output logic [255:0] pair_data,
  input  logic         pair_ready,
  output logic [9:0]   stat_backlog
);

  logic         rst_n_q;
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic         pair_ready_q;
  logic [255:0] pair_data_unit;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    beat_valid_q <= beat_valid;
    beat_data_q <= beat_data;
    pair_ready_q <= pair_ready;
  end

  kmb_join_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid_q),
    .beat_data    (beat_data_q),
    .fifo_hold    (fifo_hold),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data_unit),
    .pair_ready   (pair_ready_q),
    .stat_backlog (stat_backlog)
  );

  // Show data only with its valid where MASK_DATA is set
  assign pair_data = MASK_DATA ? (pair_data_unit & {256{pair_valid}}) : pair_data_unit;

endmodule
