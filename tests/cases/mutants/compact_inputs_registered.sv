// Pair compaction behind input registers

// Every input of compaction comes from a flop on its clock in the partition,
// so it changes only after a rising edge. The reset synchronizer asserts
// at once but releases after an edge, so the reset too is never low
// before an edge and high at it. The registers here give the proof the
// same timing, which keeps it from changing an input between the clock
// gates' latch phase and the edge.
module compact_inputs_registered #(
  parameter bit MASK_DATA = 1'b0,
  parameter bit HOLD_RULE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mt_valid,
  input  logic [11:0]  mt_hit,
  input  logic [143:0] mt_out_index,
  input  logic [143:0] mt_in_index,
  input  logic [4:0]   mt_code,
  input  logic         mt_end,
  output logic         cp_hold,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         fifo_hold
);

  logic         rst_n_q;
  logic         mt_valid_q;
  logic [11:0]  mt_hit_q;
  logic [143:0] mt_out_index_q;
  logic [143:0] mt_in_index_q;
  logic [4:0]   mt_code_q;
  logic         mt_end_q;
  logic         fifo_hold_q;
  logic [255:0] beat_data_unit;
  logic [2:0]   hold_age;
  logic         taking;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    mt_valid_q <= mt_valid;
    mt_hit_q <= mt_hit;
    mt_out_index_q <= mt_out_index;
    mt_in_index_q <= mt_in_index;
    mt_code_q <= mt_code;
    mt_end_q <= mt_end;
    fifo_hold_q <= fifo_hold;
  end

  // Stop the window's input after the four cycles that follow the first
  // cycle of cp_hold, where HOLD_RULE is set, as the window and match
  // pipeline of the partition do
  always_ff @(posedge clk) begin
    if (!rst_n_q || !cp_hold) begin
      hold_age <= '0;
    end else if (hold_age != 3'd7) begin
      hold_age <= hold_age + 3'd1;
    end
  end

  assign taking = !HOLD_RULE || !cp_hold || hold_age <= 3'd4;

  kmb_join_compact u_compact (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .mt_valid     (mt_valid_q & taking),
    .mt_hit       (mt_hit_q & {12{taking}}),
    .mt_out_index (mt_out_index_q),
    .mt_in_index  (mt_in_index_q),
    .mt_code      (mt_code_q),
    .mt_end       (mt_end_q & taking),
    .cp_hold      (cp_hold),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data_unit),
    .fifo_hold    (fifo_hold_q)
  );

  // Show data only with its valid where MASK_DATA is set
  assign beat_data = MASK_DATA ? (beat_data_unit & {256{beat_valid}}) : beat_data_unit;

endmodule
