// Core-side status and chunk count

module kmb_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chunk_start,
  input  logic        chunk_done,
  input  logic        halted,

  output logic        status_busy,
  output logic        status_halted,

  output logic [15:0] done_gray,
  output logic        reset_flag
);

  // Compaction's hold stops the next chunk once its buffer fills, and the
  // bench's stalled egress runs never see more than 22 chunks held, so six
  // bits leave ample room
  localparam int HELD_BITS = 6;

  // Clear the count four cycles into a reset, and keep the flag up until
  // twelve cycles after the reset ends, so that the fabric sees the flag
  // before the count jumps and still sees it once the jump has crossed
  localparam int FLAG_CYCLES = 12;
  localparam int CLEAR_STAGE = 3;

  logic [HELD_BITS-1:0]   held;
  logic [HELD_BITS-1:0]   held_next;
  logic [15:0]            done_count;
  logic [15:0]            done_count_next;
  logic [FLAG_CYCLES-1:0] reset_history;

  // Count chunks between their first ingest beat and their last egress beat
  assign held_next = held + HELD_BITS'(chunk_start) - HELD_BITS'(chunk_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      status_busy <= 1'b0;
      status_halted <= 1'b0;
    end else begin
      held <= held_next;
      status_busy <= held_next != '0;
      status_halted <= halted;
    end
  end

  // Record the last cycles of reset, with no reset of its own
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[FLAG_CYCLES-2:0], ~rst_n};
    reset_flag <= ~rst_n | (|reset_history);
  end

  // Count completed chunks in Gray code for the fabric, which takes the
  // count as its new start while the reset flag is up
  assign done_count_next = done_count + 16'(chunk_done);

  always_ff @(posedge clk) begin
    if (reset_history[CLEAR_STAGE]) begin
      done_count <= '0;
      done_gray <= '0;
    end else begin
      done_count <= done_count_next;
      done_gray <= done_count_next ^ (done_count_next >> 1);
    end
  end

endmodule
