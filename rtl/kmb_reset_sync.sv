// Core reset synchronizer

module kmb_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n_out
);

  logic              clear_stage1;
  logic              clear_stage2;
  logic              hold_stage1;
  logic [COPIES-1:0] hold_stage2;

  // Assert at once and release on a clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      clear_stage1 <= 1'b0;
      clear_stage2 <= 1'b0;
    end else begin
      clear_stage1 <= 1'b1;
      clear_stage2 <= clear_stage1;
    end
  end

  // Retime the asserting edge too, so that resets, clock-gate enables
  // and the port handshakes only ever change just after a clock edge
  always_ff @(posedge clk) begin
    hold_stage1 <= clear_stage2;
  end

  // Copy the last stage once per reset region, so that each copy is placed
  // beside its loads; every copy holds the same value in every cycle
  always_ff @(posedge clk) begin
    hold_stage2 <= {COPIES{hold_stage1}};
  end

  // Bypass in test mode so that the reset port controls the flops
  assign rst_n_out = test_mode ? {COPIES{rst_n_in}} : hold_stage2;

endmodule
