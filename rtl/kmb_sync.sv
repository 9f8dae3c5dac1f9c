// Two-stage synchronizer

module kmb_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit RESETTABLE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // A synchronizer without reset keeps tracking its input through its
  // domain's reset, since the clock runs on
  if (RESETTABLE) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sync_stage1 <= RESET_VALUE;
        sync_stage2 <= RESET_VALUE;
      end else begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
      end
    end
  end else begin : g_free
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_reset;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_reset = rst_n;

    always_ff @(posedge clk) begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
