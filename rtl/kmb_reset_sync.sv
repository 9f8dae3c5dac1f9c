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

  // Bypass in test mode so that the reset port controls the flops. Each
  // copy's multiplexer is a kit AND-OR cell, kept through synthesis, so
  // that with test_mode low no path leads from the port past the
  // synchronizer; a multiplexer left to synthesis gained a consensus term
  // (port AND last stage) that test_mode does not block.
  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    AO22x2_ASAP7_75t_R u_bypass (
      .A1 (test_mode),
      .A2 (rst_n_in),
      .B1 (test_mode_n),
      .B2 (hold_stage2[copy]),
      .Y  (rst_n_out[copy])
    );
  end

endmodule
